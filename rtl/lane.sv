module lane #(
    parameter int LUT_DEPTH = 16
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [2:0]   lane_id,

    input  logic         bus_valid,
    input  logic [2:0]   bus_lane,
    input  logic [127:0] bus_data,
    input  logic [4:0]   bus_bytes,
    output logic         beat_free,

    input  logic         set_enable,
    input  logic [6:0]   set_line_length,
    input  logic [15:0]  set_line_period,
    input  logic [7:0]   set_data_type,
    input  logic [15:0]  set_frame_lines,
    output logic         act_enable,
    output logic [6:0]   act_line_length,
    output logic [15:0]  act_line_period,
    output logic [7:0]   act_data_type,
    output logic [15:0]  act_frame_lines,
    output logic [15:0]  frame_count,
    output logic         replay_active,

    output logic         ev_underrun,
    output logic         ev_packet_sent,
    output logic         ev_retx_request,
    output logic         ev_retx_miss,

    input  logic         req_valid,
    input  logic [7:0]   req_seq,
    output logic         req_ready,

    input  logic         read_waiting,
    input  logic         rd_resp_valid,
    input  logic [5:0]   rd_resp_addr,
    input  logic [31:0]  rd_resp_data,
    output logic         rd_resp_ready,

    output logic [15:0]  tx_data,
    output logic         tx_valid,
    output logic         tx_fclk
);

    logic lane_clk;
    logic parity_clk;
    logic output_clk;
    logic test_enable;
    logic lane_enable;
    logic beat_arriving;

    logic        word_valid;
    logic [15:0] word;
    logic        word_take;

    logic        miss_valid;
    logic [7:0]  miss_seq;
    logic        miss_ready;

    logic        pkt_valid;
    logic [15:0] pkt_word;
    logic        pkt_sop;
    logic        pkt_eop;
    logic        pkt_ready;
    logic        packetizer_busy;

    logic        rpl_valid;
    logic [15:0] rpl_word;
    logic        rpl_eop;
    logic        rpl_ready;
    logic        replay_pending;
    logic        request_pending;
    logic        packet_boundary;
    logic        replay_busy;

    logic        commit_valid;
    logic [15:0] commit_word;
    logic        commit_sop;
    logic        commit_eop;
    logic        output_busy;

    logic        rs_in_valid;
    logic [15:0] rs_in_word;
    logic        rs_in_last;
    logic        rs_in_ready;
    logic        rs_out_valid;
    logic [15:0] rs_out_word;
    logic        parity_enable;
    logic        encoder_busy;
    logic        output_clock_on;

    // lane clock gates
    // the lane gate runs during reset and while any unit holds work; the output gate never stops,
    // so the forwarded clock runs in reset and while the lane is idle
    assign test_enable = scan_en || test_mode;
    assign beat_arriving = bus_valid && (bus_lane == lane_id);
    assign lane_enable = !rst_n || set_enable || act_enable || beat_arriving || word_valid || beat_free
                         || packetizer_busy || ev_underrun || replay_busy || output_busy || encoder_busy;

    clock_gate u_cg (
        .clk        (clk),
        .enable     (lane_enable),
        .test_enable(test_enable),
        .gclk       (lane_clk)
    );

    clock_gate u_cg_parity (
        .clk        (clk),
        .enable     (parity_enable),
        .test_enable(test_enable),
        .gclk       (parity_clk)
    );

    clock_gate u_cg_output (
        .clk        (clk),
        .enable     (output_clock_on || !rst_n),
        .test_enable(test_enable),
        .gclk       (output_clk)
    );

    // always on, but held in a register: OpenSTA passes no edge through a gate whose enable is a constant
    always_ff @(posedge output_clk) begin
        if (!rst_n) begin
            output_clock_on <= 1'b1;
        end else begin
            output_clock_on <= output_clock_on || test_mode;
        end
    end

    lane_gearbox u_gearbox (
        .clk       (lane_clk),
        .rst_n     (rst_n),
        .lane_id   (lane_id),
        .bus_valid (bus_valid),
        .bus_lane  (bus_lane),
        .bus_data  (bus_data),
        .bus_bytes (bus_bytes),
        .word_valid(word_valid),
        .word      (word),
        .word_take (word_take),
        .beat_free (beat_free)
    );

    lane_packetizer u_packetizer (
        .clk            (lane_clk),
        .rst_n          (rst_n),
        .set_enable     (set_enable),
        .set_line_length(set_line_length),
        .set_line_period(set_line_period),
        .set_data_type  (set_data_type),
        .set_frame_lines(set_frame_lines),
        .act_enable     (act_enable),
        .act_line_length(act_line_length),
        .act_line_period(act_line_period),
        .act_data_type  (act_data_type),
        .act_frame_lines(act_frame_lines),
        .frame_count    (frame_count),
        .word_valid     (word_valid),
        .word           (word),
        .word_take      (word_take),
        .read_waiting   (read_waiting),
        .rd_resp_valid  (rd_resp_valid),
        .rd_resp_addr   (rd_resp_addr),
        .rd_resp_data   (rd_resp_data),
        .rd_resp_ready  (rd_resp_ready),
        .miss_valid     (miss_valid),
        .miss_seq       (miss_seq),
        .miss_ready     (miss_ready),
        .pkt_valid      (pkt_valid),
        .pkt_word       (pkt_word),
        .pkt_sop        (pkt_sop),
        .pkt_eop        (pkt_eop),
        .pkt_ready      (pkt_ready),
        .ev_underrun    (ev_underrun),
        .busy           (packetizer_busy)
    );

    lane_replay #(
        .LUT_DEPTH(LUT_DEPTH)
    ) u_replay (
        .clk            (lane_clk),
        .rst_n          (rst_n),
        .commit_valid   (commit_valid),
        .commit_word    (commit_word),
        .commit_sop     (commit_sop),
        .commit_eop     (commit_eop),
        .packet_boundary(packet_boundary),
        .req_valid      (req_valid),
        .req_seq        (req_seq),
        .req_ready      (req_ready),
        .replay_pending (replay_pending),
        .request_pending(request_pending),
        .rpl_valid      (rpl_valid),
        .rpl_word       (rpl_word),
        .rpl_eop        (rpl_eop),
        .rpl_ready      (rpl_ready),
        .miss_valid     (miss_valid),
        .miss_seq       (miss_seq),
        .miss_ready     (miss_ready),
        .ev_retx_request(ev_retx_request),
        .ev_retx_miss   (ev_retx_miss),
        .replay_active  (replay_active),
        .busy           (replay_busy)
    );

    rs_encoder u_rs (
        .clk          (lane_clk),
        .parity_clk   (parity_clk),
        .rst_n        (rst_n),
        .in_valid     (rs_in_valid),
        .in_word      (rs_in_word),
        .in_last      (rs_in_last),
        .in_ready     (rs_in_ready),
        .out_valid    (rs_out_valid),
        .out_word     (rs_out_word),
        .parity_enable(parity_enable),
        .busy         (encoder_busy)
    );

    lane_output u_output (
        .clk            (lane_clk),
        .out_clk        (output_clk),
        .rst_n          (rst_n),
        .pkt_valid      (pkt_valid),
        .pkt_word       (pkt_word),
        .pkt_sop        (pkt_sop),
        .pkt_eop        (pkt_eop),
        .pkt_ready      (pkt_ready),
        .rpl_valid      (rpl_valid),
        .rpl_word       (rpl_word),
        .rpl_eop        (rpl_eop),
        .rpl_ready      (rpl_ready),
        .replay_pending (replay_pending),
        .request_pending(request_pending),
        .packet_boundary(packet_boundary),
        .commit_valid   (commit_valid),
        .commit_word    (commit_word),
        .commit_sop     (commit_sop),
        .commit_eop     (commit_eop),
        .ev_packet_sent (ev_packet_sent),
        .rs_in_valid    (rs_in_valid),
        .rs_in_word     (rs_in_word),
        .rs_in_last     (rs_in_last),
        .rs_in_ready    (rs_in_ready),
        .rs_out_valid   (rs_out_valid),
        .rs_out_word    (rs_out_word),
        .tx_data        (tx_data),
        .tx_valid       (tx_valid),
        .tx_fclk        (tx_fclk),
        .busy           (output_busy)
    );

endmodule
