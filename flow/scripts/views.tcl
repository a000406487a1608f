set flow_dir $::env(FLOW_DIR)
set project_root $::env(PROJECT_ROOT)
set scripts [file dirname [info script]]
set views $::env(VIEWS_DIR)
# one corner a session, because with several loaded the fast model takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
file mkdir $views

read_db $flow_dir/6_final.odb
source $scripts/corners.tcl
read_corners [list $corner]

# write_timing_model would count the clock ports' driving cell into every arc,
# so the constraints are read without a driving cell on the clock inputs.
set clock_ports {core_clk fab_clk scan_clk}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend clock_ports "up_clk\[$lane\]"
}
rename ::sta::set_drive_cell_cmd ::sta::views_drive_cell_cmd
proc ::sta::set_drive_cell_cmd {library cell port args} {
  if {[sta::get_name $port] in $::clock_ports} return
  ::sta::views_drive_cell_cmd $library $cell $port {*}$args
}
set ::clock_tree_built 1
read_sdc $project_root/constraints/lanark_atx.func.sdc
set_propagated_clock [all_clocks]
read_spef $flow_dir/6_final.spef

# edge of each forwarded clock after its lane's data, from the port checks with this corner alone
# (setup holds the edge at 470 ps or later, hold at 552 ps or earlier)
set lanes [open $flow_dir/reports/lanes_$corner.txt w]
puts $lanes [format "%-5s %-6s %14s %14s %14s %14s" lane corner setup_slack_ps hold_slack_ps edge_min_ps edge_max_ps]
for {set lane 0} {$lane < 8} {incr lane} {
  set ports {}
  for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
    lappend ports [get_ports "tx_data\[$bit\]"]
  }
  lappend ports [get_ports "tx_valid\[$lane\]"]
  set setup [get_property [lindex [find_timing_paths -path_delay max -to $ports -group_path_count 1] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -to $ports -group_path_count 1] 0] slack]
  puts $lanes [format "%-5d %-6s %14.1f %14.1f %14.1f %14.1f" $lane $corner $setup $hold [expr {470.0 + $setup}] [expr {552.0 - $hold}]]
}
close $lanes

# timing model, with the forwarded clocks as generated clocks on their ports
set library $views/lanark_atx_$corner.lib
write_timing_model -scene $corner -library_name lanark_atx_$corner -cell_name lanark_atx $library
set text [read [set handle [open $library]]]
close $handle
if {![string match "*generated_clock*" $text]} {
  set clocks ""
  for {set lane 0} {$lane < 8} {incr lane} {
    append clocks "    generated_clock (tx_fclk_$lane) \{\n"
    append clocks "      clock_pin : \"tx_fclk\[$lane\]\" ;\n"
    append clocks "      master_pin : core_clk ;\n"
    append clocks "      divided_by : 1 ;\n"
    append clocks "      invert : true ;\n"
    append clocks "    \}\n"
  }
  set at [string first "cell (" $text]
  if {$at < 0} { set at [string first "cell(" $text] }
  set at [expr {[string first "\n" $text $at] + 1}]
  set text "[string range $text 0 [expr {$at - 1}]]$clocks[string range $text $at end]"
  set handle [open $library w]
  puts -nonewline $handle $text
  close $handle
}

# parasitics, one set of extraction rules for every corner
file copy -force $flow_dir/6_final.spef $views/lanark_atx_$corner.spef

# abstract, netlist, layout and constraints once
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/lanark_atx.lef
  file copy -force $flow_dir/6_final.v $views/lanark_atx.v
  file copy -force $flow_dir/6_final.gds $views/lanark_atx.gds
  foreach mode {func shift} {
    file copy -force $project_root/constraints/lanark_atx.$mode.sdc $views/lanark_atx.$mode.sdc
  }
  file copy -force $project_root/constraints/lanark_atx.common.sdc $views/lanark_atx.common.sdc
}
