# Forwarded clock of each lane: the edge of tx_fclk[i] after the lane's data, at the drivers of the pins.
# With two corners loaded the generated clock's own latency at the port mixes them, so the edge is read
# from core_clk's falling edge at the last buffer, per corner and midway between early and late.
# Clock and data see the same output wire, which is left out.

proc port_pin {name} {
  return [sta::get_port_pin_error port [get_ports $name]]
}

proc lane_data_ports {lane} {
  set names {}
  for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
    lappend names "tx_data\[$bit\]"
  }
  lappend names "tx_valid\[$lane\]"
  return $names
}

proc port_driver {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  error "forwarded clock: no driver of $name"
}

proc mid_arrival {pin corner edge source_edge} {
  set early [corner_arrival $pin $corner $edge min core_clk $source_edge]
  set late [corner_arrival $pin $corner $edge max core_clk $source_edge]
  if {$early eq "" || $late eq ""} { return "" }
  return [expr {($early + $late) / 2.0}]
}

# {earliest median latest} edge after data over the lane's data pins at one corner, in ps
proc lane_edge {lane corner} {
  set clock [mid_arrival [port_driver "tx_fclk\[$lane\]"] $corner rise fall]
  if {$clock eq ""} { error "forwarded clock: no arrival at the driver of tx_fclk\[$lane\] at $corner" }
  set edges {}
  foreach name [lane_data_ports $lane] {
    set latest ""
    foreach edge {rise fall} {
      set data [mid_arrival [port_driver $name] $corner $edge rise]
      if {$data ne "" && ($latest eq "" || $data > $latest)} { set latest $data }
    }
    if {$latest eq ""} { error "forwarded clock: no arrival at the driver of $name at $corner" }
    lappend edges [expr {$clock - $latest}]
  }
  set edges [lsort -real $edges]
  return [list [lindex $edges 0] [lindex $edges [expr {[llength $edges] / 2}]] [lindex $edges end]]
}

# The chain moves every pin of a lane alike, so it is judged by the median pin of each lane and corner.
# A pin far from its lane's median is a fault of its data path, which the table shows.
proc forwarded_edges {corners} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set worst 0.0
  set table {}
  for {set lane 0} {$lane < 8} {incr lane} {
    foreach corner $corners {
      lassign [lane_edge $lane $corner] early median late
      set worst [expr {max($worst, abs($median - 511.0))}]
      lappend table [list $lane $corner $early $median $late]
    }
  }
  return [list $worst $table]
}

proc forwarded_cells {lane} {
  set cells {}
  foreach name {u_fclk_inv u_fclk_buf0 u_fclk_buf1} {
    lappend cells [[ord::get_db_block] findInst "u_lane_${lane}.u_output.$name"]
  }
  return $cells
}

# Swap the inverter and the two buffers of every lane alike, and keep the set closest to 511 ps.
proc size_forwarded_clocks {corners report} {
  set db [ord::get_db]
  set inverters {INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L}
  set delays {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  set drivers {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  set best ""
  set out [open $report w]
  foreach inverter $inverters {
    foreach delay $delays {
      foreach driver $drivers {
        for {set lane 0} {$lane < 8} {incr lane} {
          foreach inst [forwarded_cells $lane] master [list $inverter $delay $driver] {
            if {[[$inst getMaster] getName] ne $master} {
              replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */$master] 0]
            }
          }
        }
        lassign [forwarded_edges $corners] worst table
        puts $out [format "%-20s %-22s %-20s median at most %.1f ps from 511" $inverter $delay $driver $worst]
        if {$best eq "" || $worst < [lindex $best 0]} { set best [list $worst $inverter $delay $driver] }
      }
    }
  }
  lassign $best worst inverter delay driver
  for {set lane 0} {$lane < 8} {incr lane} {
    foreach inst [forwarded_cells $lane] master [list $inverter $delay $driver] {
      if {[[$inst getMaster] getName] ne $master} {
        replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */$master] 0]
      }
    }
  }
  puts $out "chosen: $inverter $delay $driver, worst [format %.1f $worst] ps from 511"
  close $out
  return $best
}

proc report_forwarded_clocks {corners file} {
  lassign [forwarded_edges $corners] worst table
  set out [open $file w]
  puts $out [format "%-5s %-6s %10s %10s %10s" lane corner lowest_ps median_ps highest_ps]
  foreach row $table {
    puts $out [format "%-5d %-6s %10.1f %10.1f %10.1f" {*}$row]
  }
  close $out
  puts [exec cat $file]
}

# With two corners loaded, the lane ports' checks against their forwarded clocks are wrong, and repair
# fails on paths it may not touch, so repair sessions leave them out. Each is checked with one corner in the views stage.
proc release_lane_ports {} {
  for {set lane 0} {$lane < 8} {incr lane} {
    set ports {}
    foreach name [lane_data_ports $lane] {
      lappend ports [get_ports $name]
    }
    set_false_path -to $ports
  }
}
