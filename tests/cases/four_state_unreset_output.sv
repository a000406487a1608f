// stand-in for lanark_atx with the same ports, whose lane 3 valid register has no reset
module lanark_atx (
    input  logic         core_clk,
    input  logic         fab_clk,
    input  logic [7:0]   up_clk,
    input  logic         scan_clk,
    input  logic         core_rst_n,
    input  logic         fab_rst_n,
    input  logic [7:0]   up_rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [17:0]  scan_in,
    output logic [17:0]  scan_out,
    input  logic [127:0] s_axis_tdata,
    input  logic [15:0]  s_axis_tkeep,
    input  logic [3:0]   s_axis_tdest,
    input  logic         s_axis_tlast,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,
    output logic [8:0]   s_axis_dest_ready,
    output logic [31:0]  m_axis_tdata,
    output logic         m_axis_tlast,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,
    output logic [127:0] tx_data,
    output logic [7:0]   tx_valid,
    output logic [7:0]   tx_fclk,
    input  logic [31:0]  up_data,
    input  logic [7:0]   up_valid
);

    logic read_seen;
    logic lane_3_valid;

    assign scan_out = '0;
    assign tx_data = '0;
    assign tx_fclk = {8{!core_clk}};
    assign tx_valid = {4'd0, lane_3_valid, 3'd0};
    assign s_axis_dest_ready = {9{s_axis_tready}};
    assign m_axis_tdata = 32'd1;
    assign m_axis_tlast = m_axis_tvalid;

    always_ff @(posedge fab_clk) begin
        if (!fab_rst_n) begin
            s_axis_tready <= 1'b0;
            read_seen <= 1'b0;
            m_axis_tvalid <= 1'b0;
        end else begin
            s_axis_tready <= 1'b1;
            read_seen <= s_axis_tvalid && s_axis_tready && s_axis_tdata[7:0] == 8'h02;
            m_axis_tvalid <= read_seen;
        end
    end

    always_ff @(posedge core_clk) begin
        lane_3_valid <= lane_3_valid;
    end

endmodule
