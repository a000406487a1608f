module lane_gearbox (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [2:0]   lane_id,
    input  logic         bus_valid,
    input  logic [2:0]   bus_lane,
    input  logic [127:0] bus_data,
    input  logic [4:0]   bus_bytes,
    output logic         word_valid,
    output logic [15:0]  word,
    input  logic         word_take,
    output logic         beat_free
);

    logic [2:0][127:0] slot_data;
    logic [2:0][2:0]   slot_last;
    logic [2:0]        slot_odd;
    logic [2:0]        write_select;
    logic [2:0]        read_select;
    logic [7:0]        word_select;
    logic [2:0]        word_index;
    logic [1:0]        count;

    logic        beat_in;
    logic [2:0]  beat_last;
    logic [2:0]  head_last;
    logic        head_odd;
    logic        head_end;
    logic [15:0] head_word;
    logic [23:0][15:0] masked_word;
    logic        pop;
    logic        head_done;

    // beat capture into the slot named by the one-hot write pointer
    assign beat_in = bus_valid & (bus_lane == lane_id);
    assign beat_last = bus_bytes[3:1] - {2'b00, !bus_bytes[0]};

    for (genvar slot = 0; slot < 3; slot++) begin : slot_write
        always_ff @(posedge clk) begin
            if (beat_in && write_select[slot]) begin
                slot_data[slot] <= bus_data;
                slot_last[slot] <= beat_last;
                slot_odd[slot] <= bus_bytes[0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_select <= 3'b001;
        end else if (beat_in) begin
            write_select <= {write_select[1:0], write_select[2]};
        end
    end

    // head word, one AND-OR level over the 24 words held
    for (genvar slot = 0; slot < 3; slot++) begin : word_mask
        for (genvar index = 0; index < 8; index++) begin : word_mask_index
            assign masked_word[8 * slot + index] = slot_data[slot][16 * index +: 16] & {16{read_select[slot] & word_select[index]}};
        end
    end

    always_comb begin
        head_last = 3'd0;
        head_odd = 1'b0;
        head_word = 16'h0000;
        for (int slot = 0; slot < 3; slot++) begin
            head_last = head_last | (slot_last[slot] & {3{read_select[slot]}});
            head_odd = head_odd | (slot_odd[slot] & read_select[slot]);
        end
        for (int index = 0; index < 24; index++) begin
            head_word = head_word | masked_word[index];
        end
    end

    assign head_end = (word_index == head_last);

    // word stream
    // the word is forced to 0 while no beat is held, so the output is never unknown after reset
    assign word_valid = (count != 2'd0);
    assign word[7:0] = word_valid ? head_word[7:0] : 8'h00;
    assign word[15:8] = (word_valid && !(head_odd && head_end)) ? head_word[15:8] : 8'h00;

    assign pop = word_valid & word_take;
    assign head_done = pop & head_end;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_index <= 3'd0;
            word_select <= 8'h01;
            read_select <= 3'b001;
        end else if (head_done) begin
            word_index <= 3'd0;
            word_select <= 8'h01;
            read_select <= {read_select[1:0], read_select[2]};
        end else if (pop) begin
            word_index <= word_index + 3'd1;
            word_select <= {word_select[6:0], 1'b0};
        end
    end

    // occupancy and credit return
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= 2'd0;
            beat_free <= 1'b0;
        end else begin
            count <= count + {1'b0, beat_in} - {1'b0, head_done};
            beat_free <= head_done;
        end
    end

    // the dispatcher's credit of three beats keeps the buffer from overflowing
    always @(posedge clk) begin
        if (rst_n && beat_in) begin
            overflow_check : assert (count != 2'd3 || head_done);
            byte_count_check : assert (bus_bytes != 5'd0 && bus_bytes <= 5'd16);
        end
    end

endmodule
