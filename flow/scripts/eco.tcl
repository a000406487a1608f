set flow_dir $::env(FLOW_DIR)
set project_root $::env(PROJECT_ROOT)
set scripts [file dirname [info script]]
set kit $::env(FLOW_HOME)/platforms/asap7
set reports $flow_dir/reports
file mkdir $reports

read_db $flow_dir/6_final.odb
source $scripts/corners.tcl
read_corners {ss ff}
set ::clock_tree_built 1
read_sdc $project_root/constraints/lanark_atx.func.sdc
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M1-M7 -clock M4-M7
source $scripts/stage_report.tcl
source $scripts/clock_report.tcl
source $scripts/forwarded_clock.tcl
source $scripts/stream.tcl
set block [ord::get_db_block]

# parasitics extracted at the end of the previous stage, the same rules at both corners
read_spef -corner ss $flow_dir/6_final.spef
read_spef -corner ff $flow_dir/6_final.spef
report_stage eco_before

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The output flops' nets also feed the next scan input, where hold may need a buffer.
foreach inst [$block getInsts] {
  if {![regexp {^u_lane_\d\.u_output\.tx_} [$inst getName]]} continue
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL"} { $net setDoNotTouch 0 }
}

# repair on the routed layout
release_lane_ports
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 15 -max_buffer_percent 5
detailed_placement

# Wires of every net whose pins were added, resized or moved are routed again, and so are the nets
# of their neighbours within 1 um, because a new cell can take a neighbour's pin access (DRT-1231).
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  lappend changed [$inst getBBox]
}
set halo 1000
set bins [dict create]
foreach box $changed {
  # neighbours are found by the 10 um bin of their lower left corner, so the bins reach one cell width further
  for {set x [expr {([$box xMin] - $halo - 6000) / 10000}]} {$x <= ([$box xMax] + $halo) / 10000} {incr x} {
    for {set y [expr {([$box yMin] - $halo - 6000) / 10000}]} {$y <= ([$box yMax] + $halo) / 10000} {incr y} {
      dict lappend bins $x,$y $box
    }
  }
}
set touched [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set key "[expr {[$box xMin] / 10000}],[expr {[$box yMin] / 10000}]"
  if {![dict exists $bins $key]} continue
  set near 0
  foreach other [dict get $bins $key] {
    if {[$box xMax] + $halo >= [$other xMin] && [$box xMin] - $halo <= [$other xMax] &&
        [$box yMax] + $halo >= [$other yMin] && [$box yMin] - $halo <= [$other yMax]} {
      set near 1
      break
    }
  }
  if {!$near} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
puts "eco: [dict size $touched] nets touched"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

if {[dict size $touched]} {
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
}

# each threshold flavour has its own fill, to continue the implant of its neighbours
set fillers {}
foreach flavour {L R SL} {
  foreach cell {FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_final $flow_dir
write_parasitics $flow_dir
report_extracted eco
