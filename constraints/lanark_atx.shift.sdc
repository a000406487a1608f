# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# shift mode switches every root clock mux to scan_clk
set_case_analysis 1 [get_ports test_mode]
# shift mode holds every scan flop on its scan input
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] lanark_atx.common.sdc]
source /opt/signoff/sdc.tcl

# every port against scan_clk, 2 ns outside
# the functional clock ports are plain inputs here, blocked at the root clock muxes
set shift_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {scan_clk test_mode}} {
    lappend shift_inputs $port
  }
}
set scan_reference [at_mean_arrival scan_clk]
set_input_delay {*}$scan_reference -max 2000 $shift_inputs
set_input_delay {*}$scan_reference -min 0 $shift_inputs
set_output_delay {*}$scan_reference -max 2000 [all_outputs]
set_output_delay {*}$scan_reference -min 0 [all_outputs]
