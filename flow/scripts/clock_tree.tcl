# core_clk tree by hand: the mux at the pin, a trunk to the core's centre, an H-tree to 16 taps, a copy
# of each clock gate at every tap that has its sinks, and one level of leaf buffers below each copy

proc clock_cell {master name x y} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $cell setLocation [expr {round($x)}] [expr {round($y)}]
  $cell setPlacementStatus PLACED
  return $cell
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# a buffer at x y on the net, driving a new net
proc clock_buffer {master name x y input} {
  set cell [clock_cell $master $name $x $y]
  set output [clock_net ${name}_net]
  [$cell findITerm A] connect $input
  [$cell findITerm Y] connect $output
  return $output
}

proc sink_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  return [list $x $y]
}

# Sinks are split at the median of the longer side until each group holds at most limit of them,
# so that groups stay compact and alike in size.
proc split_sinks {sinks limit} {
  set count [llength $sinks]
  if {$count <= $limit} { return [list $sinks] }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set groups [expr {($count + $limit - 1) / $limit}]
  set first [expr {($groups / 2) * $count / $groups}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$first - 1}]] $limit] \
    [split_sinks [lrange $sorted $first end] $limit]]
}

proc centroid {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# leaf buffers for a group of sinks, fed from the net
proc clock_leaves {name sinks input limit} {
  set leaves 0
  # an SRAM clock pin has a leaf of its own at the pin
  set registers {}
  set groups {}
  foreach sink $sinks {
    if {[[[[lindex $sink 0] getInst] getMaster] isBlock]} {
      lappend groups [list $sink]
    } else {
      lappend registers $sink
    }
  }
  if {[llength $registers]} { lappend groups {*}[split_sinks $registers $limit] }
  foreach group $groups {
    lassign [centroid $group] x y
    set leaf [clock_buffer BUFx12f_ASAP7_75t_SL ${name}_leaf$leaves $x $y $input]
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    incr leaves
  }
  return $leaves
}

proc nearest_tap {taps x y} {
  set best ""
  foreach tap $taps {
    lassign $tap index tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $index $distance] }
  }
  return [lindex $best 0]
}

proc build_core_clock_tree {segment_um buffered branch_master tap_master} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set mux [$block findInst u_core_clk_mux.u_mux]
  set root [[$mux findITerm Y] getNet]
  lassign [[$block findBTerm core_clk] getFirstPinLocation] found pin_x pin_y

  # mux and its select inverter at the pin, in front of the keep-out
  $mux swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
  $mux setLocation [expr {$pin_x - 3000}] $pin_y
  set select [$block findInst u_core_clk_mux.u_select_inv]
  $select setLocation [expr {$pin_x - 5000}] $pin_y

  # the root net's loads: clock gates, and registers that stand ahead of every gate
  set gates {}
  set ungated {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [$iterm getInst]
    } else {
      lappend ungated $iterm
    }
  }

  # trunk on double-width, double-spaced metal, from the mux north and then west to the centre
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
  set trunk_x [expr {$pin_x - 6000}]
  set trunk_net [clock_buffer $branch_master clock_trunk_root $trunk_x $pin_y $root]
  foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] ne [$block findInst clock_trunk_root]} {
      $iterm disconnect
    }
  }
  set trunk_nets [list $trunk_net]
  set length [expr {($centre_y - $pin_y) + ($trunk_x - $centre_x)}]
  set stages [expr {max(1, round($length / ($segment_um * 1000.0)))}]
  # an inverting tree needs an even count of stages ahead of the gates
  if {[string match INV* $branch_master] && ($stages + [llength $buffered]) % 2} { incr stages }
  for {set stage 1} {$stage < $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    if {$along <= $centre_y - $pin_y} {
      set x $trunk_x
      set y [expr {$pin_y + $along}]
    } else {
      set x [expr {$trunk_x - ($along - ($centre_y - $pin_y))}]
      set y $centre_y
    }
    set trunk_net [clock_buffer $branch_master clock_trunk_repeater$stage $x $y $trunk_net]
    lappend trunk_nets $trunk_net
  }

  # H-tree: branch points halving across x and then y, four times, to 16 taps; buffers at the listed levels
  set width [expr {[$core xMax] - [$core xMin]}]
  set height [expr {[$core yMax] - [$core yMin]}]
  set level [list [list clock_htree $centre_x $centre_y $trunk_net]]
  set step_x [expr {$width / 4.0}]
  set step_y [expr {$height / 4.0}]
  for {set split 0} {$split <= 4} {incr split} {
    set next {}
    foreach point $level {
      lassign $point name x y input
      if {$split in $buffered} {
        set output [clock_buffer [expr {$split == 4 ? $tap_master : $branch_master}] $name $x $y $input]
        lappend trunk_nets $output
      } else {
        set output $input
      }
      if {$split == 4} {
        lappend next [list $name $x $y $output]
        continue
      }
      foreach side {0 1} {
        set sign [expr {$side ? 1 : -1}]
        if {$split % 2 == 0} {
          lappend next [list ${name}$side [expr {$x + $sign * $step_x}] $y $output]
        } else {
          lappend next [list ${name}$side $x [expr {$y + $sign * $step_y}] $output]
        }
      }
    }
    if {$split % 2 == 1} {
      set step_x [expr {$step_x / 2.0}]
      set step_y [expr {$step_y / 2.0}]
    }
    set level $next
  }
  set taps {}
  foreach point $level {
    lassign $point name x y output
    set index [llength $taps]
    lappend taps [list $index $x $y]
    set tap_nets($index) $output
  }

  # gate copies: the original gate serves the tap with most of its sinks, a copy each other tap
  # The gates take the two-stage ICGx8DC in SLVT, about 29 ps into six leaves at SS against 58 to 106 ps for
  # the ICGx4 that synthesis maps. Its clock pin is 5.9 fF against 2.2, so the taps are INVx13.
  set copies 0
  set leaves 0
  foreach gate $gates {
    $gate swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
    set name [$gate getName]
    set output [[$gate findITerm GCLK] getNet]
    array unset by_tap
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [sink_location $iterm] x y
      lappend by_tap([nearest_tap $taps $x $y]) [list $iterm $x $y]
    }
    # A lane's output gate clocks its data and valid registers and its forwarded clock: they stay on the tap
    # nearest their centre, under one gate, so that their clock paths part only below it. In run 11 lane 4's
    # cluster straddled the core's centre line, and its registers on the other half's tap missed output hold
    # by 49 ps at SS.
    if {[regexp {^u_lane_\d\.u_cg_output\.} $name]} {
      set cluster {}
      foreach index [array names by_tap] {
        lappend cluster {*}$by_tap($index)
      }
      lassign [centroid $cluster] x y
      array unset by_tap
      set by_tap([nearest_tap $taps $x $y]) $cluster
    }
    set order [lsort -decreasing -command {apply {{a b} { expr {[llength $a] - [llength $b]} }}} \
      [lmap index [array names by_tap] { set by_tap($index) }]]
    set first 1
    set groups {}
    foreach sinks $order {
      lappend groups {*}[split_sinks $sinks 168]
    }
    foreach sinks $groups {
      lassign [lindex $sinks 0] iterm
      lassign [sink_location $iterm] x y
      set index [nearest_tap $taps $x $y]
      lassign [centroid $sinks] x y
      if {$first} {
        set copy $gate
        $copy setLocation [expr {round($x)}] [expr {round($y)}]
        [$gate findITerm CLK] connect $tap_nets($index)
        set copy_net [clock_net ${name}_tap${index}_net]
        set first 0
      } else {
        set copy [clock_cell [[$gate getMaster] getName] ${name}_copy$copies $x $y]
        foreach pin {ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm CLK] connect $tap_nets($index)
        set copy_net [clock_net ${name}_copy${copies}_net]
        incr copies
      }
      [$copy findITerm GCLK] disconnect
      [$copy findITerm GCLK] connect $copy_net
      incr leaves [clock_leaves [$copy getName] $sinks $copy_net 28]
    }
  }

  # registers ahead of the gates: a buffer in place of the gate, then leaves as below a gate
  array unset by_tap
  foreach iterm $ungated {
    lassign [sink_location $iterm] x y
    lappend by_tap([nearest_tap $taps $x $y]) [list $iterm $x $y]
  }
  foreach index [array names by_tap] {
    lassign [centroid $by_tap($index)] x y
    set stand_in [clock_buffer BUFx6f_ASAP7_75t_SL clock_ungated_tap$index $x $y $tap_nets($index)]
    incr leaves [clock_leaves clock_ungated_tap$index $by_tap($index) $stand_in 28]
  }

  # A tap drives at most eight gate copies. Each further group of eight, split by place, gets a tap inverter
  # of its own at its centre, fed from the same branch net.
  set tap_copies 0
  foreach index [array names tap_nets] {
    set tap_net $tap_nets($index)
    set tap [[net_driver $tap_net] getInst]
    set loads {}
    foreach iterm [$tap_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [sink_location $iterm] x y
      lappend loads [list $iterm $x $y]
    }
    set groups [split_sinks $loads 8]
    foreach group [lrange $groups 1 end] {
      lassign [centroid $group] x y
      set output [clock_buffer [[$tap getMaster] getName] [$tap getName]_split$tap_copies $x $y [[$tap findITerm A] getNet]]
      lappend trunk_nets $output
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $output
      }
      incr tap_copies
    }
  }
  puts "core_clk tree: [llength $gates] gates, $copies copies, [llength $ungated] registers ahead of the gates, $leaves leaves, [llength $taps] taps, $tap_copies tap copies"
  return $trunk_nets
}

# every net from the core_clk mux to the registers
proc core_clock_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set queue [list [[[$block findInst u_core_clk_mux.u_mux] findITerm Y] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $nets
}

# the other clock muxes' outputs and the nets of the gates behind them
proc other_clock_nets {core_nets} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^u_(fab|up)_clk_mux(_\d)?\.u_mux$} $name]} {
      set net [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm GCLK] getNet]
    } else {
      continue
    }
    if {$net ne "NULL" && [$net getName] ni $core_nets} { lappend nets [$net getName] }
  }
  return $nets
}

# latest arrival at a buffer's sinks at one corner, in ps
proc leaf_arrival {inst corner} {
  sta::find_timing_cmd 0
  set latest ""
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set time [corner_arrival $pin $corner rise max core_clk rise]
    if {$time ne "" && ($latest eq "" || $time > $latest)} { set latest $time }
  }
  return $latest
}

# Leaves well ahead of the latest take a weaker buffer, the weakest whose sinks then arrive no later than
# the target and whose slew stays within the limit, so that skew narrows without adding a level.
proc balance_leaves {corner target_ps slew_ps} {
  set block [ord::get_db_block]
  set masters {BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
  set resized 0
  foreach inst [$block getInsts] {
    if {![string match *_leaf* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set arrival [leaf_arrival $inst $corner]
    if {$arrival eq "" || $arrival > $target_ps - 10.0} continue
    set chosen [[$inst getMaster] getName]
    foreach master [lrange $masters 1 end] {
      replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */$master] 0]
      set time [leaf_arrival $inst $corner]
      set slew [get_property [sta::find_pin "[$inst getName]/Y"] slew_max]
      if {$time > $target_ps || $slew > $slew_ps} break
      set chosen $master
    }
    replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */$chosen] 0]
    if {$chosen ne "BUFx12f_ASAP7_75t_SL"} { incr resized }
  }
  puts "clock balance: $resized leaves resized towards $target_ps ps at $corner"
}

# mean late arrival over the core_clk sinks at one corner, in ps
proc core_clock_mean {corner} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin [clock_sinks core_clk] {
    set time [corner_arrival $pin $corner rise max core_clk rise]
    if {$time eq ""} continue
    set sum [expr {$sum + $time}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Sinks split at the median of the longer side until each group spans at most limit (width plus height).
proc split_wide {sinks limit} {
  if {[llength $sinks] < 2} { return [list $sinks] }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $limit} { return [list $sinks] }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_wide [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_wide [lrange $sorted $half end] $limit]]
}

# The stock builder can leave a leaf over a wide group: in run 11 one fab_clk leaf drove 17 registers over
# 118 um and gave 105.7 ps of slew at TT. Such a leaf keeps the sinks of one compact group, and a copy of it,
# fed from the same net and placed at their centre, takes each other group.
proc split_wide_leaves {pattern limit_um {splitter split_wide}} {
  set block [ord::get_db_block]
  set limit [expr {$limit_um * 1000.0}]
  set copies 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [sink_location $iterm] x y
      lappend sinks [list $iterm $x $y]
    }
    set groups [$splitter $sinks $limit]
    if {[llength $groups] < 2} continue
    set input [[$inst findITerm A] getNet]
    lassign [centroid [lindex $groups 0]] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    foreach group [lrange $groups 1 end] {
      lassign [centroid $group] x y
      set name [$inst getName]_split$copies
      set copy [clock_cell [[$inst getMaster] getName] $name $x $y]
      set net [clock_net ${name}_net]
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    puts "clock leaves: [$inst getName] over [llength $sinks] sinks split into [llength $groups] groups"
  }
  puts "clock leaves: $copies copies of stock leaves wider than $limit_um um"
}
