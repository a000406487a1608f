# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fab_clk -period 1000 [get_ports fab_clk]
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name up_clk_$lane -period 40000 [get_ports "up_clk\[$lane\]"]
}

# each lane's forwarded clock is core_clk inverted, so the serializer samples mid-word
for {set lane 0} {$lane < 8} {incr lane} {
  create_generated_clock -name tx_fclk_$lane -source [get_ports core_clk] -divide_by 1 -invert [get_ports "tx_fclk\[$lane\]"]
}

# functional mode holds the root clock muxes on the functional clocks
set_case_analysis 0 [get_ports test_mode]
# functional mode holds the scan flops on their D input
set_case_analysis 0 [get_ports scan_en]
# the tester holds scan_clk low in functional mode, and the root clock muxes do not block it by their select alone
set_case_analysis 0 [get_ports scan_clk]

source [file join [file dirname [info script]] lanark_atx.common.sdc]
source /opt/signoff/sdc.tcl

# north edge: stream in
set north_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tdest[*] s_axis_tlast s_axis_tvalid m_axis_tready}]
set fab_reference [at_mean_arrival fab_clk]
set_input_delay {*}$fab_reference -max 380 $north_inputs
set_input_delay {*}$fab_reference -min 0 $north_inputs

# north edge: stream out
set north_outputs [get_ports {s_axis_tready s_axis_dest_ready[*] m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$fab_reference -max 400 $north_outputs
set_output_delay {*}$fab_reference -min 0 $north_outputs

# south edge: lanes, held 440 to 560 ps ahead of their own forwarded rising edge
for {set lane 0} {$lane < 8} {incr lane} {
  set high [expr {16 * $lane + 15}]
  set low [expr {16 * $lane}]
  set lane_outputs [get_ports "tx_data\[$high:$low\] tx_valid\[$lane\]"]
  set_output_delay -clock tx_fclk_$lane -max 440 $lane_outputs
  set_output_delay -clock tx_fclk_$lane -min -440 $lane_outputs
}

# forwarded clocks: bounded to land within one core_clk cycle, the window against data is above
set_output_delay -clock core_clk -max 0 [get_ports {tx_fclk[*]}]
set_output_delay -clock core_clk -min 0 [get_ports {tx_fclk[*]}]

# south edge: upstream, centre-aligned to up_clk
for {set lane 0} {$lane < 8} {incr lane} {
  set high [expr {4 * $lane + 3}]
  set low [expr {4 * $lane}]
  set upstream_inputs [get_ports "up_data\[$high:$low\] up_valid\[$lane\]"]
  set up_reference [at_mean_arrival up_clk_$lane]
  set_input_delay {*}$up_reference -max 18000 $upstream_inputs
  set_input_delay {*}$up_reference -min 2000 $upstream_inputs
}

# crossings: ingest FIFO (fab to core) and read-back FIFO (core to fab)
# gray pointers and synchronizers carry these, so the bound is one destination period from launch to capture
set_max_delay -ignore_clock_latency 1000 -from [get_clocks fab_clk] -to [get_clocks core_clk]
# asynchronous crossing, the synchronizer settles hold
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
# gray pointers and synchronizers carry these, so the bound is one destination period from launch to capture
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks fab_clk]
# asynchronous crossing, the synchronizer settles hold
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# crossings: upstream FIFO of each lane (up_clk_i to core) and its clear handshake (core to up_clk_i)
for {set lane 0} {$lane < 8} {incr lane} {
  # gray pointers and synchronizers carry these, so the bound is one core_clk period from launch to capture
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks up_clk_$lane] -to [get_clocks core_clk]
  # asynchronous crossing, the synchronizer settles hold
  set_false_path -hold -from [get_clocks up_clk_$lane] -to [get_clocks core_clk]
  # only the clear request crosses this way, through a synchronizer, held to one core_clk period like the others
  set_max_delay -ignore_clock_latency 1000 -to [get_clocks up_clk_$lane] -from [get_clocks core_clk]
  # asynchronous crossing, the synchronizer settles hold
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks up_clk_$lane]
}

# asynchronous resets, each given the clock of its own domain so the path has a start
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock fab_clk 0 [get_ports fab_rst_n]
for {set lane 0} {$lane < 8} {incr lane} {
  set_input_delay -clock up_clk_$lane 0 [get_ports "up_rst_n\[$lane\]"]
}
set reset_inputs [get_ports {core_rst_n fab_rst_n up_rst_n[*]}]
# reset pins are asynchronous and enter through two-stage synchronizers, so they are bounded by the shortest destination period
set_max_delay -ignore_clock_latency 1000 -from $reset_inputs
# reset synchronizers settle hold on the asynchronous reset pins
set_false_path -hold -from $reset_inputs

# scan ports
set_input_delay -clock core_clk 0 [get_ports {scan_in[*]}]
set_output_delay -clock core_clk 0 [get_ports {scan_out[*]}]
# the chains are stitched after placement, and until then scan_in drives nothing and an exception on the scan ports would match no path
set scan_loads [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}] -filter "direction == input"]
if {[llength $scan_loads]} {
  # scan_in and scan_out carry data in shift mode only, which the shift constraints time; here they reach
  # registers of every domain against core_clk, so they keep a one-period bound like any asynchronous pin
  set_max_delay -ignore_clock_latency 1000 -from [get_ports {scan_in[*]}]
  # asynchronous in functional mode, nothing to hold
  set_false_path -hold -from [get_ports {scan_in[*]}]
}
