module cfg_ctrl #(
    parameter int LUT_DEPTH = 16
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic         fab_rst_seen_n,

    input  logic         cmd_valid,
    input  logic [63:0]  cmd_data,
    output logic         cmd_ready,

    output logic         readback_push,
    output logic [31:0]  readback_word0,
    output logic [31:0]  readback_word1,
    input  logic         readback_ready,

    output logic         host_valid,
    output logic         host_write,
    output logic [2:0]   host_lane,
    output logic [5:0]   host_addr,
    output logic [31:0]  host_wdata,
    input  logic         host_ready,
    input  logic         host_rvalid,
    input  logic [31:0]  host_rdata,

    input  logic [7:0]   cnt_dropped_gray,
    input  logic [7:0]   cnt_bad_dest_gray,
    input  logic [7:0]   cnt_format_gray,

    output logic [7:0]   set_enable,
    output logic [55:0]  set_line_length,
    output logic [127:0] set_line_period,
    output logic [63:0]  set_data_type,
    output logic [127:0] set_frame_lines,

    input  logic [7:0]   act_enable,
    input  logic [55:0]  act_line_length,
    input  logic [127:0] act_line_period,
    input  logic [63:0]  act_data_type,
    input  logic [127:0] act_frame_lines,
    input  logic [127:0] frame_count,
    input  logic [7:0]   replay_active,
    input  logic [7:0]   up_alive,

    input  logic [7:0]   ev_underrun,
    input  logic [7:0]   ev_packet_sent,
    input  logic [7:0]   ev_retx_request,
    input  logic [7:0]   ev_retx_miss,
    input  logic [7:0]   ev_crc_error,
    input  logic [7:0]   ev_frame_error,

    input  logic [7:0]   gpio_valid,
    input  logic [63:0]  gpio_data
);

    localparam logic [31:0] ID_VALUE = 32'h4C415458;
    localparam int FIELDS = 25;

    typedef enum logic [2:0] {
        IDLE,
        DECODE,
        SELECT,
        PUSH,
        HOST,
        WAIT
    } state_t;

    function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
        logic [7:0] value;
        value[7] = gray[7];
        for (int bit_index = 6; bit_index >= 0; bit_index--) begin
            value[bit_index] = value[bit_index+1] ^ gray[bit_index];
        end
        gray_to_binary = value;
    endfunction

    // lane register offsets that exist
    function automatic logic field_exists(input logic [4:0] field);
        field_exists = (field <= 5'd4) || ((field >= 5'd8) && (field <= 5'd12)) || ((field >= 5'd16) && (field <= 5'd24));
    endfunction

    logic                       gclk;
    logic                       clock_enable;
    state_t                     state;
    logic                       answer_void;
    logic                       cmd_write;
    logic                       cmd_read;
    logic [15:0]                cmd_addr;
    logic [31:0]                cmd_wdata;
    logic                       lane_block;
    logic                       shadow_block;
    logic [2:0]                 lane_index;
    logic [4:0]                 field_index;
    logic                       write_strobe;
    logic [6:0]                 length_value;
    logic [7:0]                 lane_hit;
    logic [FIELDS-1:0]          field_hit;
    logic [5:0]                 global_hit;
    logic                       read_mapped;
    logic [31:0]                select_value;
    logic [31:0]                read_value;
    logic                       read_unmapped;
    logic [31:0]                scratch;
    logic [7:0]                 pending_enable;
    logic [7:0][6:0]            pending_length;
    logic [7:0][15:0]           pending_period;
    logic [7:0][7:0]            pending_type;
    logic [7:0][15:0]           pending_lines;
    logic [7:0][7:0]            gpio_value;
    logic [5:0][7:0]            event_seen;
    logic [5:0][7:0][15:0]      event_count;
    logic [23:0]                ingest_gray_sync;
    logic [2:0][7:0]            ingest_count;
    logic [FIELDS-1:0][15:0]    lane_field [8];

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

    // command sequencing
    assign cmd_ready = (state == IDLE);

    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (cmd_valid && fab_rst_seen_n) begin
                        state <= DECODE;
                    end
                end
                DECODE: begin
                    if ((cmd_write || cmd_read) && shadow_block) begin
                        state <= HOST;
                    end else if (cmd_read) begin
                        state <= SELECT;
                    end else begin
                        state <= IDLE;
                    end
                end
                SELECT: begin
                    state <= PUSH;
                end
                PUSH: begin
                    if (readback_ready || answer_void || !fab_rst_seen_n) begin
                        state <= IDLE;
                    end
                end
                HOST: begin
                    if (host_ready && cmd_read) begin
                        state <= WAIT;
                    end else if (host_ready) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    if (host_rvalid) begin
                        state <= PUSH;
                    end
                end
            endcase
        end
    end

    // fab_rst_n clears the read-back queue, so a read in progress when it arrives is not answered
    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            answer_void <= 1'b0;
        end else if (state == IDLE) begin
            answer_void <= 1'b0;
        end else if (!fab_rst_seen_n) begin
            answer_void <= 1'b1;
        end
    end

    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            cmd_write <= 1'b0;
            cmd_read  <= 1'b0;
            cmd_addr  <= '0;
            cmd_wdata <= '0;
        end else if (cmd_ready && cmd_valid) begin
            cmd_write <= (cmd_data[7:0] == 8'h01);
            cmd_read  <= (cmd_data[7:0] == 8'h02);
            cmd_addr  <= cmd_data[31:16];
            cmd_wdata <= cmd_data[63:32];
        end
    end

    // address decode
    assign lane_block   = (cmd_addr[15:8] == 8'h01);
    assign shadow_block = (cmd_addr[15:9] == 7'b0001_000);
    assign lane_index   = cmd_addr[7:5];
    assign field_index  = cmd_addr[4:0];
    assign write_strobe = (state == DECODE) && cmd_write;

    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            lane_hit    <= '0;
            field_hit   <= '0;
            global_hit  <= '0;
            read_mapped <= 1'b0;
        end else if (state == DECODE) begin
            for (int lane = 0; lane < 8; lane++) begin
                lane_hit[lane] <= lane_block && (lane_index == lane[2:0]);
            end
            for (int field = 0; field < FIELDS; field++) begin
                field_hit[field] <= field_exists(field[4:0]) && (field_index == field[4:0]);
            end
            for (int offset = 0; offset < 6; offset++) begin
                global_hit[offset] <= (cmd_addr == offset[15:0]);
            end
            read_mapped <= (cmd_addr < 16'd6) || (lane_block && field_exists(field_index));
        end
    end

    // register writes
    assign length_value = ((cmd_wdata == 32'd0) || (cmd_wdata > 32'd112)) ? 7'd112 : cmd_wdata[6:0];

    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            scratch <= '0;
        end else if (write_strobe && (cmd_addr == 16'h0005)) begin
            scratch <= cmd_wdata;
        end
    end

    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            pending_enable <= '0;
            for (int lane = 0; lane < 8; lane++) begin
                pending_length[lane] <= 7'd64;
                pending_period[lane] <= 16'd0;
                pending_type[lane]   <= 8'h2B;
                pending_lines[lane]  <= 16'd1;
            end
        end else if (write_strobe && lane_block) begin
            for (int lane = 0; lane < 8; lane++) begin
                if (lane_index == lane[2:0]) begin
                    case (field_index)
                        5'd0: pending_enable[lane] <= cmd_wdata[0];
                        5'd1: pending_length[lane] <= length_value;
                        5'd2: pending_period[lane] <= cmd_wdata[15:0];
                        5'd3: pending_type[lane] <= cmd_wdata[7:0];
                        5'd4: pending_lines[lane] <= cmd_wdata[15:0];
                        default: begin
                        end
                    endcase
                end
            end
        end
    end

    assign set_enable      = pending_enable;
    assign set_line_length = pending_length;
    assign set_line_period = pending_period;
    assign set_data_type   = pending_type;
    assign set_frame_lines = pending_lines;

    // gpio messages
    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            gpio_value <= '0;
        end else begin
            for (int lane = 0; lane < 8; lane++) begin
                if (gpio_valid[lane]) begin
                    gpio_value[lane] <= gpio_data[8*lane+:8];
                end
            end
        end
    end

    // event counters
    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            event_seen <= '0;
        end else begin
            event_seen <= {ev_frame_error, ev_crc_error, ev_retx_miss, ev_retx_request, ev_packet_sent, ev_underrun};
        end
    end

    // kind is a genvar, because Icarus rejects a second select after a variable index
    for (genvar kind = 0; kind < 6; kind++) begin : g_event
        always_ff @(posedge gclk) begin
            if (!rst_n) begin
                event_count[kind] <= '0;
            end else begin
                for (int lane = 0; lane < 8; lane++) begin
                    if (event_seen[kind][lane]) begin
                        event_count[kind][lane] <= event_count[kind][lane] + 16'd1;
                    end
                end
            end
        end
    end

    // ingest counters from fab_clk
    bit_sync #(
        .WIDTH(24)
    ) u_sync_ingest (
        .clk(gclk),
        .d  ({cnt_format_gray, cnt_bad_dest_gray, cnt_dropped_gray}),
        .q  (ingest_gray_sync)
    );

    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            ingest_count <= '0;
        end else begin
            for (int counter = 0; counter < 3; counter++) begin
                ingest_count[counter] <= gray_to_binary(ingest_gray_sync[8*counter+:8]);
            end
        end
    end

    // read select
    always_comb begin
        logic [7:0][15:0] counts;
        for (int lane = 0; lane < 8; lane++) begin
            lane_field[lane]     = '0;
            lane_field[lane][0]  = {15'd0, pending_enable[lane]};
            lane_field[lane][1]  = {9'd0, pending_length[lane]};
            lane_field[lane][2]  = pending_period[lane];
            lane_field[lane][3]  = {8'd0, pending_type[lane]};
            lane_field[lane][4]  = pending_lines[lane];
            lane_field[lane][8]  = {15'd0, act_enable[lane]};
            lane_field[lane][9]  = {9'd0, act_line_length[7*lane+:7]};
            lane_field[lane][10] = act_line_period[16*lane+:16];
            lane_field[lane][11] = {8'd0, act_data_type[8*lane+:8]};
            lane_field[lane][12] = act_frame_lines[16*lane+:16];
            lane_field[lane][16] = frame_count[16*lane+:16];
            lane_field[lane][17] = {13'd0, replay_active[lane], up_alive[lane], act_enable[lane]};
            for (int kind = 0; kind < 6; kind++) begin
                counts                    = event_count[kind];
                lane_field[lane][18+kind] = counts[lane];
            end
            lane_field[lane][24] = {8'd0, gpio_value[lane]};
        end
    end

    always_comb begin
        select_value = '0;
        for (int lane = 0; lane < 8; lane++) begin
            for (int field = 0; field < FIELDS; field++) begin
                select_value[15:0] = select_value[15:0] | ({16{lane_hit[lane] && field_hit[field]}} & lane_field[lane][field]);
            end
        end
        select_value = select_value | ({32{global_hit[0]}} & ID_VALUE);
        select_value = select_value | ({32{global_hit[1]}} & {24'd0, 8'(LUT_DEPTH)});
        select_value = select_value | ({32{global_hit[2]}} & {24'd0, ingest_count[0]});
        select_value = select_value | ({32{global_hit[3]}} & {24'd0, ingest_count[1]});
        select_value = select_value | ({32{global_hit[4]}} & {24'd0, ingest_count[2]});
        select_value = select_value | ({32{global_hit[5]}} & scratch);
    end

    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            read_value    <= '0;
            read_unmapped <= 1'b0;
        end else if (state == SELECT) begin
            read_value    <= select_value;
            read_unmapped <= !read_mapped;
        end else if ((state == WAIT) && host_rvalid) begin
            read_value    <= host_rdata;
            read_unmapped <= 1'b0;
        end
    end

    // read-back words
    assign readback_push  = (state == PUSH) && readback_ready && !answer_void && fab_rst_seen_n;
    assign readback_word0 = {cmd_addr, 15'd0, read_unmapped};
    assign readback_word1 = read_value;

    // host shadow access
    assign host_valid = (state == HOST);
    assign host_write = cmd_write;
    assign host_lane  = cmd_addr[8:6];
    assign host_addr  = cmd_addr[5:0];
    assign host_wdata = cmd_wdata;

endmodule
