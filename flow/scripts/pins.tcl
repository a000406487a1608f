# core_clk on M4 at the keep-out's west face, half way up, where the PLL output meets the block
set clock_y [expr {0.012 + 0.048 * round(($core_y0 + $keepout / 2 - 0.012) / 0.048)}]
place_pin -pin_name core_clk -layer M4 -location [list [expr {$keepout_x0 - 0.1}] $clock_y] -pin_size {0.2 0.024}

# south edge: one group a lane, lane 0 west to lane 7 east, evenly spaced west of the keep-out
# every lane gets the same pin pattern on M5 tracks, so its output stage can be the same relative to its pins
set south_x0 [expr {$core_x0 + 2.0}]
set south_x1 [expr {$keepout_x0 - 4.0}]
set group_pitch [expr {0.048 * round(($south_x1 - $south_x0) / 8 / 0.048)}]
set pin_pitch 0.192
set die_y0 [expr {[$die yMin] / 1000.0}]
for {set lane 0} {$lane < 8} {incr lane} {
  set names {}
  for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
    lappend names "tx_data\[$bit\]"
  }
  lappend names "tx_valid\[$lane\]" "tx_fclk\[$lane\]"
  for {set bit [expr {4 * $lane}]} {$bit < 4 * $lane + 4} {incr bit} {
    lappend names "up_data\[$bit\]"
  }
  lappend names "up_valid\[$lane\]" "up_clk\[$lane\]"
  set centre [expr {$south_x0 + ($lane + 0.5) * $group_pitch}]
  set x [expr {0.012 + 0.048 * round(($centre - ([llength $names] - 1) * $pin_pitch / 2 - 0.012) / 0.048)}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$die_y0 + 0.1}]] -pin_size {0.024 0.2}
    set x [expr {$x + $pin_pitch}]
  }
}

# north edge: the stream in the middle, read-back east of it, fab_clk west of it
set middle_x [expr {($core_x0 + $core_x1) / 2}]
set_io_pin_constraint -pin_names [get_ports {s_axis_*}] \
  -region [format "top:%.3f-%.3f" [expr {$middle_x - 45}] [expr {$middle_x + 45}]]
set_io_pin_constraint -pin_names [get_ports {m_axis_*}] \
  -region [format "top:%.3f-%.3f" [expr {$middle_x + 47}] [expr {$middle_x + 75}]]
set_io_pin_constraint -pin_names [get_ports fab_clk] \
  -region [format "top:%.3f-%.3f" [expr {$middle_x - 48}] [expr {$middle_x - 46}]]

# west edge: scan and resets
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode core_rst_n fab_rst_n up_rst_n*}] -region left:*

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
