module up_receiver (
    input  logic        up_clk,
    input  logic        up_rst_n,
    input  logic [3:0]  up_data,
    input  logic        up_valid,

    input  logic        clk,
    input  logic        rst_n,
    input  logic        up_rst_seen_n,
    input  logic        test_mode,
    input  logic        scan_en,
    output logic        msg_valid,
    output logic [1:0]  msg_type,
    output logic [7:0]  msg_arg,
    output logic [31:0] msg_data,
    input  logic        msg_ready,
    output logic        ev_crc_error,
    output logic        ev_frame_error,
    output logic        up_alive
);

    function automatic logic [15:0] crc_nibble(input logic [15:0] state, input logic [3:0] nibble);
        logic [15:0] value;
        value = state;
        for (int bit_index = 3; bit_index >= 0; bit_index--) begin
            if (value[15] ^ nibble[bit_index]) begin
                value = {value[14:0], 1'b0} ^ 16'h1021;
            end else begin
                value = {value[14:0], 1'b0};
            end
        end
        crc_nibble = value;
    endfunction

    function automatic logic [2:0] binary_to_gray(input logic [2:0] value);
        binary_to_gray = value ^ (value >> 1);
    endfunction

    // up_clk side

    logic                  clearing;
    logic                  clear_req;
    logic                  clear_ack;
    logic [3:0]            nibble_count;
    logic                  reserved_set;
    logic                  crc_mismatch;
    logic [3:0]            crc_nibble_expected;
    logic [15:0]           crc;
    logic                  take_nibble;
    logic                  last_nibble;
    logic [3:0]            frame_type;
    logic                  crc_good;
    logic                  type_good;
    logic                  write_entry;
    logic                  crc_error;
    logic                  frame_error;
    logic                  crc_toggle;
    logic                  frame_toggle;
    logic                  alive_toggle;
    logic [2:0]            write_ptr;
    logic [2:0]            write_gray;
    logic [1:0]            entry_type [4];
    logic [39:0]           entry_body [4];

    crossing_clear_write u_clear_write (
        .clk      (up_clk),
        .rst_n    (up_rst_n),
        .req_async(clear_req),
        .ack      (clear_ack),
        .clearing (clearing)
    );

    // deframer and checks
    assign take_nibble = up_valid && !clearing;
    assign last_nibble = take_nibble && (nibble_count == 4'd15);
    assign crc_good    = !crc_mismatch && (up_data == crc[3:0]);
    assign type_good   = !reserved_set && (frame_type >= 4'd1) && (frame_type <= 4'd4);
    assign write_entry = last_nibble && crc_good && type_good;
    assign crc_error   = last_nibble && !crc_good;
    assign frame_error = (last_nibble && crc_good && !type_good) || (!clearing && !up_valid && (nibble_count != 4'd0));

    always_ff @(posedge up_clk) begin
        if (clearing) begin
            nibble_count <= 4'd0;
        end else if (take_nibble) begin
            nibble_count <= nibble_count + 4'd1;
        end else begin
            nibble_count <= 4'd0;
        end
    end

    always_ff @(posedge up_clk) begin
        if (take_nibble && (nibble_count == 4'd0)) begin
            frame_type <= up_data;
        end
        if (take_nibble && (nibble_count == 4'd1)) begin
            reserved_set <= (up_data != 4'd0);
        end
    end

    // the received CRC is compared a nibble at a time, the last one as it arrives
    always_comb begin
        case (nibble_count[1:0])
            2'd0: crc_nibble_expected = crc[15:12];
            2'd1: crc_nibble_expected = crc[11:8];
            2'd2: crc_nibble_expected = crc[7:4];
            default: crc_nibble_expected = crc[3:0];
        endcase
    end

    always_ff @(posedge up_clk) begin
        if (take_nibble && (nibble_count == 4'd12)) begin
            crc_mismatch <= (up_data != crc_nibble_expected);
        end else if (take_nibble && (nibble_count > 4'd12)) begin
            crc_mismatch <= crc_mismatch || (up_data != crc_nibble_expected);
        end
    end

    always_ff @(posedge up_clk) begin
        if (take_nibble && (nibble_count == 4'd0)) begin
            crc <= crc_nibble(16'hFFFF, up_data);
        end else if (take_nibble && (nibble_count < 4'd12)) begin
            crc <= crc_nibble(crc, up_data);
        end
    end

    // error toggles and clock-alive toggle
    always_ff @(posedge up_clk) begin
        if (!up_rst_n) begin
            crc_toggle   <= 1'b0;
            frame_toggle <= 1'b0;
            alive_toggle <= 1'b0;
        end else begin
            crc_toggle   <= crc_toggle ^ crc_error;
            frame_toggle <= frame_toggle ^ frame_error;
            alive_toggle <= !alive_toggle;
        end
    end

    // queue write side, argument and data nibbles go straight into the slot being filled
    always_ff @(posedge up_clk) begin
        if (clearing) begin
            write_ptr  <= 3'd0;
            write_gray <= 3'd0;
        end else if (write_entry) begin
            write_ptr  <= write_ptr + 3'd1;
            write_gray <= binary_to_gray(write_ptr + 3'd1);
        end
    end

    always_ff @(posedge up_clk) begin
        for (int slot = 0; slot < 4; slot++) begin
            for (int group = 0; group < 10; group++) begin
                if (take_nibble && (write_ptr[1:0] == slot[1:0]) && (nibble_count == 4'(group + 2))) begin
                    entry_body[slot][39-4*group-:4] <= up_data;
                end
            end
            if (write_entry && (write_ptr[1:0] == slot[1:0])) begin
                entry_type[slot] <= frame_type[1:0] - 2'd1;
            end
        end
    end

    // core_clk side

    logic       gclk;
    logic       clock_enable;
    logic       open;
    logic [2:0] write_gray_sync;
    logic       alive_sync;
    logic       crc_sync;
    logic       frame_sync;
    logic       alive_seen;
    logic       crc_seen;
    logic       frame_seen;
    logic [6:0] idle_count;
    logic [2:0] read_ptr;
    logic [2:0] read_gray;
    logic       queue_nonempty;
    logic       load_output;

    clock_gate u_cg (
        .clk        (clk),
        .enable     (clock_enable || !rst_n),
        .test_enable(scan_en),
        .gclk       (gclk)
    );

    // always on, but held in a register so that the gate's enable is not a constant
    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            clock_enable <= 1'b1;
        end else begin
            clock_enable <= clock_enable || test_mode;
        end
    end

    bit_sync #(
        .WIDTH(3)
    ) u_sync_write_gray (
        .clk(gclk),
        .d  (write_gray),
        .q  (write_gray_sync)
    );

    bit_sync #(
        .WIDTH(3)
    ) u_sync_flags (
        .clk(gclk),
        .d  ({alive_toggle, crc_toggle, frame_toggle}),
        .q  ({alive_sync, crc_sync, frame_sync})
    );

    crossing_clear_read u_clear_read (
        .clk        (gclk),
        .rst_n      (rst_n),
        .other_rst_n(up_rst_seen_n),
        .other_alive(up_alive),
        .ack_async  (clear_ack),
        .req        (clear_req),
        .open       (open)
    );

    // clock-alive detector, taken as alive from reset so that the clear handshake starts at once
    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            alive_seen <= 1'b0;
            idle_count <= 7'd0;
            up_alive   <= 1'b1;
        end else begin
            alive_seen <= alive_sync;
            if ((alive_sync != alive_seen) || !up_rst_seen_n) begin
                idle_count <= 7'd0;
                up_alive   <= 1'b1;
            end else if (idle_count == 7'd127) begin
                up_alive <= 1'b0;
            end else begin
                idle_count <= idle_count + 7'd1;
            end
        end
    end

    // error pulses
    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            crc_seen       <= 1'b0;
            frame_seen     <= 1'b0;
            ev_crc_error   <= 1'b0;
            ev_frame_error <= 1'b0;
        end else begin
            crc_seen       <= crc_sync;
            frame_seen     <= frame_sync;
            ev_crc_error   <= open && (crc_sync != crc_seen);
            ev_frame_error <= open && (frame_sync != frame_seen);
        end
    end

    // queue read side and output register
    assign queue_nonempty = open && (write_gray_sync != read_gray);
    assign load_output    = queue_nonempty && (!msg_valid || msg_ready);

    always_ff @(posedge gclk) begin
        if (!rst_n || !open) begin
            read_ptr  <= 3'd0;
            read_gray <= 3'd0;
        end else if (load_output) begin
            read_ptr  <= read_ptr + 3'd1;
            read_gray <= binary_to_gray(read_ptr + 3'd1);
        end
    end

    always_ff @(posedge gclk) begin
        if (!rst_n || !open) begin
            msg_valid <= 1'b0;
        end else if (load_output) begin
            msg_valid <= 1'b1;
        end else if (msg_ready) begin
            msg_valid <= 1'b0;
        end
    end

    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            msg_type <= 2'd0;
        end else if (load_output) begin
            msg_type <= entry_type[read_ptr[1:0]];
        end
    end

    always_ff @(posedge gclk) begin
        if (load_output) begin
            msg_arg  <= entry_body[read_ptr[1:0]][39:32];
            msg_data <= entry_body[read_ptr[1:0]][31:0];
        end
    end

endmodule
