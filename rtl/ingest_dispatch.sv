module ingest_dispatch (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic         fab_rst_seen_n,

    input  logic [7:0]   lane_nonempty,
    input  logic         cfg_nonempty,
    output logic         rd_valid,
    output logic [3:0]   rd_queue,
    input  logic [127:0] rd_data,
    input  logic [4:0]   rd_bytes,
    input  logic [63:0]  cfg_data,

    input  logic [7:0]   beat_free,
    output logic         bus_valid,
    output logic [2:0]   bus_lane,
    output logic [127:0] bus_data,
    output logic [4:0]   bus_bytes,

    output logic         cmd_valid,
    output logic [63:0]  cmd_data,
    input  logic         cmd_ready
);

    localparam int QUEUES = 9;

    // the clock gate is always on in function, and its enable comes from a register so that it is timed
    logic gate_run;
    logic gclk;

    clock_gate u_cg (
        .clk        (clk),
        .enable     (gate_run | !rst_n),
        .test_enable(scan_en),
        .gclk       (gclk)
    );

    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            gate_run <= 1'b1;
        end else begin
            gate_run <= !test_mode;
        end
    end

    // gearbox credit
    logic [7:0][1:0] credit;
    logic [QUEUES-1:0] grant;

    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            credit <= {8{2'd3}};
        end else begin
            for (int l = 0; l < 8; l++) begin
                credit[l] <= credit[l] - 2'(grant[l]) + 2'(beat_free[l]);
            end
        end
    end

    // requests
    // a command is fetched only when the command register is sure to be free when it lands
    logic [QUEUES-1:0] request;
    logic              cfg_reading;
    logic              cfg_request;

    assign cfg_reading = rd_valid & rd_queue[3];
    assign cfg_request = cfg_nonempty & !cfg_reading & (!cmd_valid | cmd_ready);

    always_comb begin
        for (int l = 0; l < 8; l++) begin
            request[l] = lane_nonempty[l] & (credit[l] != 2'd0);
        end
        request[8] = cfg_request;
    end

    // round robin
    logic [QUEUES-1:0] above_last;
    logic [QUEUES-1:0] request_high;
    logic [QUEUES-1:0] pick;
    logic [QUEUES-1:0] grant_mask;
    logic              seen_high;
    logic              seen_any;

    assign request_high = request & above_last;

    always_comb begin
        seen_high = 1'b0;
        seen_any  = 1'b0;
        for (int q = 0; q < QUEUES; q++) begin
            pick[q]   = request[q] & !seen_any;
            seen_any  = seen_any | request[q];
        end
        for (int q = 0; q < QUEUES; q++) begin
            grant[q]  = request_high[q] & !seen_high;
            seen_high = seen_high | request_high[q];
        end
        if (!seen_high) begin
            grant = pick;
        end
    end

    always_comb begin
        logic below;
        below = 1'b0;
        for (int q = 0; q < QUEUES; q++) begin
            grant_mask[q] = below;
            below         = below | grant[q];
        end
    end

    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            above_last <= '1;
        end else if (|grant) begin
            above_last <= grant_mask;
        end
    end

    // queue read
    logic       lane_read;
    logic [2:0] lane_read_lane;

    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            rd_valid <= 1'b0;
            rd_queue <= 4'd0;
        end else begin
            rd_valid <= |grant;
            rd_queue <= grant[8] ? 4'd15 : {1'b0, encode_lane(grant[7:0])};
        end
    end

    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            lane_read      <= 1'b0;
            lane_read_lane <= 3'd0;
        end else begin
            lane_read      <= rd_valid & !rd_queue[3];
            lane_read_lane <= rd_queue[2:0];
        end
    end

    // broadcast bus, two stages in series
    // the first stage takes zeros between beats, so the bus is never unknown after reset
    logic         bus_pipe_valid;
    logic [2:0]   bus_pipe_lane;
    logic [127:0] bus_pipe_data;
    logic [4:0]   bus_pipe_bytes;

    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            bus_pipe_valid <= 1'b0;
            bus_valid      <= 1'b0;
        end else begin
            bus_pipe_valid <= lane_read;
            bus_valid      <= bus_pipe_valid;
        end
    end

    always_ff @(posedge gclk) begin
        bus_pipe_lane  <= lane_read_lane;
        bus_pipe_data  <= {128{lane_read}} & rd_data;
        bus_pipe_bytes <= {5{lane_read}} & rd_bytes;
        bus_lane       <= bus_pipe_lane;
        bus_data       <= bus_pipe_data;
        bus_bytes      <= bus_pipe_bytes;
    end

    // command register, emptied with the ingest queues by fab_rst_n
    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            cmd_valid <= 1'b0;
            cmd_data  <= 64'd0;
        end else if (!fab_rst_seen_n) begin
            cmd_valid <= 1'b0;
        end else if (cfg_reading) begin
            cmd_valid <= 1'b1;
            cmd_data  <= cfg_data;
        end else if (cmd_ready) begin
            cmd_valid <= 1'b0;
        end
    end

    function automatic logic [2:0] encode_lane(input logic [7:0] onehot);
        logic [2:0] index;
        index = 3'd0;
        for (int l = 0; l < 8; l++) begin
            if (onehot[l]) begin
                index = index | 3'(l);
            end
        end
        return index;
    endfunction

endmodule
