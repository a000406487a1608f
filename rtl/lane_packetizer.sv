module lane_packetizer (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        set_enable,
    input  logic [6:0]  set_line_length,
    input  logic [15:0] set_line_period,
    input  logic [7:0]  set_data_type,
    input  logic [15:0] set_frame_lines,

    output logic        act_enable,
    output logic [6:0]  act_line_length,
    output logic [15:0] act_line_period,
    output logic [7:0]  act_data_type,
    output logic [15:0] act_frame_lines,
    output logic [15:0] frame_count,

    input  logic        word_valid,
    input  logic [15:0] word,
    output logic        word_take,

    input  logic        read_waiting,
    input  logic        rd_resp_valid,
    input  logic [5:0]  rd_resp_addr,
    input  logic [31:0] rd_resp_data,
    output logic        rd_resp_ready,

    input  logic        miss_valid,
    input  logic [7:0]  miss_seq,
    output logic        miss_ready,

    output logic        pkt_valid,
    output logic [15:0] pkt_word,
    output logic        pkt_sop,
    output logic        pkt_eop,
    input  logic        pkt_ready,

    output logic        ev_underrun,
    output logic        busy
);

    // state names the next word to be loaded into the output register
    typedef enum logic [2:0] {
        IDLE,
        HEADER_1,
        HEADER_2,
        HEADER_3,
        PAYLOAD,
        CRC_LOW,
        CRC_HIGH
    } state_t;

    state_t      state;
    logic        kind_video;
    logic        kind_miss;
    logic [6:0]  remaining;
    logic [7:0]  sequence_number;
    logic [15:0] line_number;
    logic [15:0] frame_number;
    logic [15:0] gap;
    logic [31:0] crc;
    logic        pkt_covered;

    logic        load;
    logic        control_pending;
    logic        line_zero;
    logic        start_control;
    logic        start_video;
    logic        frame_start;
    logic        payload_present;
    logic [7:0]  packet_type;
    logic [15:0] control_word;
    logic [15:0] next_word;
    logic [31:0] crc_base;
    logic [31:0] crc_next;
    logic [16:0] line_following;

    // crc-32, reflected, sixteen bits per step
    function automatic logic [31:0] crc_step(input logic [31:0] value, input logic [15:0] data);
        logic [31:0] result;
        result = value ^ {16'h0000, data};
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            result = (result >> 1) ^ (32'hEDB88320 & {32{result[0]}});
        end
        return result;
    endfunction

    // packet start decision
    assign load = !pkt_valid || pkt_ready;
    assign control_pending = miss_valid || rd_resp_valid;
    assign line_zero = (line_number == 16'd0);
    assign start_control = (state == IDLE) && load && control_pending;
    assign start_video = (state == IDLE) && load && !control_pending && !read_waiting && set_enable && word_valid
                      && (gap == 16'd0);
    assign frame_start = start_video && line_zero;

    always_comb begin
        if (start_control) begin
            packet_type = miss_valid ? 8'hF1 : 8'hF0;
        end else if (line_zero) begin
            packet_type = set_data_type;
        end else begin
            packet_type = act_data_type;
        end
    end

    // control payload
    always_comb begin
        case (remaining[1:0])
            2'd3: control_word = kind_miss ? {8'h00, miss_seq} : {10'h000, rd_resp_addr};
            2'd2: control_word = kind_miss ? 16'h0000 : rd_resp_data[15:0];
            2'd1: control_word = kind_miss ? 16'h0000 : rd_resp_data[31:16];
            default: control_word = 16'h0000;
        endcase
    end

    // crc over the word leaving the output register
    assign crc_base = pkt_sop ? 32'hFFFFFFFF : crc;
    assign crc_next = crc_step(crc_base, pkt_word);

    always_ff @(posedge clk) begin
        if (pkt_valid && pkt_ready && pkt_covered) begin
            crc <= crc_next;
        end
    end

    // next word
    assign payload_present = word_valid || !kind_video;

    always_comb begin
        case (state)
            HEADER_1: next_word = kind_video ? {9'h000, act_line_length} : 16'd4;
            HEADER_2: next_word = kind_video ? frame_number : 16'h0000;
            HEADER_3: next_word = kind_video ? line_number : 16'h0000;
            PAYLOAD: next_word = kind_video ? word : control_word;
            CRC_LOW: next_word = ~crc_next[15:0];
            CRC_HIGH: next_word = ~crc[31:16];
            default: next_word = {packet_type, sequence_number};
        endcase
    end

    // output register, held while the mux does not take it
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pkt_valid <= 1'b0;
            pkt_word <= 16'h0000;
            pkt_sop <= 1'b0;
            pkt_eop <= 1'b0;
            pkt_covered <= 1'b0;
        end else if (load) begin
            pkt_word <= next_word;
            pkt_sop <= (state == IDLE);
            pkt_eop <= (state == CRC_HIGH);
            pkt_covered <= (state != CRC_LOW) && (state != CRC_HIGH);
            if (state == IDLE) begin
                pkt_valid <= start_control || start_video;
            end else if (state == PAYLOAD) begin
                pkt_valid <= payload_present;
            end else begin
                pkt_valid <= 1'b1;
            end
        end
    end

    // packet sequencing
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            sequence_number <= 8'd0;
        end else if (load) begin
            case (state)
                IDLE: begin
                    if (start_control || start_video) begin
                        state <= HEADER_1;
                        sequence_number <= sequence_number + 8'd1;
                    end
                end
                HEADER_1: begin
                    state <= HEADER_2;
                end
                HEADER_2: begin
                    state <= HEADER_3;
                end
                HEADER_3: begin
                    state <= PAYLOAD;
                end
                PAYLOAD: begin
                    if (payload_present && remaining == 7'd0) begin
                        state <= CRC_LOW;
                    end
                end
                CRC_LOW: begin
                    state <= CRC_HIGH;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // packet kind and payload count, used only while a packet is built
    always_ff @(posedge clk) begin
        if (load && state == IDLE) begin
            kind_video <= !control_pending;
            kind_miss <= miss_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (load && state == HEADER_1) begin
            remaining <= kind_video ? act_line_length - 7'd1 : 7'd3;
        end else if (load && state == PAYLOAD && payload_present) begin
            remaining <= remaining - 7'd1;
        end
    end

    assign word_take = load && (state == PAYLOAD) && kind_video;

    // control request handshakes, once the last payload word is loaded
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rd_resp_ready <= 1'b0;
            miss_ready <= 1'b0;
        end else begin
            rd_resp_ready <= load && (state == PAYLOAD) && !kind_video && !kind_miss && (remaining == 7'd0);
            miss_ready <= load && (state == PAYLOAD) && !kind_video && kind_miss && (remaining == 7'd0);
        end
    end

    // enable, applied at each packet decision
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            act_enable <= 1'b0;
        end else if ((state == IDLE) && load) begin
            act_enable <= set_enable;
        end
    end

    // frame settings, applied when line 0 starts
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            act_line_length <= 7'd64;
            act_line_period <= 16'd0;
            act_data_type <= 8'h2B;
            act_frame_lines <= 16'd1;
            frame_count <= 16'd0;
        end else if (frame_start) begin
            act_line_length <= set_line_length;
            act_line_period <= set_line_period;
            act_data_type <= set_data_type;
            act_frame_lines <= set_frame_lines;
            frame_count <= frame_count + 16'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (frame_start) begin
            frame_number <= frame_count;
        end
    end

    // line counter, advanced as H3 is loaded
    assign line_following = {1'b0, line_number} + 17'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            line_number <= 16'd0;
        end else if (load && (state == HEADER_3) && kind_video) begin
            if (line_following >= {1'b0, act_frame_lines}) begin
                line_number <= 16'd0;
            end else begin
                line_number <= line_following[15:0];
            end
        end
    end

    // line pacing, counted from the cycle the mux takes H0
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            gap <= 16'd0;
        end else if (load && (state == HEADER_1) && kind_video) begin
            gap <= (act_line_period > 16'd1) ? act_line_period - 16'd2 : 16'd0;
        end else if (gap != 16'd0) begin
            gap <= gap - 16'd1;
        end
    end

    // underrun, one pulse per missing payload word
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ev_underrun <= 1'b0;
        end else begin
            ev_underrun <= load && (state == PAYLOAD) && kind_video && !word_valid;
        end
    end

    assign busy = (state != IDLE) || pkt_valid || control_pending || (gap != 16'd0);

endmodule
