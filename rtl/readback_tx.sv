module readback_tx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        push,
    input  logic [31:0] word0,
    input  logic [31:0] word1,
    output logic        ready,

    input  logic        fab_clk,
    input  logic        fab_rst_n,
    input  logic        core_rst_seen_n,
    output logic [31:0] m_axis_tdata,
    output logic        m_axis_tlast,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready
);

    function automatic logic [3:0] binary_to_gray(input logic [3:0] value);
        binary_to_gray = value ^ (value >> 1);
    endfunction

    function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
        logic [3:0] value;
        value[3] = gray[3];
        for (int bit_index = 2; bit_index >= 0; bit_index--) begin
            value[bit_index] = value[bit_index+1] ^ gray[bit_index];
        end
        gray_to_binary = value;
    endfunction

    // core_clk write side

    logic        gclk;
    logic        clock_enable;
    logic        clearing;
    logic        clear_req;
    logic        clear_ack;
    logic        write;
    logic [3:0]  write_ptr;
    logic [3:0]  write_gray;
    logic [3:0]  write_ptr_next;
    logic [3:0]  read_gray_sync;
    logic [3:0]  used_next;
    logic        room;
    logic [31:0] entry [8];
    logic        open;
    logic [3:0]  write_gray_sync;
    logic [3:0]  read_ptr;
    logic [3:0]  read_gray;
    logic        nonempty;
    logic        load_output;
    logic        load_first;
    logic        load_second;
    logic        second_waiting;
    logic [31:0] second_word;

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

    crossing_clear_write u_clear_write (
        .clk      (gclk),
        .rst_n    (rst_n),
        .req_async(clear_req),
        .ack      (clear_ack),
        .clearing (clearing)
    );

    bit_sync #(
        .WIDTH(4)
    ) u_sync_read_gray (
        .clk(gclk),
        .d  (read_gray),
        .q  (read_gray_sync)
    );

    // room for a two-word read response, with this cycle's push counted
    assign write          = push && ready;
    assign write_ptr_next = write_ptr + (write ? 4'd2 : 4'd0);
    assign used_next      = write_ptr_next - gray_to_binary(read_gray_sync);
    assign ready          = room && !clearing;

    always_ff @(posedge gclk) begin
        if (clearing) begin
            write_ptr  <= 4'd0;
            write_gray <= 4'd0;
            room       <= 1'b0;
        end else begin
            write_ptr  <= write_ptr_next;
            write_gray <= binary_to_gray(write_ptr_next);
            room       <= (used_next <= 4'd6);
        end
    end

    always_ff @(posedge gclk) begin
        if (write) begin
            entry[{write_ptr[2:1], 1'b0}] <= word0;
            entry[{write_ptr[2:1], 1'b1}] <= word1;
        end
    end

    // fab_clk read side

    crossing_clear_read u_clear_read (
        .clk        (fab_clk),
        .rst_n      (fab_rst_n),
        .other_rst_n(core_rst_seen_n),
        .other_alive(1'b1),
        .ack_async  (clear_ack),
        .req        (clear_req),
        .open       (open)
    );

    bit_sync #(
        .WIDTH(4)
    ) u_sync_write_gray (
        .clk(fab_clk),
        .d  (write_gray),
        .q  (write_gray_sync)
    );

    // a packet is read whole and its second word waits here, so that a clear for core_rst_n alone
    // never withdraws an offered word or cuts an offered packet
    assign nonempty    = open && (write_gray_sync != read_gray);
    assign load_output = !m_axis_tvalid || m_axis_tready;
    assign load_first  = load_output && nonempty && !second_waiting;
    assign load_second = load_output && second_waiting;

    always_ff @(posedge fab_clk) begin
        if (!fab_rst_n || !open) begin
            read_ptr  <= 4'd0;
            read_gray <= 4'd0;
        end else if (load_first) begin
            read_ptr  <= read_ptr + 4'd2;
            read_gray <= binary_to_gray(read_ptr + 4'd2);
        end
    end

    always_ff @(posedge fab_clk) begin
        if (!fab_rst_n) begin
            m_axis_tvalid  <= 1'b0;
            second_waiting <= 1'b0;
        end else begin
            if (load_first || load_second) begin
                m_axis_tvalid <= 1'b1;
            end else if (m_axis_tready) begin
                m_axis_tvalid <= 1'b0;
            end
            if (load_first) begin
                second_waiting <= 1'b1;
            end else if (load_second) begin
                second_waiting <= 1'b0;
            end
        end
    end

    always_ff @(posedge fab_clk) begin
        if (!fab_rst_n) begin
            m_axis_tdata <= '0;
            m_axis_tlast <= 1'b0;
        end else if (load_first) begin
            m_axis_tdata <= entry[{read_ptr[2:1], 1'b0}];
            m_axis_tlast <= 1'b0;
        end else if (load_second) begin
            m_axis_tdata <= second_word;
            m_axis_tlast <= 1'b1;
        end
    end

    always_ff @(posedge fab_clk) begin
        if (load_first) begin
            second_word <= entry[{read_ptr[2:1], 1'b1}];
        end
    end

endmodule
