module lane_replay #(
    parameter int LUT_DEPTH = 16
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        commit_valid,
    input  logic [15:0] commit_word,
    input  logic        commit_sop,
    input  logic        commit_eop,
    input  logic        packet_boundary,

    input  logic        req_valid,
    input  logic [7:0]  req_seq,
    output logic        req_ready,

    output logic        replay_pending,
    output logic        request_pending,
    output logic        rpl_valid,
    output logic [15:0] rpl_word,
    output logic        rpl_eop,
    input  logic        rpl_ready,

    output logic        miss_valid,
    output logic [7:0]  miss_seq,
    input  logic        miss_ready,

    output logic        ev_retx_request,
    output logic        ev_retx_miss,
    output logic        replay_active,
    output logic        busy
);

    localparam int INDEX_WIDTH = $clog2(LUT_DEPTH);

    typedef logic [INDEX_WIDTH-1:0] index_t;

    function automatic index_t next_index(input index_t index);
        if (index == index_t'(LUT_DEPTH - 1)) begin
            return '0;
        end
        return index + index_t'(1);
    endfunction

    // window write side
    logic [9:0]  write_pointer;
    logic [15:0] packer [3];
    logic        row_write;

    // lookup table
    logic [LUT_DEPTH-1:0] entry_valid;
    logic [7:0]           entry_seq [LUT_DEPTH];
    logic [9:0]           entry_start [LUT_DEPTH];
    logic [6:0]           entry_length [LUT_DEPTH];
    logic [LUT_DEPTH-1:0] entry_overwritten;
    logic [LUT_DEPTH-1:0] entry_hit;
    index_t               allocate_index;
    index_t               newest_index;
    logic [6:0]           packet_words;

    // request match and miss queue
    logic       take;
    logic       answer_waiting;
    logic [7:0] miss_slot [2];
    logic       miss_head;
    logic       miss_tail;
    logic [1:0] miss_count;
    logic       miss_full;
    logic       found;
    logic [9:0] found_start;
    index_t     found_index;

    // reader
    logic       epoch;
    logic       replay_start;
    logic [7:0] fetch_row;
    logic [8:0] fetch_left;
    logic [8:0] fetch_rows_after_first;
    logic [9:0] last_word_address;
    logic       issue;
    logic       space;
    logic [2:0] outstanding;
    logic       response_valid;
    logic       response_epoch;
    logic [3:0] response_bypass;
    logic [3:0] bypass_mask;
    logic       push;
    logic       ram_enable;
    logic [7:0] ram_address;
    logic [63:0] ram_data;
    logic [63:0] merged_row;

    // response fifo
    logic [63:0] fifo_row [4];
    logic [1:0]  fifo_head;
    logic [1:0]  fifo_tail;
    logic [2:0]  fifo_count;
    logic        pop;

    // replay stream
    logic [1:0] word_offset;
    index_t     replay_index;
    logic [6:0] replay_left;
    logic [6:0] length_select;
    index_t     length_index;
    logic       rpl_take;
    logic       final_word;

    // row packer and write pointer
    assign row_write = commit_valid && (write_pointer[1:0] == 2'd3);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 10'd0;
        end else if (commit_valid) begin
            write_pointer <= write_pointer + 10'd1;
        end
    end

    always_ff @(posedge clk) begin
        for (int word_index = 0; word_index < 3; word_index++) begin
            if (commit_valid && (write_pointer[1:0] == 2'(word_index))) begin
                packer[word_index] <= commit_word;
            end
        end
    end

    // table entries, allocated in ring order as a header is committed
    // an entry dies in the cycle its first word is overwritten
    always_comb begin
        for (int entry = 0; entry < LUT_DEPTH; entry++) begin
            entry_overwritten[entry] = commit_valid && (entry_start[entry] == write_pointer);
        end
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < LUT_DEPTH; entry++) begin
            if (!rst_n) begin
                entry_valid[entry] <= 1'b0;
            end else if (commit_valid && commit_sop && (allocate_index == index_t'(entry))) begin
                entry_valid[entry] <= 1'b1;
            end else if (entry_overwritten[entry]) begin
                entry_valid[entry] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < LUT_DEPTH; entry++) begin
            if (commit_valid && commit_sop && (allocate_index == index_t'(entry))) begin
                entry_seq[entry] <= commit_word[7:0];
                entry_start[entry] <= write_pointer;
            end
            if (commit_valid && commit_eop && (newest_index == index_t'(entry))) begin
                entry_length[entry] <= packet_words + 7'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            allocate_index <= '0;
            newest_index <= '0;
            packet_words <= 7'd0;
        end else if (commit_valid) begin
            if (commit_sop) begin
                allocate_index <= next_index(allocate_index);
                newest_index <= allocate_index;
                packet_words <= 7'd1;
            end else begin
                packet_words <= packet_words + 7'd1;
            end
        end
    end

    // request match, one comparator per entry and an and-or select (one-cycle path)
    // an entry overwritten in the same cycle does not match
    // a request waits while the miss queue is full and then lets new packets pass, because the
    // packetizer can only drain the queue behind a packet it has already prepared
    // a request also waits until the answer to the one before has started to leave the mux, so
    // that requests of one lane are served in order
    assign miss_full = (miss_count == 2'd2);
    assign req_ready = packet_boundary && !miss_full && !answer_waiting;
    assign take = req_valid && req_ready;
    assign request_pending = req_valid && !miss_full && !answer_waiting;
    assign replay_pending = request_pending || replay_active;

    always_comb begin
        for (int entry = 0; entry < LUT_DEPTH; entry++) begin
            entry_hit[entry] = entry_valid[entry] && !entry_overwritten[entry] && (entry_seq[entry] == req_seq);
        end
    end

    always_comb begin
        found_start = 10'd0;
        found_index = '0;
        for (int entry = 0; entry < LUT_DEPTH; entry++) begin
            found_start = found_start | (entry_start[entry] & {10{entry_hit[entry]}});
            found_index = found_index | (index_t'(entry) & {INDEX_WIDTH{entry_hit[entry]}});
        end
    end

    assign found = |entry_hit;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            replay_active <= 1'b0;
            replay_start <= 1'b0;
            epoch <= 1'b0;
            ev_retx_request <= 1'b0;
            ev_retx_miss <= 1'b0;
        end else begin
            ev_retx_request <= take;
            ev_retx_miss <= take && !found;
            replay_start <= take && found;
            if (take) begin
                replay_active <= found;
                epoch <= !epoch;
            end else if (rpl_take && final_word) begin
                replay_active <= 1'b0;
            end
        end
    end

    // answer of the last request not yet started: a replay until its first word is taken, a miss
    // until its control packet has been built
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            answer_waiting <= 1'b0;
        end else if (take) begin
            answer_waiting <= 1'b1;
        end else if (rpl_take || (miss_ready && miss_valid)) begin
            answer_waiting <= 1'b0;
        end
    end

    // misses wait here for their control packets
    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 2; slot++) begin
            if (take && !found && (miss_tail == 1'(slot))) begin
                miss_slot[slot] <= req_seq;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            miss_head <= 1'b0;
            miss_tail <= 1'b0;
            miss_count <= 2'd0;
        end else begin
            if (take && !found) begin
                miss_tail <= !miss_tail;
            end
            if (miss_ready && miss_valid) begin
                miss_head <= !miss_head;
            end
            miss_count <= miss_count + {1'b0, take && !found} - {1'b0, miss_ready && miss_valid};
        end
    end

    assign miss_valid = (miss_count != 2'd0);
    assign miss_seq = miss_slot[miss_head];

    // reader, reads issued ahead into the response fifo
    // the first read issues the cycle after the pointer moves, and reads of an earlier epoch are dropped on return
    assign last_word_address = write_pointer - 10'd1;

    // a start in the row being filled, at or after the write position, reads the whole window
    // and that row again last for its new words
    always_comb begin
        if ((fetch_row == write_pointer[9:2]) && (word_offset >= write_pointer[1:0])) begin
            fetch_rows_after_first = (write_pointer[1:0] != 2'd0) ? 9'd256 : 9'd255;
        end else begin
            fetch_rows_after_first = {1'b0, last_word_address[9:2] - fetch_row};
        end
    end

    assign space = ({1'b0, fifo_count} + {1'b0, outstanding}) < 4'd4;
    assign issue = replay_start || ((fetch_left != 9'd0) && space);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch_left <= 9'd0;
        end else if (take) begin
            fetch_left <= 9'd0;
        end else if (replay_start) begin
            fetch_left <= fetch_rows_after_first;
        end else if (issue) begin
            fetch_left <= fetch_left - 9'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch_row <= 8'd0;
        end else if (take) begin
            fetch_row <= found_start[9:2];
        end else if (issue) begin
            fetch_row <= fetch_row + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            outstanding <= 3'd0;
            response_valid <= 1'b0;
        end else begin
            outstanding <= outstanding + {2'd0, issue} - {2'd0, response_valid};
            response_valid <= issue;
        end
    end

    // per-word bypass from the packer below the write offset
    always_comb begin
        case (write_pointer[1:0])
            2'd1: bypass_mask = 4'b0001;
            2'd2: bypass_mask = 4'b0011;
            2'd3: bypass_mask = 4'b0111;
            default: bypass_mask = 4'b0000;
        endcase
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            response_epoch <= epoch;
            response_bypass <= (fetch_row == write_pointer[9:2]) ? bypass_mask : 4'b0000;
        end
    end

    // window
    assign ram_enable = row_write || issue;
    assign ram_address = row_write ? write_pointer[9:2] : fetch_row;

    window_ram u_window (
        .clk  (clk),
        .ce   (ram_enable),
        .we   (row_write),
        .addr (ram_address),
        .wdata({commit_word, packer[2], packer[1], packer[0]}),
        .rdata(ram_data)
    );

    always_comb begin
        merged_row[63:48] = ram_data[63:48];
        for (int word_index = 0; word_index < 3; word_index++) begin
            merged_row[16 * word_index +: 16] = response_bypass[word_index] ? packer[word_index] : ram_data[16 * word_index +: 16];
        end
    end

    // response fifo
    assign push = response_valid && (response_epoch == epoch);

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 4; slot++) begin
            if (push && (fifo_tail == 2'(slot))) begin
                fifo_row[slot] <= merged_row;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fifo_head <= 2'd0;
            fifo_tail <= 2'd0;
            fifo_count <= 3'd0;
        end else if (take) begin
            fifo_head <= 2'd0;
            fifo_tail <= 2'd0;
            fifo_count <= 3'd0;
        end else begin
            if (push) begin
                fifo_tail <= fifo_tail + 2'd1;
            end
            if (pop) begin
                fifo_head <= fifo_head + 2'd1;
            end
            fifo_count <= fifo_count + {2'd0, push} - {2'd0, pop};
        end
    end

    // replay stream, packet lengths from the table in ring order
    assign rpl_valid = replay_active && (fifo_count != 3'd0);

    always_comb begin
        rpl_word = 16'h0000;
        for (int slot = 0; slot < 4; slot++) begin
            for (int word_index = 0; word_index < 4; word_index++) begin
                if ((fifo_head == 2'(slot)) && (word_offset == 2'(word_index))) begin
                    rpl_word = rpl_word | fifo_row[slot][16 * word_index +: 16];
                end
            end
        end
    end

    assign rpl_eop = (replay_left == 7'd1);
    assign rpl_take = rpl_valid && rpl_ready;
    assign final_word = rpl_eop && (replay_index == newest_index);
    assign pop = rpl_take && ((word_offset == 2'd3) || final_word);
    assign length_index = replay_start ? replay_index : next_index(replay_index);

    always_comb begin
        length_select = 7'd0;
        for (int entry = 0; entry < LUT_DEPTH; entry++) begin
            length_select = length_select | (entry_length[entry] & {7{length_index == index_t'(entry)}});
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            word_offset <= found_start[1:0];
            replay_index <= found_index;
        end else if (rpl_take) begin
            word_offset <= word_offset + 2'd1;
            if (rpl_eop) begin
                replay_index <= next_index(replay_index);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (replay_start || (rpl_take && rpl_eop)) begin
            replay_left <= length_select;
        end else if (rpl_take) begin
            replay_left <= replay_left - 7'd1;
        end
    end

    assign busy = req_valid || replay_active || miss_valid || ev_retx_request || ev_retx_miss || response_valid;

    // the window port is free during a replay because no new word is committed
    port_check : assert property (@(posedge clk) disable iff (!rst_n) !(issue && row_write));
    fifo_check : assert property (@(posedge clk) disable iff (!rst_n) !(push && fifo_count == 3'd4 && !pop));

endmodule
