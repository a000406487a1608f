# Threshold round after the ECO. On the ECO's routed database and extraction, a functional setup path at SS
# short of its margin has the cell with the longest stage delay on it that is not yet SLVT take the SLVT
# flavour of the same cell, one swap at a time. The flavours share the footprint and the pin shapes, so the
# wires stay as routed and the extraction stays valid: no cell moves, no net is routed again, and only the
# database, the netlist and the GDS are written again. Registers, clock gates, clock tree cells and hold
# buffers are left as they are. A swap that takes the functional hold slack through the cell at SS or FF under
# its margin is undone. The make stage keeps the ECO's own database as 6_eco.odb, from which this round starts.
set flow_dir $::env(FLOW_DIR)
set project_root $::env(PROJECT_ROOT)
set scripts [file dirname [info script]]
set reports $flow_dir/reports
file mkdir $reports
set stage vt

# margins in ps
set setup_margin 3.0
set hold_margin 10.0
set swap_limit 40

read_db $flow_dir/6_eco.odb
source $scripts/corners.tcl
read_corners {ss ff}
read_spef -corner ss $flow_dir/6_final.spef
read_spef -corner ff $flow_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $project_root/constraints/lanark_atx.func.sdc
set_propagated_clock [all_clocks]
source $scripts/stage_report.tcl
source $scripts/clock_report.tcl
source $scripts/forwarded_clock.tcl
source $scripts/stream.tcl
set db [ord::get_db]
set block [ord::get_db_block]
report_stage ${stage}_before

# the SLVT twin of a combinational LVT or RVT cell, or "" where there is none or the cell is to be kept
proc slvt_twin {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match hold* $name] || [string match clk* $name] || [string match clock_* $name]} { return "" }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TIE|FILLER|DECAP|TAPCELL)} $master]} { return "" }
  if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} { return "" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return "" }
  }
  return [$::db findMaster $twin]
}

# the worst hold slack through a cell's output pin, at either corner, in ps
proc hold_through {pin} {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF" || $slack > 1e6} { return "" }
  return $slack
}

set swapped {}
set tried [dict create]
while {[llength $swapped] < $swap_limit} {
  # register paths of the two clocks; the forwarded-clock outputs are judged one corner at a time, by the views.
  # A path object lives only until the next timing query, so only its endpoint and slack are kept.
  set endpoint ""
  set slack ""
  foreach group {core_clk fab_clk} {
    foreach candidate [find_timing_paths -path_delay max -scenes ss -path_group $group -slack_max $setup_margin \
                         -group_path_count 1 -endpoint_path_count 1] {
      set value [get_property $candidate slack]
      if {$slack eq "" || $value < $slack} {
        set slack $value
        set endpoint [get_property $candidate endpoint]
      }
    }
  }
  if {$endpoint eq ""} break
  # cells on the path by stage delay, the longest first
  set path [lindex [find_timing_paths -path_delay max -scenes ss -to $endpoint -group_path_count 1 \
    -endpoint_path_count 1] 0]
  set stages {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set db_pin [sta::sta_to_db_pin $pin]
    if {$previous ne "" && $db_pin ne "NULL" && [get_property $pin direction] eq "output"} {
      lappend stages [list [expr {$arrival - $previous}] [$db_pin getInst] $pin]
    }
    set previous $arrival
  }
  set done 0
  foreach entry [lsort -real -decreasing -index 0 $stages] {
    set inst [lindex $entry 1]
    set out_pin [lindex $entry 2]
    set name [$inst getName]
    if {[dict exists $tried $name]} continue
    dict set tried $name 1
    set twin [slvt_twin $inst]
    if {$twin eq ""} continue
    set old [$inst getMaster]
    $inst swapMaster $twin
    set hold [hold_through $out_pin]
    if {$hold ne "" && $hold < $hold_margin} {
      $inst swapMaster $old
      puts "vt: $name kept as [$old getName], hold would be [format %.1f $hold] ps"
      continue
    }
    set after [get_property [lindex [find_timing_paths -path_delay max -scenes ss -to $endpoint \
      -group_path_count 1 -endpoint_path_count 1] 0] slack]
    set hold_text [expr {$hold eq "" ? "untimed" : "[format %.1f $hold] ps"}]
    puts "vt: $name [$old getName] to [$twin getName], endpoint slack [format %.1f $slack] to [format %.1f $after] ps,\
      hold through it $hold_text"
    lappend swapped $name
    set done 1
    break
  }
  if {!$done} {
    puts "vt: no cell left to swap on the path to [get_full_name $endpoint] ([format %.1f $slack] ps)"
    break
  }
}

puts "vt: [llength $swapped] cells swapped to SLVT"
report_stage $stage
report_clock_tree $reports/${stage}_clock_tree.txt ss [list core_clk fab_clk]
report_forwarded_clocks {ss ff} $reports/${stage}_forwarded.txt
# Only the masters changed, so the extraction that the ECO wrote is kept. The database, netlist and GDS are
# written even without a swap, since a rerun starts from 6_eco.odb.
write_final $flow_dir
