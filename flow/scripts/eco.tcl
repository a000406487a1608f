set flow_dir $::env(FLOW_DIR)
set project_root $::env(PROJECT_ROOT)
set scripts [file dirname [info script]]
set kit $::env(FLOW_HOME)/platforms/asap7
set reports $flow_dir/reports
file mkdir $reports

# Four rounds, each on the layout and extraction that the one before wrote: the functional round balances
# the clock leaves and repairs slew, setup and hold; the settling round repairs them again on the functional
# round's own extraction; the shift round repairs hold alone, because the two modes' constraints cannot be
# read into one session; the trimming round sizes cells against what the shift round's hold buffers cost
# the functional mode.
set mode $::env(ECO_MODE)
if {$mode ni {func settle shift trim}} { error "eco: unknown round $mode" }
set constraints [expr {$mode eq "shift" ? "shift" : "func"}]
set stage eco_$mode

read_db $flow_dir/6_final.odb

# Each clock gate's GCLK has a falling arc on the condition ENA or SE. With SE held at 1 in shift mode,
# OpenSTA takes that arc and passes no rising edge, so the shift round would see no gated register while
# sign-off, which drops the condition, times them. Both rounds read the sequential libraries from run-time
# copies without it, as the clock tree stage's shift session does.
proc read_gate_corners {corners folder} {
  set kit $::env(FLOW_HOME)/platforms/asap7
  file mkdir $folder
  define_corners {*}$corners
  foreach corner $corners {
    set process [string toupper $corner]
    foreach flavour {LVT RVT SLVT} {
      foreach group {AO_%_P_nldm_211120.lib.gz INVBUF_%_P_nldm_220122.lib.gz OA_%_P_nldm_211120.lib.gz \
                     SEQ_%_P_nldm_220123.lib SIMPLE_%_P_nldm_211120.lib.gz} {
        set file asap7sc7p5t_[string map [list % $flavour _P_ _${process}_] $group]
        if {![string match SEQ* $group]} {
          read_liberty -corner $corner $kit/lib/NLDM/$file
          continue
        }
        set stream [open $kit/lib/NLDM/$file]
        set text [read $stream]
        close $stream
        set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {$count != 10} { error "$count clock gate conditions in $file, 10 expected" }
        set stream [open $folder/$file w]
        puts -nonewline $stream $text
        close $stream
        read_liberty -corner $corner $folder/$file
      }
    }
    foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
      read_liberty -corner $corner $kit/lib/NLDM/$macro.lib
    }
  }
  source $kit/liberty_suppressions.tcl
}
read_gate_corners {ss ff} $flow_dir/liberty

# parasitics extracted at the end of the previous stage, the same rules at both corners
# They are read ahead of the SDC, as sign-off reads them, because the SDC times the north ports from the register
# nearest the mean clock arrival. Without wires that choice was blind: on run 16's final database the nearest
# register read 27.5 ps off the mean once extracted, tied with dozens of others and taken by name.
read_spef -corner ss $flow_dir/6_final.spef
read_spef -corner ff $flow_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $project_root/constraints/lanark_atx.$constraints.sdc
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M1-M7 -clock M4-M7
source $scripts/stage_report.tcl
source $scripts/clock_report.tcl
source $scripts/forwarded_clock.tcl
source $scripts/stream.tcl
source $scripts/eco_branches.tcl
set block [ord::get_db_block]
report_stage ${stage}_before

remove_fillers

proc placement {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set ids {}
  foreach iterm [$net getITerms] {
    lappend ids [$iterm getId]
  }
  return [lsort -integer $ids]
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

# Double-width wires on M4 and M5 break the rect-only rule where the router jogs them. The clock nets that
# detailed routing left with such markers lose their rule here and are routed again.
set rule_nets [dict create]
if {$mode eq "func" && [file exists $reports/route_drc.rpt]} {
  set stream [open $reports/route_drc.rpt]
  foreach {line name} [regexp -all -inline {srcs: net:(\S+)} [read $stream]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      dict set rule_nets $name $net
    }
  }
  close $stream
}
puts "eco: [dict size $rule_nets] nets with route markers lose their non-default rule"

# layout before repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [placement $inst]
}
set connections [dict create]
foreach net [$block getNets] {
  dict set connections [$net getName] [net_pins $net]
}

# The output flops' nets also feed the next scan input, where hold may need a buffer.
foreach inst [$block getInsts] {
  if {![regexp {^u_lane_\d\.u_output\.tx_} [$inst getName]]} continue
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL"} { $net setDoNotTouch 0 }
}

# mean arrival at a leaf's sinks of one clock, in ps
proc leaf_mean {inst clock corner} {
  sta::find_timing_cmd 0
  set times {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set time [corner_arrival $pin $corner rise max $clock rise]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} { return "" }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Clock leaves on the extracted layout: a leaf whose sinks arrive more than 10 ps from the clock's mean takes
# the buffer size that brings them nearest it, as long as its slew stays within the limit. The tree stage
# balanced them on placement parasitics, where leaf wires on the lower layers read faster than routed.
proc balance_clock_leaves {clock corner slew_ps} {
  # sizes in the leaf's own flavour, SLVT on core_clk and LVT on the stock trees
  set sizes {2 3 4 4f 5 6f 8 10 12f 16f 24}
  sta::worst_slack_cmd max
  set leaves [dict create]
  set sum 0.0
  set count 0
  foreach pin [clock_sinks $clock] {
    set time [corner_arrival $pin $corner rise max $clock rise]
    if {$time eq ""} continue
    set sum [expr {$sum + $time}]
    incr count
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    # A lane's output leaf clocks its data registers and its forwarded clock alike, and keeps the size that the
    # clock tree stage gave it with the forwarded clocks' chain: in run 12 this balance took lane 4's leaf from
    # BUFx4f to BUFx4, whose slower fall moved the edge later, and lane 4 missed output hold by 1.1 ps at SS.
    if {[regexp {^u_lane_\d\.u_cg_output\.} [$inst getName]]} continue
    if {[regexp {^BUFx(\w+)_ASAP7_75t_S?L$} [[$inst getMaster] getName] -> size] && $size in $sizes} {
      dict set leaves [$inst getName] $inst
    }
  }
  set target [expr {$sum / $count}]
  set resized 0
  foreach inst [dict values $leaves] {
    set arrival [leaf_mean $inst $clock $corner]
    if {$arrival eq "" || abs($arrival - $target) <= 10.0} continue
    set original [[$inst getMaster] getName]
    regexp {_(S?L)$} $original -> flavour
    set masters [lmap size $sizes { string cat BUFx $size _ASAP7_75t_ $flavour }]
    set index [lsearch -exact $masters $original]
    set trials [expr {$arrival < $target ? [lreverse [lrange $masters 0 $index-1]] : [lrange $masters $index+1 end]}]
    set chosen $original
    set best $arrival
    set limit [expr {max($slew_ps, [get_property [sta::find_pin "[$inst getName]/Y"] slew_max])}]
    foreach master $trials {
      replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */$master] 0]
      set time [leaf_mean $inst $clock $corner]
      if {[get_property [sta::find_pin "[$inst getName]/Y"] slew_max] > $limit} break
      if {abs($time - $target) < abs($best - $target)} {
        set chosen $master
        set best $time
      }
    }
    replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */$chosen] 0]
    if {$chosen ne $original} { incr resized }
  }
  puts "eco: $resized of [dict size $leaves] $clock leaves resized towards [format %.1f $target] ps at $corner"
}

# A stock clock leaf whose sinks see more than the slew limit at SS is split into copies over compact groups.
# In run 12 one fab_clk leaf drove 26 registers at its own place and 4 more 25 um away, which saw 101.5 ps of
# slew at TT against 60; the clock tree stage splits only leaves wider than 60 um.
source $scripts/clock_tree.tcl
# The clock tree stage names a split leaf's copies <leaf>_split0 and up, and this round can split such a leaf
# again, so a clock cell or net whose name is taken gets a suffix.
rename clock_cell stage_clock_cell
rename clock_net stage_clock_net
proc clock_cell {master name x y} {
  set block [ord::get_db_block]
  set free $name
  for {set index 1} {[$block findInst $free] ne "NULL"} {incr index} { set free ${name}_eco$index }
  return [stage_clock_cell $master $free $x $y]
}
proc clock_net {name} {
  set block [ord::get_db_block]
  set free $name
  for {set index 1} {[$block findNet $free] ne "NULL"} {incr index} { set free ${name}_eco$index }
  return [stage_clock_net $free]
}
# Sinks split at the widest gap along the longer side until each group spans at most limit, so that a few
# far sinks leave the leaf's main group without splitting it.
proc split_at_gaps {sinks limit} {
  if {[llength $sinks] < 2} { return [list $sinks] }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $limit} { return [list $sinks] }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set cut 1
  set widest -1
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  return [concat [split_at_gaps [lrange $sorted 0 $cut-1] $limit] [split_at_gaps [lrange $sorted $cut end] $limit]]
}
proc split_slow_leaves {slew_ps limit_um} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set worst 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $slew_ps} { lappend names [$inst getName] }
  }
  foreach name $names {
    split_wide_leaves $name $limit_um split_at_gaps
  }
  puts "eco: [llength $names] stock clock leaves over $slew_ps ps at SS"
}

# Drivers of nets whose pins see more than target_ps of slew on the extracted layout take the next larger
# size of their cell that brings every pin of the net within it, or else the size that comes nearest. A size
# change keeps each net's extracted parasitics, while repair_design measures a net with its own wire
# estimate and times the nets that it adds without wire: in the settling trial on run 13's database it found
# 7 slew violations on the extraction and changed nothing.
proc net_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "NULL" && $pin ne ""} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
  }
  return $worst
}
proc size_up_slew_drivers {target_ps} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$driver isDoNotTouch] || [[$driver getMaster] isBlock]} continue
    # Clock gates and latches keep their size, and so do the lanes' output stages, whose clock-to-output the
    # lanes' skew rests on. Registers are sized too: run 14's three slew pins at sign-off (up to 0.3313 ns)
    # were on nets driven by SDFHx1 outputs in u_cfg_ctrl, which repair_design, judging by its own wire
    # estimate, left alone.
    if {[regexp {^(DHL|DLL|ICG)} [[$driver getMaster] getName]]} continue
    if {[regexp {^u_lane_\d\.u_output\.} [$driver getName]]} continue
    if {[net_worst_slew $net] <= $target_ps} continue
    lappend names [list [$driver getName] $net]
  }
  set resized 0
  set left 0
  foreach item $names {
    lassign $item name net
    set inst [[ord::get_db_block] findInst $name]
    set original [[$inst getMaster] getName]
    if {![regexp {^(.+)x([0-9]+f?)_ASAP7_75t_([A-Z]+)$} $original -> family size flavour]} {
      incr left
      continue
    }
    set candidates {}
    foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$flavour] {
      set master [get_name $cell]
      if {[string match *x*p*_ASAP7* $master] || [dict exists $candidates $master]} continue
      dict set candidates $master [get_property $cell area]
    }
    set area [dict get $candidates $original]
    set best $original
    set best_slew [net_worst_slew $net]
    foreach {master size} [lsort -real -stride 2 -index 1 $candidates] {
      if {$size <= $area} continue
      replace_cell [sta::find_instance $name] [lindex [get_lib_cells */$master] 0]
      set slew [net_worst_slew $net]
      if {$slew < $best_slew} {
        set best $master
        set best_slew $slew
      }
      if {$slew <= $target_ps} break
    }
    replace_cell [sta::find_instance $name] [lindex [get_lib_cells */$best] 0]
    if {$best ne $original} { incr resized }
    if {$best_slew > $target_ps} { incr left }
  }
  puts "eco: [llength $names] nets over [format %.0f $target_ps] ps of slew, $resized drivers resized, $left still over"
}

# repair on the routed layout
release_lane_ports
global_route -start_incremental
if {$mode eq "func"} {
  report_clock_tree $reports/${stage}_clock_tree_before.txt ss {core_clk fab_clk}
  split_slow_leaves 50 20
  balance_clock_leaves core_clk ss 45
  balance_clock_leaves fab_clk ss 45
  report_clock_tree $reports/${stage}_clock_tree_balanced.txt ss {core_clk fab_clk}
  # the test pins' nets too, which their case analysis hides from repair
  # Slew is repaired to the limit here and to 10% inside it in the settling round: a margin of 20% in run 13
  # added 450 buffers where run 12 added 107 without one, and their nets, timed without wire, came out of the
  # route 32.8 ps short of setup and up to 13% over the slew limit (run 12: +4.1 ps, 3% over).
  unset_case_analysis [get_ports {scan_en test_mode scan_clk}]
  repair_design
  set_case_analysis 0 [get_ports {scan_en test_mode scan_clk}]
  repair_timing -setup -repair_tns 100 -max_passes 10
  repair_timing -hold -hold_margin 15 -max_buffer_percent 5
} elseif {$mode eq "settle"} {
  # The repairs time the nets that they change without wire (EST-0027): in run 13 the functional round read
  # no setup violation before its route and -32.8 ps at SS after it, on a slew buffer whose new net came out
  # with 170 ps of slew, and sign-off found 6 slew pins on nets of that round's buffers. This round starts
  # from the functional round's extraction, where those nets have their routed wires, and changes far fewer.
  # Sizes first, 10% inside the Liberty's 320 ps, since they keep the extraction valid.
  unset_case_analysis [get_ports {scan_en test_mode scan_clk}]
  size_up_slew_drivers 288
  size_up_slew_drivers 288
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports {scan_en test_mode scan_clk}]
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10
  # The functional round's margin of 15 ps stands on estimates; here a margin of 10 ps on the extraction
  # (in the settling trial, 79 endpoints lay between 10.5 and 15 ps and took 82 buffers at 15).
  repair_timing -hold -hold_margin 10 -max_buffer_percent 5
} elseif {$mode eq "trim"} {
  # The shift round repairs hold without the functional mode's setup: in run 14 it put three hold buffers
  # between s_axis_tdest[0] and its port buffer, ahead of a fab_clk register's path, which then missed setup
  # by 15.6 ps at SS in sign-off. This round changes sizes and threshold flavours only, which keep the
  # extraction valid, and leaves every hold buffer as it is, so that shift-mode hold keeps its buffers.
  set held {}
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  unset_case_analysis [get_ports {scan_en test_mode scan_clk}]
  size_up_slew_drivers 288
  size_up_slew_drivers 288
  set_case_analysis 0 [get_ports {scan_en test_mode scan_clk}]
  repair_timing -setup -setup_margin 5 -skip_buffering -skip_buffer_removal -skip_gate_cloning -repair_tns 100 \
    -max_passes 10
  foreach inst $held {
    $inst setDoNotTouch 0
  }
} else {
  unset_case_analysis [get_ports {scan_en test_mode}]
  size_up_slew_drivers 288
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 1 [get_ports {scan_en test_mode}]
  # The upstream data inputs are timed in shift mode from the mean core_clk arrival, which the flow takes
  # from another register than sign-off: after run 11's ECO the flow read +10.2 ps where sign-off read -8.2 ps
  # (up_data[1]). A margin of 25 ps put 13,715 endpoints under it in run 13 and stopped at the buffer limit
  # (RSZ-0060), because most scan-input paths lie between 10 and 25 ps, so the margin stays at 10 ps.
  # Hold buffers on the nets under 100 ps of functional setup slack in the settling round come off, and
  # those nets take none (run 14's shift round added about 85 ps, three buffers, to one such input net).
  repair_hold_by_branch $reports/eco_settle_critical_nets.txt 10
}

# Unchanged cells are locked while legalizing, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[dict get $before $name] ne [placement $inst]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets whose pins were added, removed, resized or moved
set changed [dict create]
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq [placement $inst]} continue
    incr resized
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $connections $name] && [dict get $connections $name] eq [net_pins $net]} continue
  dict set changed $name $net
}
set changed [dict merge $changed $rule_nets]
puts "eco: $added cells added, $resized resized or moved, $removed removed, [dict size $changed] nets changed"

# A round that changed no cell, placement or connection keeps the database, extraction and streams that it
# read. Routing it would still take up the unchanged nets found below (4,181 in run 16's trimming round,
# 15 minutes of detailed route).
set net_count [llength [$block getNets]]
if {$added + $resized + $removed + [dict size $changed] == 0 && $net_count == [dict size $connections]} {
  puts "eco: no change, 6_final.odb kept without routing"
  file delete $reports/${stage}_drc.rpt {*}[glob -nocomplain $reports/${stage}_route_*.log]
  if {$mode eq "shift"} {
    report_stage $stage
  } else {
    report_extracted $stage
  }
  if {$mode eq "settle"} { write_critical_nets $reports/eco_settle_critical_nets.txt 100 }
  exit
}

# Detailed routing works in tiles of 7 by 7 routing cells, shifted by a different count of cells from one
# iteration to the next (run 11's ECO stopped in the third iteration, whose tile edges lie 5 cells off the
# first's), so any line of the routing-cell grid can become a tile edge. It stops with DRT-1231 (a pin without
# access point) where an old wire ends on such a line over a pin whose access points all lie on the other
# side. The wires of unchanged pins that carry a wire end on a grid line over the pin are routed again.
proc grid_lines {low high origin step} {
  set lines {}
  for {set line [expr {$origin + (($low - $origin + $step - 1) / $step) * $step}]} {$line <= $high} {incr line $step} {
    lappend lines $line
  }
  return $lines
}

set grid [$block getGCellGrid]
set columns [$grid getGridX]
set rows [$grid getGridY]
set step_x [expr {[lindex $columns 1] - [lindex $columns 0]}]
set step_y [expr {[lindex $rows 1] - [lindex $rows 0]}]
set paths [odb::dbWirePathItr]
set path [odb::new_dbWirePath]
set segment [odb::new_dbWirePathShape]
set edges [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $changed [$net getName]]} continue
    if {[dict exists $edges [$net getName]] || [$net getWire] eq "NULL"} continue
    set box [$iterm getBBox]
    set xs [grid_lines [$box xMin] [$box xMax] [lindex $columns 0] $step_x]
    set ys [grid_lines [$box yMin] [$box yMax] [lindex $rows 0] $step_y]
    if {![llength $xs] && ![llength $ys]} continue
    $paths begin [$net getWire]
    while {![dict exists $edges [$net getName]] && [$paths getNextPath $path]} {
      while {[$paths getNextShape $segment]} {
        set shape [$segment cget -shape]
        if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M1 M2}} continue
        if {[$shape xMax] < [$box xMin] || [$shape xMin] > [$box xMax]} continue
        if {[$shape yMax] < [$box yMin] || [$shape yMin] > [$box yMax]} continue
        if {[$shape xMin] in $xs || [$shape xMax] in $xs || [$shape yMin] in $ys || [$shape yMax] in $ys} {
          dict set edges [$net getName] $net
          break
        }
      }
    }
  }
}
puts "eco: [dict size $edges] unchanged nets end on a routing-cell line over a pin"
set changed [dict merge $changed $edges]

destroy_wires [dict values $changed]
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt

# Where a pin still stops detailed routing with DRT-1231, the wires of its net are destroyed and
# routing starts again, with all of the cell's nets on a repeat. A stopped router keeps its partial
# routes as shapes that it reports as shorts and can't remove, so pin_access first reads the design afresh.
set rerouted $changed
set access {}
source $scripts/cut_keepout.tcl
add_cut_keepouts
for {set round 1} {1} {incr round} {
  set log $reports/${stage}_route_$round.log
  file delete $log
  if {$round > 1} {
    tee -file $log -append pin_access
    set access -no_pin_access
  }
  set command [list detailed_route {*}$access -output_drc $reports/${stage}_drc.rpt -verbose 1]
  if {![catch {tee -file $log -append $command} message]} break
  set stream [open $log]
  set text [read $stream]
  close $stream
  set pins [dict create]
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    dict set pins $pin 1
  }
  set pins [dict keys $pins]
  if {![llength $pins]} {
    error "eco: detailed route failed in round $round ($message)"
  }
  if {$round == 8} {
    error "eco: pins without access after $round rounds of detailed route: [join $pins {, }]"
  }

  set nets [dict create]
  foreach pin $pins {
    set owner [string range $pin 0 [string last / $pin]-1]
    set term [string range $pin [string last / $pin]+1 end]
    if {$owner eq "PIN"} {
      set iterms {}
      set net [[$block findBTerm $term] getNet]
    } else {
      set inst [$block findInst $owner]
      set iterms [$inst getITerms]
      set net [[$inst findITerm $term] getNet]
    }
    if {![dict exists $rerouted [$net getName]]} {
      dict set nets [$net getName] $net
      continue
    }
    foreach iterm $iterms {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other isSpecial] || [dict exists $rerouted [$other getName]]} continue
      dict set nets [$other getName] $other
    }
  }
  if {![dict size $nets]} {
    error "eco: pins without access on nets already routed again: [join $pins {, }]"
  }
  puts "eco: round $round, [llength $pins] pins without access, [dict size $nets] more nets to route"
  destroy_wires [dict values $nets]
  set rerouted [dict merge $rerouted $nets]
}
remove_cut_keepouts
puts "eco: [dict size $rerouted] nets routed again in $round rounds of detailed route"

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
if {$mode ne "shift"} {
  report_extracted $stage
  # the functional slack of each net on this round's extraction, for the shift round
  if {$mode eq "settle"} { write_critical_nets $reports/eco_settle_critical_nets.txt 100 }
} else {
  read_spef -corner ss $flow_dir/6_final.spef
  read_spef -corner ff $flow_dir/6_final.spef
  report_stage $stage
  # shift-mode hold is tightest at SS, where sign-off reads it too
  report_checks -path_delay min -scenes ss -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -digits 1 > $reports/${stage}_hold_paths_ss.txt
}
