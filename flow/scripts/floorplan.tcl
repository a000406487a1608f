set flow_dir $::env(FLOW_DIR)
set project_root $::env(PROJECT_ROOT)
set settings_file $project_root/flow/floorplan.json
proc setting {key} {
  global settings_file
  return [exec python3 -c "import json, sys; print(json.load(open(sys.argv\[1\]))\[sys.argv\[2\]\])" $settings_file $key]
}

# technology, cells and macros
set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
  read_lef $kit/lef/$macro.lef
}
source [file join [file dirname [info script]] libraries.tcl]

read_verilog $flow_dir/1_synth.v
link_design lanark_atx
set block [ord::get_db_block]

# scan flops, before sizing so the outline sees their area
if {$::env(SCAN_SWAP)} {
  source [file join [file dirname [info script]] scan_swap.tcl]
}

# outline: fixed at RTL freeze, where cells and macros filled 53% of a 1.3:1 core, long side south
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.054
set row_height 0.270
set core_width [setting core_width_um]
set core_height [setting core_height_um]
set margin [setting core_margin_um]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $kit/openRoad/make_tracks.tcl
set_routing_layers -signal M1-M7 -clock M4-M7

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / 1000.0}]
set core_y0 [expr {[$core yMin] / 1000.0}]
set core_x1 [expr {[$core xMax] / 1000.0}]
set core_y1 [expr {[$core yMax] / 1000.0}]
set die [$block getDieArea]

# PLL keep-out in the south-east corner, no cells and no routing on M1 to M7
set keepout [setting keepout_um]
set keepout_x0 [expr {$core_x1 - $keepout}]
set keepout_y1 [expr {$core_y0 + $keepout}]
odb::dbBlockage_create $block [expr {round($keepout_x0 * 1000)}] [$core yMin] [$core xMax] [expr {round($keepout_y1 * 1000)}]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($keepout_x0 * 1000)}] [$die yMin] [$die xMax] [expr {round($keepout_y1 * 1000)}]
}

# rows stop at the keep-out so no rail or tap lands inside it
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= round($keepout_y1 * 1000) || [$box xMax] <= round($keepout_x0 * 1000)} continue
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {(round($keepout_x0 * 1000) - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient "HORIZONTAL" $sites $spacing
}

source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]

# taps and end caps, rows cut around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

source [file join [file dirname [info script]] power.tcl]

file mkdir $flow_dir/reports
write_db $flow_dir/2_floorplan.odb
