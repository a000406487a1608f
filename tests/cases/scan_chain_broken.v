// chain 1 is cut at its second flop, whose scan input is tied to its own data input
module scan_chain_broken (core_clk, scan_clk, scan_en, test_mode, data_in, scan_in, scan_out);
 input core_clk;
 input scan_clk;
 input scan_en;
 input test_mode;
 input data_in;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire func_select;
 wire clock_root;
 wire clock_leaf;
 wire stage_0_0;
 wire stage_0_1;
 wire stage_0_1_buffered;
 wire stage_0_2;
 wire stage_0_3;
 wire stage_1_0;
 wire stage_1_1;
 wire stage_1_2;

 INVx2_ASAP7_75t_L u_select_inv (.A(test_mode), .Y(func_select));
 AO22x2_ASAP7_75t_L u_clock_mux (.A1(core_clk), .A2(func_select), .B1(scan_clk), .B2(test_mode), .Y(clock_root));
 BUFx4_ASAP7_75t_L u_clock_buffer (.A(clock_root), .Y(clock_leaf));

 SDFHx1_ASAP7_75t_L \chain_0[0]$_DFF_P_  (.CLK(clock_leaf), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(stage_0_0));
 SDFHx1_ASAP7_75t_L \chain_0[1]$_DFF_P_  (.CLK(clock_leaf), .D(data_in), .SE(scan_en), .SI(stage_0_0), .QN(stage_0_1));
 BUFx2_ASAP7_75t_R u_hold_buffer (.A(stage_0_1), .Y(stage_0_1_buffered));
 SDFHx1_ASAP7_75t_L \chain_0[2]$_DFF_P_  (.CLK(clock_root), .D(data_in), .SE(scan_en), .SI(stage_0_1_buffered), .QN(stage_0_2));
 SDFHx2_ASAP7_75t_SL \chain_0[3]$_DFF_P_  (.CLK(clock_leaf), .D(data_in), .SE(scan_en), .SI(stage_0_2), .QN(stage_0_3));
 assign scan_out[0] = stage_0_3;

 SDFHx1_ASAP7_75t_L \chain_1[0]$_DFF_P_  (.CLK(clock_leaf), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(stage_1_0));
 SDFHx1_ASAP7_75t_L \chain_1[1]$_DFF_P_  (.CLK(clock_leaf), .D(data_in), .SE(scan_en), .SI(data_in), .QN(stage_1_1));
 SDFHx1_ASAP7_75t_L \chain_1[2]$_DFF_P_  (.CLK(clock_leaf), .D(data_in), .SE(scan_en), .SI(stage_1_1), .QN(stage_1_2));
 assign scan_out[1] = stage_1_2;
 TAPCELL_ASAP7_75t_L TAP_0 ();
endmodule
