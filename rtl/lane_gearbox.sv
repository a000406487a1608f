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
    logic [1:0]        write_slot;
    logic [1:0]        read_slot;
    logic [1:0]        count;
    logic [2:0]        word_index;

    logic         beat_in;
    logic [4:0]   bytes_less;
    logic [127:0] head_data;
    logic [2:0]   head_last;
    logic         head_odd;
    logic         head_end;
    logic [15:0]  head_word;
    logic         pop;
    logic         slot_done;

    // beat capture
    assign beat_in = bus_valid & (bus_lane == lane_id);
    assign bytes_less = bus_bytes - 5'd1;

    always_ff @(posedge clk) begin
        if (beat_in) begin
            slot_data[write_slot] <= bus_data;
            slot_last[write_slot] <= bytes_less[3:1];
            slot_odd[write_slot] <= bus_bytes[0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_slot <= 2'd0;
        end else if (beat_in) begin
            write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
        end
    end

    // head beat
    always_comb begin
        case (read_slot)
            2'd1: begin
                head_data = slot_data[1];
                head_last = slot_last[1];
                head_odd = slot_odd[1];
            end
            2'd2: begin
                head_data = slot_data[2];
                head_last = slot_last[2];
                head_odd = slot_odd[2];
            end
            default: begin
                head_data = slot_data[0];
                head_last = slot_last[0];
                head_odd = slot_odd[0];
            end
        endcase
    end

    assign head_end = (word_index == head_last);
    assign head_word = head_data[word_index * 16 +: 16];

    // word stream
    // the word is forced to 0 while no beat is held, so the output is never unknown after reset
    assign word_valid = (count != 2'd0);
    assign word[7:0] = word_valid ? head_word[7:0] : 8'h00;
    assign word[15:8] = (word_valid && !(head_odd && head_end)) ? head_word[15:8] : 8'h00;

    assign pop = word_valid & word_take;
    assign slot_done = pop & head_end;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_index <= 3'd0;
            read_slot <= 2'd0;
        end else if (pop) begin
            word_index <= slot_done ? 3'd0 : word_index + 3'd1;
            if (slot_done) begin
                read_slot <= (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;
            end
        end
    end

    // occupancy and credit return
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= 2'd0;
            beat_free <= 1'b0;
        end else begin
            count <= count + {1'b0, beat_in} - {1'b0, slot_done};
            beat_free <= slot_done;
        end
    end

    // the dispatcher's credit of three beats keeps the buffer from overflowing
    overflow_check : assert property (@(posedge clk) disable iff (!rst_n) !(beat_in && count == 2'd3 && !slot_done));
    byte_count_check : assert property (@(posedge clk) disable iff (!rst_n) !(beat_in && (bus_bytes == 5'd0 || bus_bytes > 5'd16)));

endmodule
