# V1 keep-outs around the cells' own vias
# The kit's DRC deck asks 23 nm corner to corner between two V1s that both carry an M2 end cap (V1.S.2),
# while the technology LEF gives the router 18 nm. Cells such as the ICGx8DC draw V1s in their pins, so a
# router via on a pin can land between the two. Each cell V1 is covered by an obstruction 5 nm larger on
# every side while the detailed router runs, and the obstructions are removed before anything is written.
set cut_keepouts {}

proc add_cut_keepouts {} {
  global cut_keepouts
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer V1]
  set bloat 5
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set boxes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $layer} { lappend boxes $box }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $layer} { lappend boxes $box }
    }
    if {![llength $boxes]} continue
    incr cells

    set placed [$inst getBBox]
    set left [$placed xMin]
    set bottom [$placed yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} { error "cut_keepout: [$inst getName] has orientation $orient" }
    foreach box $boxes {
      set x1 [$box xMin]
      set x2 [$box xMax]
      set y1 [$box yMin]
      set y2 [$box yMax]
      if {$orient in {MY R180}} { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
      if {$orient in {MX R180}} { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
      lappend cut_keepouts [odb::dbObstruction_create $block $layer \
        [expr {$left + $x1 - $bloat}] [expr {$bottom + $y1 - $bloat}] \
        [expr {$left + $x2 + $bloat}] [expr {$bottom + $y2 + $bloat}]]
    }
  }
  puts "cut_keepout: [llength $cut_keepouts] V1 keep-outs on $cells cells"
}

proc remove_cut_keepouts {} {
  global cut_keepouts
  foreach obstruction $cut_keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  puts "cut_keepout: [llength $cut_keepouts] V1 keep-outs removed"
  set cut_keepouts {}
}
