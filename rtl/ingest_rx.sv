module ingest_rx (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             core_rst_seen_n,

    input  logic [127:0]     s_axis_tdata,
    input  logic [15:0]      s_axis_tkeep,
    input  logic [3:0]       s_axis_tdest,
    input  logic             s_axis_tlast,
    input  logic             s_axis_tvalid,
    output logic             s_axis_tready,
    output logic [8:0]       s_axis_dest_ready,

    input  logic [7:0][4:0]  free_lane,
    input  logic [2:0]       free_cfg,
    input  logic             clearing,

    output logic             wr_valid,
    output logic [3:0]       wr_dest,
    output logic [127:0]     wr_data,
    output logic [4:0]       wr_bytes,

    output logic [7:0]       cnt_dropped_gray,
    output logic [7:0]       cnt_bad_dest_gray,
    output logic [7:0]       cnt_format_gray
);

    localparam int QUEUES = 9;

    // port decode
    logic             take;
    logic [QUEUES-1:0] port_queue;

    assign take = s_axis_tvalid & s_axis_tready;

    always_comb begin
        for (int q = 0; q < 8; q++) begin
            port_queue[q] = take & (s_axis_tdest == 4'(q));
        end
        port_queue[8] = take & (s_axis_tdest == 4'd15);
    end

    // input register
    logic              in_valid;
    logic [QUEUES-1:0] in_queue;
    logic [127:0]      in_data;
    logic [15:0]       in_keep;
    logic [3:0]        in_dest;
    logic              in_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_queue <= '0;
        end else begin
            in_valid <= take;
            in_queue <= port_queue;
        end
    end

    always_ff @(posedge clk) begin
        in_data <= s_axis_tdata;
        in_keep <= s_axis_tkeep;
        in_dest <= s_axis_tdest;
        in_last <= s_axis_tlast;
    end

    // beat checks
    logic       to_lane;
    logic       to_cfg;
    logic       bad_dest;
    logic       keep_none;
    logic       keep_full;
    logic       keep_contiguous;
    logic       opcode_good;
    logic       stray;
    logic [4:0] byte_count;

    assign to_lane     = !in_dest[3];
    assign to_cfg      = in_dest == 4'd15;
    assign bad_dest    = in_valid & !to_lane & !to_cfg;
    assign keep_none   = in_keep == 16'h0000;
    assign keep_full   = in_keep == 16'hffff;
    assign opcode_good = (in_data[7:0] == 8'h01) | (in_data[7:0] == 8'h02);

    // a beat of no bytes without TLAST belongs to no packet
    assign stray = in_valid & !bad_dest & keep_none & !in_last;

    always_comb begin
        keep_contiguous = 1'b1;
        for (int i = 0; i < 15; i++) begin
            keep_contiguous = keep_contiguous & (in_keep[i] | !in_keep[i + 1]);
        end
    end

    // byte count of a contiguous keep
    always_comb begin
        byte_count[4] = in_keep[15];
        byte_count[3] = in_keep[7] & !in_keep[15];
        byte_count[2] = (in_keep[3] & !in_keep[7]) | (in_keep[11] & !in_keep[15]);
        byte_count[1] = 1'b0;
        byte_count[0] = 1'b0;
        for (int j = 0; j < 4; j++) begin
            byte_count[1] = byte_count[1] | (in_keep[4 * j + 1] & !in_keep[4 * j + 3]);
        end
        for (int j = 0; j < 8; j++) begin
            byte_count[0] = byte_count[0] | (in_keep[2 * j] & !in_keep[2 * j + 1]);
        end
    end

    // packet state per destination
    logic [QUEUES-1:0] mid_packet;
    logic [QUEUES-1:0] dropping;
    logic [QUEUES-1:0] packet_beat;
    logic [QUEUES-1:0] mid_packet_next;
    logic [QUEUES-1:0] dropping_next;
    logic              drop_hit;
    logic              clear_seen;

    assign packet_beat = stray ? '0 : in_queue;
    assign drop_hit    = |(packet_beat & dropping);
    assign clear_seen  = !core_rst_seen_n | clearing;

    always_comb begin
        for (int q = 0; q < QUEUES; q++) begin
            mid_packet_next[q] = packet_beat[q] ? !in_last : mid_packet[q];
            dropping_next[q]   = (dropping[q] & !(packet_beat[q] & in_last)) | (clear_seen & mid_packet_next[q]);
        end
    end

    // the bits survive a core reset, so only the own reset clears them
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mid_packet <= '0;
            dropping   <= '1;
        end else begin
            mid_packet <= mid_packet_next;
            dropping   <= dropping_next;
        end
    end

    // beat outcome
    logic kept;
    logic queue_write;
    logic format_error;

    assign kept         = |packet_beat & !drop_hit;
    assign queue_write  = kept & ((to_lane & keep_contiguous & !keep_none) | (to_cfg & keep_full & opcode_good));
    // a broken keep is counted even in a beat that the drop rule takes
    assign format_error = stray | (|packet_beat & !keep_contiguous) | (kept & to_cfg & !keep_none & !(keep_full & opcode_good));

    // queue write register
    logic [QUEUES-1:0] wr_queue;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wr_valid <= 1'b0;
            wr_queue <= '0;
            wr_dest  <= 4'd0;
            wr_bytes <= 5'd0;
        end else begin
            wr_valid <= queue_write;
            wr_queue <= queue_write ? in_queue : '0;
            wr_dest  <= in_dest;
            wr_bytes <= byte_count;
        end
    end

    always_ff @(posedge clk) begin
        wr_data <= in_data;
    end

    // event counters
    logic [7:0] dropped_count;
    logic [7:0] bad_dest_count;
    logic [7:0] format_count;

    ingest_gray_pointer #(.WIDTH(8)) u_cnt_dropped (
        .clk    (clk),
        .rst_n  (rst_n),
        .advance(drop_hit),
        .binary (dropped_count),
        .gray   (cnt_dropped_gray)
    );

    ingest_gray_pointer #(.WIDTH(8)) u_cnt_bad_dest (
        .clk    (clk),
        .rst_n  (rst_n),
        .advance(bad_dest),
        .binary (bad_dest_count),
        .gray   (cnt_bad_dest_gray)
    );

    ingest_gray_pointer #(.WIDTH(8)) u_cnt_format (
        .clk    (clk),
        .rst_n  (rst_n),
        .advance(format_error),
        .binary (format_count),
        .gray   (cnt_format_gray)
    );

    // the queues are cleared only after the core side has left reset, so the port stays shut
    // from a reset until the clear that follows it has ended
    logic awaiting_clear;

    always_ff @(posedge clk) begin
        if (!rst_n || !core_rst_seen_n) begin
            awaiting_clear <= 1'b1;
        end else if (clearing) begin
            awaiting_clear <= 1'b0;
        end
    end

    // room per queue
    // the free counts include every write up to the previous cycle, so the beats in the two
    // registers are taken off here and the beat at the port is added from the pins
    logic [QUEUES-1:0] room_for_1;
    logic [QUEUES-1:0] room_for_2;
    logic [QUEUES-1:0] room_for_4;
    logic [QUEUES-1:0] room_for_5;
    logic              open_ok;
    logic              any_full;

    always_comb begin
        logic [4:0] free;
        logic [4:0] pending;
        for (int q = 0; q < QUEUES; q++) begin
            free        = (q < 8) ? free_lane[q % 8] : {2'b00, free_cfg};
            pending     = 5'(wr_queue[q]) + 5'(in_queue[q]);
            room_for_1[q] = free >= pending + 5'd1;
            room_for_2[q] = free >= pending + 5'd2;
            room_for_4[q] = free >= pending + 5'd4;
            room_for_5[q] = free >= pending + 5'd5;
        end
    end

    assign open_ok  = core_rst_seen_n & !clearing & !awaiting_clear;
    assign any_full = |(~room_for_1 | (~room_for_2 & port_queue));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s_axis_tready     <= 1'b0;
            s_axis_dest_ready <= '0;
        end else begin
            s_axis_tready     <= open_ok & !any_full;
            s_axis_dest_ready <= {QUEUES{open_ok}} & (room_for_5 | (room_for_4 & ~port_queue));
        end
    end

endmodule
