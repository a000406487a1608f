module lane_output (
    input  logic        clk,
    input  logic        out_clk,
    input  logic        rst_n,

    input  logic        pkt_valid,
    input  logic [15:0] pkt_word,
    input  logic        pkt_sop,
    input  logic        pkt_eop,
    output logic        pkt_ready,

    input  logic        rpl_valid,
    input  logic [15:0] rpl_word,
    input  logic        rpl_eop,
    output logic        rpl_ready,

    input  logic        replay_pending,
    input  logic        request_pending,
    output logic        packet_boundary,

    output logic        commit_valid,
    output logic [15:0] commit_word,
    output logic        commit_sop,
    output logic        commit_eop,
    output logic        ev_packet_sent,

    output logic        rs_in_valid,
    output logic [15:0] rs_in_word,
    output logic        rs_in_last,
    input  logic        rs_in_ready,
    input  logic        rs_out_valid,
    input  logic [15:0] rs_out_word,

    output logic [15:0] tx_data,
    output logic        tx_valid,
    output logic        tx_fclk,
    output logic        busy
);

    logic in_packet;
    logic from_replay;
    logic advance;
    logic take_new;
    logic take_replay;
    logic take;
    logic [3:0] parity_left;
    logic header_ready;
    logic fclk_inverted;
    logic fclk_buffered;

    // parity count, as in the encoder
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            parity_left <= 4'd0;
        end else if (rs_in_valid && rs_in_ready && rs_in_last) begin
            parity_left <= 4'd8;
        end else if (parity_left != 4'd0) begin
            parity_left <= parity_left - 4'd1;
        end
    end

    // source selection
    // a header is taken only when the encoder takes it in the next cycle, so that a request arriving
    // during parity still wins the mux
    // a header of either stream waits while a request is pending, and a new header also while a replay runs
    assign advance = !rs_in_valid || rs_in_ready;
    assign header_ready = advance && !(rs_in_valid && rs_in_last) && (parity_left <= 4'd1);
    assign pkt_ready = in_packet ? (advance && !from_replay) : (header_ready && !replay_pending);
    assign rpl_ready = in_packet ? (advance && from_replay) : (header_ready && !request_pending);
    assign take_new = pkt_valid && pkt_ready;
    assign take_replay = rpl_valid && rpl_ready;
    assign take = take_new || take_replay;
    assign packet_boundary = !in_packet;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_packet <= 1'b0;
            from_replay <= 1'b0;
        end else if (take) begin
            in_packet <= take_replay ? !rpl_eop : !pkt_eop;
            from_replay <= take_replay;
        end
    end

    // mux register, the commit point
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rs_in_valid <= 1'b0;
            commit_valid <= 1'b0;
        end else begin
            rs_in_valid <= take || (rs_in_valid && !rs_in_ready);
            commit_valid <= take_new;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            rs_in_word <= take_replay ? rpl_word : pkt_word;
            rs_in_last <= take_replay ? rpl_eop : pkt_eop;
            commit_sop <= pkt_sop;
        end
    end

    assign commit_word = rs_in_word;
    assign commit_eop = rs_in_last;
    assign ev_packet_sent = commit_valid && commit_sop;

    // output registers on the free-running clock
    always_ff @(posedge out_clk) begin
        if (!rst_n) begin
            tx_valid <= 1'b0;
            tx_data <= 16'h0000;
        end else begin
            tx_valid <= rs_out_valid;
            tx_data <= rs_out_word & {16{rs_out_valid}};
        end
    end

    // forwarded clock from the output registers' clock net, sized by hand in layout
    INVx2_ASAP7_75t_L u_fclk_inv (
        .A(out_clk),
        .Y(fclk_inverted)
    );

    BUFx2_ASAP7_75t_L u_fclk_buf0 (
        .A(fclk_inverted),
        .Y(fclk_buffered)
    );

    BUFx2_ASAP7_75t_L u_fclk_buf1 (
        .A(fclk_buffered),
        .Y(tx_fclk)
    );

    assign busy = in_packet || rs_in_valid || commit_valid;

endmodule
