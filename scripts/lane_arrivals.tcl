source [file join [file dirname [info script]] timing_session.tcl]

# build the timing graph first: an arrival query on a pin before it crashes OpenROAD (signal 11 in pinVertices)
report_checks -path_delay max -format end > /dev/null

# per lane: data and valid pins, then the forwarded clock's rising edge
set out [open $::env(CHECK_OUT) w]
puts $out "# parasitics: $parasitics"
for {set lane 0} {$lane < 8} {incr lane} {
  set names {}
  for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
    lappend names "tx_data\[$bit\]"
  }
  lappend names "tx_valid\[$lane\]"
  foreach name $names {
    set pin [sta::get_port_pin [get_ports $name]]
    puts $out "data $lane $name [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]"
  }
  set pin [sta::get_port_pin [get_ports "tx_fclk\[$lane\]"]]
  puts $out "edge $lane tx_fclk\[$lane\] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}
close $out
puts "lane arrivals written at $corner"
