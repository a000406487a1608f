`timescale 1ns/1ps

module four_state_tb;

    localparam int CYCLES_PER_PHASE = 400;
    localparam int CORE_RESET_CYCLES = 8;
    localparam int FAB_RESET_CYCLES = 8;
    localparam int UP_RESET_CYCLES = 4;

    logic         core_clk = 1'b0;
    logic         fab_clk = 1'b0;
    logic [7:0]   up_clk = '0;
    logic         scan_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         fab_rst_n = 1'b0;
    logic [7:0]   up_rst_n = '0;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [17:0]  scan_in = '0;
    logic [17:0]  scan_out;
    logic [127:0] s_axis_tdata = '0;
    logic [15:0]  s_axis_tkeep = '0;
    logic [3:0]   s_axis_tdest = '0;
    logic         s_axis_tlast = 1'b0;
    logic         s_axis_tvalid = 1'b0;
    logic         s_axis_tready;
    logic [8:0]   s_axis_dest_ready;
    logic [31:0]  m_axis_tdata;
    logic         m_axis_tlast;
    logic         m_axis_tvalid;
    logic         m_axis_tready = 1'b1;
    logic [127:0] tx_data;
    logic [7:0]   tx_valid;
    logic [7:0]   tx_fclk;
    logic [31:0]  up_data = '0;
    logic [7:0]   up_valid = '0;

    lanark_atx dut (.*);

    // clocks
    // fab_clk is given a slightly longer period so that the two 1 GHz domains drift against each other
    always #0.5 core_clk = !core_clk;
    always #0.55 fab_clk = !fab_clk;
    always #5.0 scan_clk = !scan_clk;

    for (genvar lane = 0; lane < 8; lane++) begin : g_up_clock
        initial begin
            #(2.3 * lane + 0.7);
            forever #20.0 up_clk[lane] = !up_clk[lane];
        end
    end

    // resets, each at its least length
    initial begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        core_rst_n <= 1'b1;
    end

    initial begin
        repeat (FAB_RESET_CYCLES) @(posedge fab_clk);
        fab_rst_n <= 1'b1;
    end

    for (genvar lane = 0; lane < 8; lane++) begin : g_up_reset
        initial begin
            repeat (UP_RESET_CYCLES) @(posedge up_clk[lane]);
            up_rst_n[lane] <= 1'b1;
        end
    end

    // output sampling
    bit checking = 1'b0;
    int unknown_samples = 0;
    int samples = 0;
    bit [205:0] reported = '0;

    task automatic check_bits(string name, logic [127:0] value, int width, int first_flag);
        for (int bit_index = 0; bit_index < width; bit_index++) begin
            if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
                unknown_samples++;
                if (!reported[first_flag + bit_index]) begin
                    reported[first_flag + bit_index] = 1'b1;
                    $display("UNKNOWN %s[%0d] = %b first at %0t ps", name, bit_index, value[bit_index], $realtime);
                end
            end
        end
    endtask

    task automatic check_outputs();
        samples++;
        check_bits("s_axis_tready", 128'(s_axis_tready), 1, 0);
        check_bits("s_axis_dest_ready", 128'(s_axis_dest_ready), 9, 1);
        check_bits("m_axis_tdata", 128'(m_axis_tdata), 32, 10);
        check_bits("m_axis_tlast", 128'(m_axis_tlast), 1, 42);
        check_bits("m_axis_tvalid", 128'(m_axis_tvalid), 1, 43);
        check_bits("tx_data", tx_data, 128, 44);
        check_bits("tx_valid", 128'(tx_valid), 8, 172);
        check_bits("tx_fclk", 128'(tx_fclk), 8, 180);
        check_bits("scan_out", 128'(scan_out), 18, 188);
    endtask

    // sampled a quarter period after every edge of both fast clocks, so tx_fclk is seen high and low
    always @(core_clk) begin
        #0.25;
        if (checking) begin
            check_outputs();
        end
    end

    always @(fab_clk) begin
        #0.25;
        if (checking) begin
            check_outputs();
        end
    end

    // configuration
    task automatic send_command(logic [7:0] opcode, logic [15:0] address, logic [31:0] value);
        @(posedge fab_clk);
        while (s_axis_dest_ready[8] !== 1'b1) begin
            @(posedge fab_clk);
        end
        s_axis_tdata <= {64'd0, value, address, 8'd0, opcode};
        s_axis_tkeep <= 16'hFFFF;
        s_axis_tdest <= 4'd15;
        s_axis_tlast <= 1'b1;
        s_axis_tvalid <= 1'b1;
        @(posedge fab_clk);
        while (s_axis_tready !== 1'b1) begin
            @(posedge fab_clk);
        end
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= '0;
        s_axis_tkeep <= '0;
        s_axis_tdest <= '0;
        s_axis_tlast <= 1'b0;
    endtask

    logic [31:0] readback_value;
    bit          readback_seen = 1'b0;

    always @(posedge fab_clk) begin
        if (m_axis_tvalid === 1'b1 && m_axis_tready && m_axis_tlast === 1'b1) begin
            readback_value <= m_axis_tdata;
            readback_seen <= 1'b1;
        end
    end

    task automatic read_register(logic [15:0] address, output logic [31:0] value);
        readback_seen = 1'b0;
        send_command(8'h02, address, 32'd0);
        wait (readback_seen);
        value = readback_value;
    endtask

    task automatic send_null_last(logic [3:0] destination);
        @(posedge fab_clk);
        while (s_axis_dest_ready[8] !== 1'b1) begin
            @(posedge fab_clk);
        end
        s_axis_tkeep <= '0;
        s_axis_tdest <= destination;
        s_axis_tlast <= 1'b1;
        s_axis_tvalid <= 1'b1;
        @(posedge fab_clk);
        while (s_axis_tready !== 1'b1) begin
            @(posedge fab_clk);
        end
        s_axis_tvalid <= 1'b0;
        s_axis_tdest <= '0;
        s_axis_tlast <= 1'b0;
    endtask

    // phases: lanes disabled after reset, then every lane enabled with no data offered
    logic [31:0] status;
    int          disabled_lanes = 0;

    initial begin
        wait (core_rst_n && fab_rst_n && &up_rst_n);
        checking = 1'b1;
        $display("PHASE lanes disabled from %0t ps", $realtime);
        repeat (CYCLES_PER_PHASE) @(posedge core_clk);

        send_null_last(4'd15);
        for (int lane = 0; lane < 8; lane++) begin
            send_command(8'h01, 16'h0100 + 16'(32 * lane), 32'd1);
        end
        $display("PHASE lanes enabled from %0t ps", $realtime);
        repeat (CYCLES_PER_PHASE) @(posedge core_clk);

        // the active copy shows that every lane really ran enabled
        for (int lane = 0; lane < 8; lane++) begin
            read_register(16'h0108 + 16'(32 * lane), status);
            if (status !== 32'd1) begin
                $display("LANE %0d active enable reads %h", lane, status);
                disabled_lanes++;
            end
        end

        $display("FOUR_STATE samples %0d unknown %0d", samples, unknown_samples);
        if (samples == 0) begin
            $display("FOUR_STATE FAIL no samples");
        end else if (disabled_lanes != 0) begin
            $display("FOUR_STATE FAIL %0d lanes not enabled", disabled_lanes);
        end else if (unknown_samples != 0) begin
            $display("FOUR_STATE FAIL");
        end else begin
            $display("FOUR_STATE PASS");
        end
        $finish;
    end

    // a hung handshake must not look like a pass
    initial begin
        #20000;
        $display("FOUR_STATE FAIL timeout at %0t ps", $realtime);
        $finish;
    end

endmodule
