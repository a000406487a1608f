# slack per clock at the slow corner, derates and uncertainty from the SDC
set reports $flow_dir/reports
file mkdir $reports
set summary [open $reports/place_timing.txt w]
puts $summary [format "%-12s %12s %12s %12s %8s" clock setup_wns_ps setup_tns_ps hold_wns_ps failing]
# the crossings and reset pins under set_max_delay form their own group
foreach clock [concat [lsort [lmap clock [all_clocks] {get_name $clock}]] [list "path delay"]] {
  set setup_paths [find_timing_paths -path_delay max -path_group [list $clock] -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  set total 0.0
  set failing 0
  foreach path $setup_paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  set hold_paths [find_timing_paths -path_delay min -path_group [list $clock] -group_path_count 1]
  set hold ""
  foreach path $hold_paths { set hold [get_property $path slack] }
  if {$worst eq ""} { set worst "-" } else { set worst [format %.1f $worst] }
  if {$hold eq ""} { set hold "-" } else { set hold [format %.1f $hold] }
  puts $summary [format "%-12s %12s %12.1f %12s %8d" [string map {" " _} $clock] $worst $total $hold $failing]
}
close $summary
sta::redirect_file_append_begin $reports/place_timing.txt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
sta::redirect_file_end
puts [exec cat $reports/place_timing.txt]

report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/place_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 1 > $reports/place_hold_paths.txt
check_setup -verbose > $reports/place_check_setup.txt
report_design_area > $reports/place_area.txt
