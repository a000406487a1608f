set flow_dir $::env(FLOW_DIR)
set project_root $::env(PROJECT_ROOT)

read_db $flow_dir/2_floorplan.odb
source [file join [file dirname [info script]] libraries.tcl]
read_sdc $project_root/constraints/lanark_atx.func.sdc
source $kit/setRC.tcl

set_routing_layers -signal M1-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# global placement, timing driven
# the timing-driven passes only reweight nets, so the electrical repair runs once after them
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 -density 0.62 -pad_left 1 -pad_right 1

# electrical repair on the placed netlist
estimate_parasitics -placement
repair_design

# legalisation
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $flow_dir/3_place.odb

estimate_parasitics -placement
source [file join [file dirname [info script]] timing_report.tcl]
