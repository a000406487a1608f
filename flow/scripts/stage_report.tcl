# setup at the slow corner, hold at the fast corner, per clock and in total
proc report_stage {stage} {
  set reports $::env(FLOW_DIR)/reports
  set file $reports/${stage}_timing.txt
  set out [open $file w]
  puts $out [format "%-12s %12s %12s %8s %12s %8s" group setup_wns_ps setup_tns_ps failing hold_wns_ps failing]
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay max -scenes ss -path_group $clock -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    set hold ""
    set hold_failing 0
    foreach path [find_timing_paths -path_delay min -scenes ff -path_group $clock -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$hold eq "" || $slack < $hold} { set hold $slack }
      if {$slack < 0} { incr hold_failing }
    }
    puts $out [format "%-12s %12s %12.1f %8d %12s %8d" $clock \
      [expr {$worst eq "" ? "-" : [format %.1f $worst]}] $total $failing \
      [expr {$hold eq "" ? "-" : [format %.1f $hold]}] $hold_failing]
  }
  close $out
  sta::redirect_file_append_begin $file
  report_design_area
  sta::redirect_file_end
  puts [exec cat $file]
  report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_paths.txt
  report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -digits 1 > $reports/${stage}_hold_paths.txt
}
