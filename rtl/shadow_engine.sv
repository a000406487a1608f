module shadow_engine (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic [7:0]   tun_valid,
    input  logic [7:0]   tun_write,
    input  logic [47:0]  tun_addr,
    input  logic [255:0] tun_data,
    output logic [7:0]   tun_ready,

    output logic [7:0]   read_waiting,
    output logic [7:0]   rd_resp_valid,
    output logic [47:0]  rd_resp_addr,
    output logic [255:0] rd_resp_data,
    input  logic [7:0]   rd_resp_ready,

    input  logic         host_valid,
    input  logic         host_write,
    input  logic [2:0]   host_lane,
    input  logic [5:0]   host_addr,
    input  logic [31:0]  host_wdata,
    output logic         host_ready,
    output logic         host_rvalid,
    output logic [31:0]  host_rdata
);

    logic                 gclk;
    logic                 busy;

    // arbitration state, one set per SRAM (0 west, 1 east)
    logic [1:0]           host_grant;
    logic [1:0][3:0]      lane_grant;
    logic [7:0][2:0]      read_reserved;
    logic [7:0]           read_room;
    logic [1:0]           host_eligible;
    logic [1:0][3:0]      lane_eligible;

    // access stage
    logic [1:0]           access_ce;
    logic [1:0]           access_we;
    logic [1:0][7:0]      access_addr;
    logic [1:0][31:0]     access_wdata;
    logic [1:0]           access_host_read;
    logic [1:0][3:0]      access_lane_read;

    // read data stage
    logic [1:0]           data_host_read;
    logic [1:0][3:0]      data_lane_read;
    logic [1:0][5:0]      data_word;
    logic [1:0][31:0]     ram_rdata;

    logic [7:0]           tun_take;
    logic [7:0]           resp_take;

    // the gate opens for any request offered and stays open while anything is in flight
    assign busy = (|host_grant) || (|lane_grant) || (|read_reserved) || (|access_ce) || (|data_host_read)
               || (|data_lane_read) || host_rvalid;

    clock_gate u_cg (
        .clk        (clk),
        .enable     (busy || host_valid || (|tun_valid) || !rst_n),
        .test_enable(scan_en),
        .gclk       (gclk)
    );

    // fixed priority per SRAM: host, then lanes ascending
    // the side loops are generate loops, because Icarus rejects a second select after a variable index
    for (genvar side = 0; side < 2; side++) begin : g_eligible
        always_comb begin
            host_eligible[side] = host_valid && (host_lane[2] == side[0]) && !host_grant[side];
            for (int slot = 0; slot < 4; slot++) begin
                lane_eligible[side][slot] = tun_valid[4*side+slot] && !lane_grant[side][slot]
                                         && (tun_write[4*side+slot] || read_room[4*side+slot]);
            end
        end
    end

    for (genvar side = 0; side < 2; side++) begin : g_grant
        always_ff @(posedge gclk) begin
            if (!rst_n) begin
                host_grant[side] <= 1'b0;
                lane_grant[side] <= '0;
            end else begin
                host_grant[side] <= host_eligible[side];
                lane_grant[side] <= '0;
                if (!host_eligible[side]) begin
                    if (lane_eligible[side][0]) begin
                        lane_grant[side][0] <= 1'b1;
                    end else if (lane_eligible[side][1]) begin
                        lane_grant[side][1] <= 1'b1;
                    end else if (lane_eligible[side][2]) begin
                        lane_grant[side][2] <= 1'b1;
                    end else if (lane_eligible[side][3]) begin
                        lane_grant[side][3] <= 1'b1;
                    end
                end
            end
        end
    end

    // a grant is taken in the next cycle if the request is still offered
    assign tun_ready  = lane_grant;
    assign host_ready = |host_grant;
    assign tun_take   = tun_valid & lane_grant;
    assign resp_take  = rd_resp_valid & rd_resp_ready;

    // a read is taken only with a queue place kept for its response, so that it runs at once
    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            read_room[lane] = (read_reserved[lane] != 3'd4);
        end
    end

    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            read_reserved <= '0;
        end else begin
            for (int lane = 0; lane < 8; lane++) begin
                read_reserved[lane] <= read_reserved[lane] + 3'(tun_take[lane] && !tun_write[lane]) - 3'(resp_take[lane]);
            end
        end
    end

    // a read on its way to the queue holds back the lane's next video packet
    assign read_waiting = (tun_valid & ~tun_write) | access_lane_read | data_lane_read;

    // access stage registers drive the SRAM pins
    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            access_ce        <= '0;
            access_we        <= '0;
            access_host_read <= '0;
            access_lane_read <= '0;
        end else begin
            for (int side = 0; side < 2; side++) begin
                access_ce[side]        <= (host_grant[side] && host_valid) || (|tun_take[4*side+:4]);
                access_we[side]        <= (host_grant[side] && host_valid && host_write)
                                       || (|(tun_take[4*side+:4] & tun_write[4*side+:4]));
                access_host_read[side] <= host_grant[side] && host_valid && !host_write;
                access_lane_read[side] <= tun_take[4*side+:4] & ~tun_write[4*side+:4];
            end
        end
    end

    for (genvar side = 0; side < 2; side++) begin : g_access
        always_ff @(posedge gclk) begin
            if (host_grant[side]) begin
                access_addr[side]  <= {host_lane[1:0], host_addr};
                access_wdata[side] <= host_wdata;
            end else begin
                for (int slot = 0; slot < 4; slot++) begin
                    if (lane_grant[side][slot]) begin
                        access_addr[side]  <= {slot[1:0], tun_addr[6*(4*side+slot)+:6]};
                        access_wdata[side] <= tun_data[32*(4*side+slot)+:32];
                    end
                end
            end
        end
    end

    shadow_ram u_ram_west (
        .clk  (gclk),
        .ce   (access_ce[0]),
        .we   (access_we[0]),
        .addr (access_addr[0]),
        .wdata(access_wdata[0]),
        .rdata(ram_rdata[0])
    );

    shadow_ram u_ram_east (
        .clk  (gclk),
        .ce   (access_ce[1]),
        .we   (access_we[1]),
        .addr (access_addr[1]),
        .wdata(access_wdata[1]),
        .rdata(ram_rdata[1])
    );

    // read data stage
    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            data_host_read <= '0;
            data_lane_read <= '0;
        end else begin
            data_host_read <= access_host_read;
            data_lane_read <= access_lane_read;
        end
    end

    always_ff @(posedge gclk) begin
        for (int side = 0; side < 2; side++) begin
            data_word[side] <= 6'(access_addr[side]);
        end
    end

    // host read data
    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            host_rvalid <= 1'b0;
        end else begin
            host_rvalid <= |data_host_read;
        end
    end

    always_ff @(posedge gclk) begin
        if (data_host_read[0]) begin
            host_rdata <= ram_rdata[0];
        end else if (data_host_read[1]) begin
            host_rdata <= ram_rdata[1];
        end
    end

    // read responses, queued until the lane takes them
    // lane is a genvar, because Icarus rejects a second select after a variable index
    for (genvar lane = 0; lane < 8; lane++) begin : g_response
        logic [3:0][5:0]  queue_addr;
        logic [3:0][31:0] queue_data;
        logic [1:0]       queue_head;
        logic [1:0]       queue_tail;
        logic [2:0]       queue_count;
        logic             queue_push;

        assign queue_push = data_lane_read[lane / 4][lane % 4];

        always_ff @(posedge gclk) begin
            if (!rst_n) begin
                queue_head  <= 2'd0;
                queue_tail  <= 2'd0;
                queue_count <= 3'd0;
            end else begin
                queue_head  <= queue_head + 2'(resp_take[lane]);
                queue_tail  <= queue_tail + 2'(queue_push);
                queue_count <= queue_count + 3'(queue_push) - 3'(resp_take[lane]);
            end
        end

        always_ff @(posedge gclk) begin
            if (queue_push) begin
                queue_addr[queue_tail] <= data_word[lane / 4];
                queue_data[queue_tail] <= ram_rdata[lane / 4];
            end
        end

        assign rd_resp_valid[lane]       = (queue_count != 3'd0);
        assign rd_resp_addr[6*lane+:6]   = queue_addr[queue_head];
        assign rd_resp_data[32*lane+:32] = queue_data[queue_head];
    end

endmodule
