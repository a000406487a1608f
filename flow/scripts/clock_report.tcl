proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# arrival of an edge at one corner in ps, from the propagated paths at the pin, optionally of one clock and source edge
proc corner_arrival {pin corner edge side {clock ""} {source_edge ""}} {
  set found ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      # the generated clocks' own source paths carry no arrival of this design's edges
      if {[string match "*(genclk)*" [$path tag]]} continue
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^])} [$path tag] -> tag_corner tag_clock mark]} continue
      if {$tag_corner ne $corner} continue
      if {$clock ne "" && $tag_clock ne $clock} continue
      if {$source_edge ne "" && $mark ne ($source_edge eq "rise" ? "^" : "v")} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} { set found $time }
    }
    $paths finish
  }
  return $found
}

# register clock pins of a clock, SRAM clock pins included
proc clock_sinks {clock} {
  set pins [sta::all_registers -clock [list [sta::find_clock $clock]] -edge_triggered -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[lsearch -exact $pins $pin] < 0 && [lsearch -exact [sta::get_name [get_property $pin clocks]] $clock] >= 0} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# insertion delay and skew of each clock at one corner, late arrivals of the rising edge
proc report_clock_tree {file corner clocks} {
  sta::worst_slack_cmd max
  set out [open $file w]
  puts $out [format "%-10s %-6s %7s %9s %9s %9s %9s" clock corner sinks min_ps mean_ps max_ps skew_ps]
  foreach clock $clocks {
    set times {}
    set latest ""
    foreach pin [clock_sinks $clock] {
      set time [corner_arrival $pin $corner rise max $clock rise]
      if {$time eq ""} continue
      lappend times $time
      if {$latest eq "" || $time > [lindex $latest 0]} { set latest [list $time [sta::get_full_name $pin]] }
    }
    if {![llength $times]} {
      puts $out [format "%-10s %-6s %7d" $clock $corner 0]
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "%-10s %-6s %7d %9.1f %9.1f %9.1f %9.1f   latest %s" $clock $corner [llength $times] \
      $low $mean $high [expr {$high - $low}] [lindex $latest 1]]
  }
  close $out
  puts [exec cat $file]
}

# clock root of a net: follow buffers, inverters and clock gates back to a root clock mux
proc clock_root {net} {
  global clock_roots
  set start $net
  set seen {}
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[info exists clock_roots($name)]} { break }
    lappend seen $name
    set driver [net_driver $net]
    if {$driver eq ""} { set clock_roots($name) ""; break }
    set inst [$driver getInst]
    if {[regexp {^(u_core_clk_mux|u_fab_clk_mux|u_up_clk_mux_\d)\.} [$inst getName] -> root]} {
      set clock_roots($name) $root
      break
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set clock_roots($name) ""
      break
    }
  }
  set root [expr {$net eq "NULL" ? "" : $clock_roots([$net getName])}]
  foreach name $seen { set clock_roots($name) $root }
  return $root
}
