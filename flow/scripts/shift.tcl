set flow_dir $::env(FLOW_DIR)
set project_root $::env(PROJECT_ROOT)
set scripts [file dirname [info script]]
set kit $::env(FLOW_HOME)/platforms/asap7
set reports $flow_dir/reports

read_db $flow_dir/4_2_func.odb
source $scripts/corners.tcl
read_corners {ss ff}
set ::clock_tree_built 1
read_sdc $project_root/constraints/lanark_atx.shift.sdc
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M1-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
source $scripts/clock_report.tcl
source $scripts/stage_report.tcl
set block [ord::get_db_block]
estimate_parasitics -placement

# mean scan_clk arrival at SS
proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin $pins {
    set time [corner_arrival $pin ss rise max scan_clk rise]
    if {$time eq ""} continue
    set total [expr {$total + $time}]
    incr count
  }
  if {!$count} { error "shift: no scan_clk arrival at [sta::get_full_name [lindex $pins 0]]" }
  return [expr {$total / $count}]
}

# registers of each root clock mux
set groups [dict create]
foreach pin [clock_sinks scan_clk] {
  set root [clock_root [[sta::sta_to_db_pin $pin] getNet]]
  if {$root ne ""} { dict lappend groups $root $pin }
}

# scan clock balance
# In shift mode every domain runs on scan_clk, so paths between domains see the difference of their trees
# (up to 300 ps in run 7, against about 60 ps of data delay). Each shorter tree gets delay on its scan_clk
# input until its registers' mean arrival meets the core_clk tree's.
set target [mean_arrival [dict get $groups u_core_clk_mux]]
set unit_master BUFx2_ASAP7_75t_R
set balance [open $reports/shift_balance.txt w]
puts $balance [format "%-18s %10s %10s %8s" root before_ps after_ps buffers]
dict for {root pins} $groups {
  if {$root eq "u_core_clk_mux"} continue
  set mux [$block findInst $root.u_mux]
  set before [mean_arrival $pins]
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    set late [expr {$target - [mean_arrival $pins]}]
    if {$round == 0} {
      set count 1
    } else {
      set count [expr {int(round($late / $unit_delay))}]
    }
    if {$count <= 0 || $late < 10.0} break
    for {set index 0} {$index < $count} {incr index} {
      lassign [[$mux findITerm B1] getAvgXY] found x y
      insert_buffer -buffer_cell $unit_master \
        -load_pins [get_pins $root.u_mux/B1] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name ${root}_scan_delay_$added -net_name ${root}_scan_delay_${added}_net
      incr added
    }
    estimate_parasitics -placement
    if {$round == 0} {
      set unit_delay [expr {max(5.0, $late - ($target - [mean_arrival $pins]))}]
    }
  }
  puts $balance [format "%-18s %10.1f %10.1f %8d" $root $before [mean_arrival $pins] $added]
}
puts $balance [format "%-18s %10.1f" u_core_clk_mux $target]
close $balance
puts [exec cat $reports/shift_balance.txt]
detailed_placement
estimate_parasitics -placement

# hold in shift mode at both corners
report_stage shift_before_repair
repair_timing -hold -hold_margin 15 -max_buffer_percent 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage shift

write_db $flow_dir/4_cts.odb
