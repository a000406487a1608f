set flow_dir $::env(FLOW_DIR)
set project_root $::env(PROJECT_ROOT)
set scripts [file dirname [info script]]
set kit $::env(FLOW_HOME)/platforms/asap7

read_db $flow_dir/5_route.odb
source $scripts/corners.tcl
read_corners {ss ff}
set ::clock_tree_built 1
read_sdc $project_root/constraints/lanark_atx.func.sdc
set_propagated_clock [all_clocks]
source $scripts/stage_report.tcl
source $scripts/clock_report.tcl
source $scripts/forwarded_clock.tcl
source $scripts/stream.tcl

# fill every gap in the rows
# each threshold flavour has its own fill, to continue the implant of its neighbours
# no decap cells: their M1 shorts and crowds the routed signal wires (run 6: 7,941 M1 shorts with fill)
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
report_extracted final
