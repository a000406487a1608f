set flow_dir $::env(FLOW_DIR)
set project_root $::env(PROJECT_ROOT)
set scripts [file dirname [info script]]
set kit $::env(FLOW_HOME)/platforms/asap7
set reports $flow_dir/reports
file mkdir $reports

read_db $flow_dir/4_cts.odb
source $scripts/corners.tcl
read_corners {ss ff}
set ::clock_tree_built 1
read_sdc $project_root/constraints/lanark_atx.func.sdc
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
source $scripts/clock_report.tcl
source $scripts/forwarded_clock.tcl
source $scripts/stage_report.tcl

# global route, signals on M1 to M7 and clocks on M4 to M7, M8 and M9 are power only
set_routing_layers -signal M1-M7 -clock M4-M7
set_global_routing_layer_adjustment M1-M7 0.25
# M1 holds the cells' pins, so global routing leaves it to pin access
set_global_routing_layer_adjustment M1 1.0
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose

# repair on global-route parasitics
estimate_parasitics -global_routing
report_stage groute_before_repair
release_lane_ports
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 15 -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/route_congestion_incremental.rpt

estimate_parasitics -global_routing
report_stage groute
report_clock_tree $reports/groute_clock_tree.txt ss [list core_clk fab_clk]
report_forwarded_clocks {ss ff} $reports/groute_forwarded.txt
write_db $flow_dir/5_1_grt.odb

if {[info exists ::env(STOP_AFTER_GLOBAL_ROUTE)] && $::env(STOP_AFTER_GLOBAL_ROUTE)} {
  exit
}

# detailed route; ASAP7 carries no antenna rules, so the check below is the only antenna step
source $scripts/cut_keepout.tcl
add_cut_keepouts
detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log -verbose 1
remove_cut_keepouts
check_antennas -report_file $reports/route_antenna.rpt

write_db $flow_dir/5_route.odb

estimate_parasitics -global_routing
report_stage route
