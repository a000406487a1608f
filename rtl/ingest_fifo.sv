module ingest_fifo (
    input  logic             wclk,
    input  logic             wrst_n,
    input  logic             wr_valid,
    input  logic [3:0]       wr_dest,
    input  logic [127:0]     wr_data,
    input  logic [4:0]       wr_bytes,
    output logic [7:0][4:0]  free_lane,
    output logic [2:0]       free_cfg,
    output logic             clearing,

    input  logic             rclk,
    input  logic             rrst_n,
    input  logic             fab_rst_seen_n,
    input  logic             test_mode,
    input  logic             scan_en,
    output logic [7:0]       lane_nonempty,
    output logic             cfg_nonempty,
    input  logic             rd_valid,
    input  logic [3:0]       rd_queue,
    output logic [127:0]     rd_data,
    output logic [4:0]       rd_bytes,
    output logic [63:0]      cfg_data
);

    function automatic logic [4:0] gray_to_binary5(input logic [4:0] gray);
        logic [4:0] binary;
        binary[4] = gray[4];
        for (int b = 3; b >= 0; b--) begin
            binary[b] = binary[b + 1] ^ gray[b];
        end
        return binary;
    endfunction

    function automatic logic [2:0] gray_to_binary3(input logic [2:0] gray);
        logic [2:0] binary;
        binary[2] = gray[2];
        for (int b = 1; b >= 0; b--) begin
            binary[b] = binary[b + 1] ^ gray[b];
        end
        return binary;
    endfunction

    logic clear_req;
    logic clear_ack;

    // write side

    logic write_clear_n;

    crossing_clear_write u_clear_write (
        .clk     (wclk),
        .rst_n   (wrst_n),
        .req_async(clear_req),
        .ack     (clear_ack),
        .clearing(clearing)
    );

    assign write_clear_n = wrst_n & !clearing;

    // write pointers
    // a write during a clear lands in a slot that the cleared pointers have already freed
    logic [7:0]      lane_write;
    logic            cfg_write;
    logic [7:0][4:0] wptr_bin;
    logic [7:0][4:0] wptr_gray;
    logic [2:0]      cfg_wptr_bin;
    logic [2:0]      cfg_wptr_gray;

    always_comb begin
        for (int q = 0; q < 8; q++) begin
            lane_write[q] = wr_valid & (wr_dest == 4'(q));
        end
    end

    assign cfg_write = wr_valid & (wr_dest == 4'd15);

    for (genvar q = 0; q < 8; q++) begin : g_wptr
        ingest_gray_pointer #(.WIDTH(5)) u_wptr (
            .clk    (wclk),
            .rst_n  (write_clear_n),
            .advance(lane_write[q]),
            .binary (wptr_bin[q]),
            .gray   (wptr_gray[q])
        );
    end

    ingest_gray_pointer #(.WIDTH(3)) u_cfg_wptr (
        .clk    (wclk),
        .rst_n  (write_clear_n),
        .advance(cfg_write),
        .binary (cfg_wptr_bin),
        .gray   (cfg_wptr_gray)
    );

    // beat storage
    logic       ram_write;
    logic [6:0] ram_waddr;
    logic       ram_read;
    logic [6:0] ram_raddr;
    logic       read_clk;

    // casts in place of [3:0], because Icarus rejects a second select after a variable index
    assign ram_write = |lane_write;
    assign ram_waddr = {wr_dest[2:0], 4'(wptr_bin[wr_dest[2:0]])};

    ingest_ram u_ram_lo (
        .wclk (wclk),
        .we   (ram_write),
        .waddr(ram_waddr),
        .wdata(wr_data[63:0]),
        .rclk (read_clk),
        .re   (ram_read),
        .raddr(ram_raddr),
        .rdata(rd_data[63:0])
    );

    ingest_ram u_ram_hi (
        .wclk (wclk),
        .we   (ram_write),
        .waddr(ram_waddr),
        .wdata(wr_data[127:64]),
        .rclk (read_clk),
        .re   (ram_read),
        .raddr(ram_raddr),
        .rdata(rd_data[127:64])
    );

    // byte counts, each lane's slot selected by its own pointer
    // a lane beat has 1 to 16 bytes, so the count minus one is kept in four bits
    logic [3:0]  last_byte;
    logic [3:0]  last_store [8][16];
    logic [63:0] cfg_store [4];

    assign last_byte = 4'(wr_bytes - 5'd1);

    always_ff @(posedge wclk) begin
        for (int q = 0; q < 8; q++) begin
            for (int slot = 0; slot < 16; slot++) begin
                if (lane_write[q] && 4'(wptr_bin[q]) == 4'(slot)) begin
                    last_store[q][slot] <= last_byte;
                end
            end
        end
    end

    always_ff @(posedge wclk) begin
        if (cfg_write) begin
            cfg_store[cfg_wptr_bin[1:0]] <= wr_data[63:0];
        end
    end

    // read pointers seen from the write side
    logic [7:0][4:0] rptr_gray;
    logic [2:0]      cfg_rptr_gray;
    logic [7:0][4:0] rptr_seen_gray;
    logic [2:0]      cfg_rptr_seen_gray;
    logic [7:0][4:0] rptr_seen;
    logic [2:0]      cfg_rptr_seen;

    bit_sync #(.WIDTH(43)) u_sync_rptr (
        .clk(wclk),
        .d  ({cfg_rptr_gray, rptr_gray}),
        .q  ({cfg_rptr_seen_gray, rptr_seen_gray})
    );

    always_ff @(posedge wclk) begin
        if (!write_clear_n) begin
            rptr_seen     <= '0;
            cfg_rptr_seen <= '0;
        end else begin
            for (int q = 0; q < 8; q++) begin
                rptr_seen[q] <= gray_to_binary5(rptr_seen_gray[q]);
            end
            cfg_rptr_seen <= gray_to_binary3(cfg_rptr_seen_gray);
        end
    end

    // free counts, including this cycle's write
    always_ff @(posedge wclk) begin
        logic [4:0] used;
        logic [2:0] cfg_used;
        if (!write_clear_n) begin
            free_lane <= '0;
            free_cfg  <= 3'd0;
        end else begin
            for (int q = 0; q < 8; q++) begin
                used         = wptr_bin[q] - rptr_seen[q];
                free_lane[q] <= lane_write[q] ? 5'd15 - used : 5'd16 - used;
            end
            cfg_used = cfg_wptr_bin - cfg_rptr_seen;
            free_cfg <= cfg_write ? 3'd3 - cfg_used : 3'd4 - cfg_used;
        end
    end

    // read side

    // the clock gate is always on in function, and its enable comes from a register so that it is timed
    logic read_gate_run;
    logic read_clear_n;
    logic read_open;

    clock_gate u_cg_read (
        .clk        (rclk),
        .enable     (read_gate_run | !rrst_n),
        .test_enable(scan_en),
        .gclk       (read_clk)
    );

    always_ff @(posedge read_clk) begin
        if (!rrst_n) begin
            read_gate_run <= 1'b1;
        end else begin
            read_gate_run <= !test_mode;
        end
    end

    crossing_clear_read u_clear_read (
        .clk        (read_clk),
        .rst_n      (rrst_n),
        .other_rst_n(fab_rst_seen_n),
        .other_alive(1'b1),
        .ack_async  (clear_ack),
        .req        (clear_req),
        .open       (read_open)
    );

    assign read_clear_n = rrst_n & read_open;

    // write pointers seen from the read side
    logic [7:0][4:0] wptr_seen_gray;
    logic [2:0]      cfg_wptr_seen_gray;
    logic [7:0][4:0] wptr_seen;
    logic [2:0]      cfg_wptr_seen;

    bit_sync #(.WIDTH(43)) u_sync_wptr (
        .clk(read_clk),
        .d  ({cfg_wptr_gray, wptr_gray}),
        .q  ({cfg_wptr_seen_gray, wptr_seen_gray})
    );

    always_ff @(posedge read_clk) begin
        if (!read_clear_n) begin
            wptr_seen     <= '0;
            cfg_wptr_seen <= '0;
        end else begin
            for (int q = 0; q < 8; q++) begin
                wptr_seen[q] <= gray_to_binary5(wptr_seen_gray[q]);
            end
            cfg_wptr_seen <= gray_to_binary3(cfg_wptr_seen_gray);
        end
    end

    // read pointers
    logic [7:0]      lane_pop;
    logic            cfg_pop;
    logic [7:0][4:0] rptr_bin;
    logic [2:0]      cfg_rptr_bin;

    always_comb begin
        for (int q = 0; q < 8; q++) begin
            lane_pop[q] = rd_valid & (rd_queue == 4'(q));
        end
    end

    assign cfg_pop = rd_valid & (rd_queue == 4'd15);

    for (genvar q = 0; q < 8; q++) begin : g_rptr
        ingest_gray_pointer #(.WIDTH(5)) u_rptr (
            .clk    (read_clk),
            .rst_n  (read_clear_n),
            .advance(lane_pop[q]),
            .binary (rptr_bin[q]),
            .gray   (rptr_gray[q])
        );
    end

    ingest_gray_pointer #(.WIDTH(3)) u_cfg_rptr (
        .clk    (read_clk),
        .rst_n  (read_clear_n),
        .advance(cfg_pop),
        .binary (cfg_rptr_bin),
        .gray   (cfg_rptr_gray)
    );

    // fill flags after this cycle's pop
    // the flags lag the write pointer by a cycle, which only delays a beat
    logic [7:0] lane_has1;
    logic [7:0] lane_has2;
    logic       cfg_has1;
    logic       cfg_has2;

    always_ff @(posedge read_clk) begin
        logic [4:0] count;
        logic [2:0] cfg_count;
        if (!read_clear_n) begin
            lane_has1 <= '0;
            lane_has2 <= '0;
            cfg_has1  <= 1'b0;
            cfg_has2  <= 1'b0;
        end else begin
            for (int q = 0; q < 8; q++) begin
                count        = wptr_seen[q] - rptr_bin[q];
                lane_has1[q] <= lane_pop[q] ? count >= 5'd2 : count >= 5'd1;
                lane_has2[q] <= lane_pop[q] ? count >= 5'd3 : count >= 5'd2;
            end
            cfg_count = cfg_wptr_seen - cfg_rptr_bin;
            cfg_has1  <= cfg_pop ? cfg_count >= 3'd2 : cfg_count >= 3'd1;
            cfg_has2  <= cfg_pop ? cfg_count >= 3'd3 : cfg_count >= 3'd2;
        end
    end

    assign lane_nonempty = {8{read_open}} & (lane_has2 | (lane_has1 & ~lane_pop));
    assign cfg_nonempty  = read_open & (cfg_has2 | (cfg_has1 & !cfg_pop));

    // beat read
    assign ram_read  = |lane_pop;
    assign ram_raddr = {rd_queue[2:0], 4'(rptr_bin[rd_queue[2:0]])};

    logic [7:0][3:0] head_last;
    logic [3:0]      rd_last;

    always_comb begin
        for (int q = 0; q < 8; q++) begin
            head_last[q] = last_store[q][4'(rptr_bin[q])];
        end
    end

    always_ff @(posedge read_clk) begin
        if (!rrst_n) begin
            rd_last <= 4'd0;
        end else if (ram_read) begin
            rd_last <= head_last[rd_queue[2:0]];
        end
    end

    assign rd_bytes = 5'(rd_last) + 5'd1;

    assign cfg_data = cfg_store[cfg_rptr_bin[1:0]];

endmodule
