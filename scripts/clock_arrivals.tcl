source [file join [file dirname [info script]] timing_session.tcl]

# core_clk sinks: register clock pins and SRAM clock pins
set sinks [dict create]
# the gates' own clock pins are nodes of the tree, not sinks
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set sinks [get_full_name $pin] $pin
  }
}
foreach cell [get_cells -filter "ref_name=~fake*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] eq "core_clk"} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
}
if {[dict size $sinks] == 0} {
  error "no core_clk sinks"
}

set out [open $::env(CHECK_OUT) w]
puts $out "# parasitics: $parasitics"
dict for {name pin} $sinks {
  set cell [get_cells -of_objects $pin]
  puts $out "$name [get_property $cell ref_name] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}
close $out
puts "clock arrivals: [dict size $sinks] sinks at $corner"
