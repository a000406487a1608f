# outlines of the placed design for the layout picture, one box a line in microns
read_db $::env(FLOW_DIR)/3_place.odb
set block [ord::get_db_block]
set out [open $::env(FLOW_DIR)/reports/place_boxes.txt w]
proc emit {out kind box} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
    [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}

emit $out die [$block getDieArea]
emit $out core [$block getCoreArea]
foreach blockage [$block getBlockages] {
  emit $out [expr {[$blockage isSoft] ? "soft" : "keepout"}] [$blockage getBBox]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    emit $out macro [$inst getBBox]
  } elseif {[string match TAPCELL* [$master getName]]} {
    emit $out tap [$inst getBBox]
  } elseif {[string match SDF* [$master getName]]} {
    emit $out flop [$inst getBBox]
  } else {
    emit $out cell [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    emit $out pin [$pin getBBox]
  }
}
close $out
