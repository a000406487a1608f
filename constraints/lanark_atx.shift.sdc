# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# shift mode switches every root clock mux to scan_clk
set_case_analysis 1 [get_ports test_mode]
# shift mode holds every scan flop on its scan input
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] lanark_atx.common.sdc]
source /opt/signoff/sdc.tcl

# every port against scan_clk, 2 ns outside
set shift_inputs [get_ports {core_rst_n fab_rst_n up_rst_n[*] scan_en scan_in[*] s_axis_* m_axis_tready up_data[*] up_valid[*]}]
set scan_reference [at_mean_arrival scan_clk]
set_input_delay {*}$scan_reference -max 2000 $shift_inputs
set_input_delay {*}$scan_reference -min 0 $shift_inputs
set_output_delay {*}$scan_reference -max 2000 [all_outputs]
set_output_delay {*}$scan_reference -min 0 [all_outputs]
