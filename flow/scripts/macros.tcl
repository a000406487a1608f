# macros by master and instance name, keyed by the name's first capture
proc find_macros {kind} {
  set block [ord::get_db_block]
  set master [setting_macro $kind master]
  set pattern [setting_macro $kind pattern]
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp $pattern [$inst getName] -> key]} {
      error "macro [$inst getName] of $master does not match $pattern"
    }
    dict set found $key $inst
  }
  if {[dict size $found] != [setting_macro $kind count]} {
    error "expected [setting_macro $kind count] $kind macros, found [dict size $found]"
  }
  return $found
}
proc setting_macro {kind field} {
  global settings_file
  return [exec python3 -c "import json, sys; print(json.load(open(sys.argv\[1\]))\['macros'\]\[sys.argv\[2\]\]\[sys.argv\[3\]\])" $settings_file $kind $field]
}
proc snap {value grid} {
  return [expr {$grid * floor($value / $grid + 1e-6)}]
}

set lane_columns 8
set column_width [expr {($core_x1 - $core_x0) / $lane_columns}]

# window row: lane i in column i, pins on the west edge toward a strip of the lane's own logic
set window [find_macros window]
set window_width 16.72
set window_height 42.0
set window_y [expr {$core_y0 + [snap [setting window_row_bottom_um] $row_height]}]
dict for {lane inst} $window {
  set x [snap [expr {($lane + 1) * $column_width - $window_width}] $site_width]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_x0 + $x}] $window_y] -orientation R0
}

# channels between window SRAMs hold their pins' hold buffers, so global placement leaves them free
set window_top [expr {$window_y + $window_height}]
set channel_west $core_x0
foreach lane [lsort -integer [dict keys $window]] {
  set box [[dict get $window $lane] getBBox]
  set blockage [odb::dbBlockage_create $block [expr {round($channel_west * 1000)}] [$box yMin] [$box xMin] [$box yMax]]
  $blockage setSoft
  set channel_west [expr {[$box xMax] / 1000.0}]
}

# shadow SRAMs above the window row, flush with the west and east edges, pins facing inward
set shadow [find_macros shadow]
set shadow_width 8.36
set shadow_y [expr {$window_top + [snap [setting shadow_channel_um] $row_height]}]
place_macro -macro_name [[dict get $shadow west] getName] -location [list $core_x0 $shadow_y] -orientation MY
place_macro -macro_name [[dict get $shadow east] getName] \
  -location [list [expr {$core_x0 + [snap [expr {$core_x1 - $core_x0 - $shadow_width}] $site_width]}] $shadow_y] -orientation R0

# ingest FIFO SRAMs back to back, flush with the north edge in the middle, pins facing out
set ingest [find_macros ingest]
set ingest_width 8.36
set ingest_height 33.6
set ingest_y [expr {$core_y0 + [snap [expr {$core_y1 - $core_y0 - $ingest_height}] $row_height]}]
set middle [expr {$core_x0 + [snap [expr {($core_x1 - $core_x0) / 2}] $site_width]}]
place_macro -macro_name [[dict get $ingest lo] getName] -location [list [expr {$middle - $ingest_width}] $ingest_y] -orientation R0
place_macro -macro_name [[dict get $ingest hi] getName] -location [list $middle $ingest_y] -orientation MY

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
