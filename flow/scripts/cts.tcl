set flow_dir $::env(FLOW_DIR)
set project_root $::env(PROJECT_ROOT)
set scripts [file dirname [info script]]
set kit $::env(FLOW_HOME)/platforms/asap7
set reports $flow_dir/reports
file mkdir $reports

# a run can resume from the saved tree (CTS_FROM_TREE=1) to redo the sizing and repair only
set from_tree [expr {[info exists ::env(CTS_FROM_TREE)] && $::env(CTS_FROM_TREE)}]
read_db [expr {$from_tree ? "$flow_dir/4_1_tree.odb" : "$flow_dir/3_place.odb"}]
source $scripts/corners.tcl
read_corners {ss ff}
read_sdc $project_root/constraints/lanark_atx.func.sdc
source $kit/setRC.tcl
# the platform takes 51 ohm/um for clock wires, while M5, where the tree runs, has 19
set_wire_rc -clock -layer M5
set_routing_layers -signal M1-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
source $scripts/clock_report.tcl
source $scripts/forwarded_clock.tcl
source $scripts/stage_report.tcl
source $scripts/clock_tree.tcl
set block [ord::get_db_block]

if {!$from_tree} {
  # scan chains, and their enable tree
  source $scripts/scan_stitch.tcl

  # port buffers
  source $scripts/ports.tcl
  buffer_ports_by_hand
  detailed_placement

  # core_clk by hand, SRAM clock pins included as sinks
  # Inverters about 60 um apart and at every branch point: at SS on placement parasitics the buffer tree
  # was 20 ps later and a tree with buffers at every second branch point 30 ps later. Every cell of this
  # tree is SLVT, 14 to 19% faster than LVT at SS with the same load.
  set trunk_nets [build_core_clock_tree 60 {0 1 2 3 4} INVx13_ASAP7_75t_SL INVx13_ASAP7_75t_SL]
  # Double spacing only: the kit forbids a wire width that is an even multiple of the minimum (M4.W.3).
  create_ndr -name clock_trunk -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
  foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }

  # The tree builder would give the other clocks' SRAMs a macro tree of their own, clocked well ahead of the
  # registers, so their clock pins leave the net here and join the leaf of their nearest register after the tree.
  set core_nets [core_clock_nets]
  set sram_clocks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] in $core_nets} continue
      set registers {}
      foreach load [$net getITerms] {
        if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
          lappend registers [$load getInst]
        }
      }
      lappend sram_clocks [list $iterm $net $registers]
      $iterm disconnect
    }
  }

  # the other clocks: the stock builder on their muxes' and gates' nets only
  # clusters of up to 30 sinks within 60 um keep the tree one level shallower than the defaults
  clock_tree_synthesis -clk_nets [other_clock_nets $core_nets] \
    -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 -balance_levels \
    -apply_ndr none -repair_clock_nets -dont_use_dummy_load
  split_wide_leaves clkbuf_leaf_* 60

  # SRAM clock pins onto the register tree
  foreach entry $sram_clocks {
    lassign $entry iterm net registers
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    foreach register $registers {
      lassign [$register getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $register] }
    }
    if {$nearest eq ""} {
      $iterm connect $net
      continue
    }
    # The SRAM pin gets a copy of the register's leaf buffer, fed from the same net and placed at the pin,
    # so that the macro's clock is no later than the registers'.
    set leaf [[[lindex $nearest 1] findITerm CLK] getNet]
    set leaf_driver [[net_driver $leaf] getInst]
    if {![string match BUF* [[$leaf_driver getMaster] getName]]} {
      $iterm connect $leaf
      puts "sram clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf getName]"
      continue
    }
    set name "sram_clock_[string map {. _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]"
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $name]
    set own [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
    [$buffer findITerm Y] connect $own
    $iterm connect $own
    $buffer setLocation [expr {$pin_x - 3000}] $pin_y
    $buffer setPlacementStatus PLACED
    puts "sram clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $name, beside [$leaf_driver getName]"
  }
  detailed_placement
  write_db $flow_dir/4_1_tree.odb
}

# timing with the tree
set ::clock_tree_built 1
read_sdc $project_root/constraints/lanark_atx.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree $reports/cts_clock_tree_built.txt ss [list core_clk fab_clk {*}[lmap lane {0 1 2 3 4 5 6 7} { string cat up_clk_ $lane }]]
balance_leaves ss [expr {[core_clock_mean ss] + 8.0}] 45
estimate_parasitics -placement
report_clock_tree $reports/cts_clock_tree.txt ss [list core_clk fab_clk {*}[lmap lane {0 1 2 3 4 5 6 7} { string cat up_clk_ $lane }]]

# forwarded clocks, sized by hand and kept out of repair
report_forwarded_clocks {ss ff} $reports/cts_forwarded_before.txt
size_forwarded_clocks {ss ff} $reports/cts_forwarded_search.txt
report_forwarded_clocks {ss ff} $reports/cts_forwarded.txt
estimate_parasitics -placement
# Repair may neither size nor buffer a lane's output paths, port back to the flop: with two corners loaded
# their checks against the forwarded clock mix the corners, and the clusters must stay alike.
set output_flops {}
for {set lane 0} {$lane < 8} {incr lane} {
  foreach inst [forwarded_cells $lane] {
    $inst setDoNotTouch 1
  }
  foreach name [concat [lane_data_ports $lane] [list "tx_fclk\[$lane\]"]] {
    set net [[$block findBTerm $name] getNet]
    while {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver eq ""} break
      set inst [$driver getInst]
      # Hold repair fails on a flop that it may not touch, and the flop's output also feeds the next scan input,
      # which may need a hold buffer, so the output flops and their nets are only held to their master.
      if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend output_flops [list $inst [[$inst getMaster] getName]]
        break
      }
      $net setDoNotTouch 1
      $inst setDoNotTouch 1
      set input [$inst findITerm A]
      if {$input eq "NULL" || [string match "*u_fclk_inv" [$inst getName]]} break
      set net [$input getNet]
    }
  }
}

# repair at both corners
# The test pins are held by case analysis in this mode, so their nets are repaired with the hold released.
release_lane_ports
unset_case_analysis [get_ports {scan_en test_mode scan_clk}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode scan_clk}]
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 15 -max_buffer_percent 20
foreach entry $output_flops {
  lassign $entry inst master
  if {[[$inst getMaster] getName] ne $master} {
    replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */$master] 0]
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $flow_dir/4_2_func.odb

report_clock_tree $reports/cts_clock_tree.txt ss [list core_clk fab_clk {*}[lmap lane {0 1 2 3 4 5 6 7} { string cat up_clk_ $lane }]]
report_forwarded_clocks {ss ff} $reports/cts_forwarded.txt
report_stage cts
