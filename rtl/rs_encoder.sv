module rs_encoder (
    input  logic        clk,
    input  logic        parity_clk,
    input  logic        rst_n,

    input  logic        in_valid,
    input  logic [15:0] in_word,
    input  logic        in_last,
    output logic        in_ready,

    output logic        out_valid,
    output logic [15:0] out_word,

    output logic        parity_enable,
    output logic        busy
);

    // gf(2^8) multiply, field polynomial 0x11d
    function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
        logic [7:0] product;
        logic [7:0] term;
        product = 8'h00;
        term = a;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            if (b[bit_index]) begin
                product = product ^ term;
            end
            term = {term[6:0], 1'b0} ^ (8'h1D & {8{term[7]}});
        end
        return product;
    endfunction

    // g(x) = (x - alpha^0) ... (x - alpha^15), coefficient k in bits 8k+7:8k, x^16 implied
    function automatic logic [127:0] generator_coefficients();
        logic [135:0] poly;
        logic [135:0] next;
        logic [7:0] root;
        poly = 136'd1;
        root = 8'h01;
        for (int factor = 0; factor < 16; factor++) begin
            next = {poly[127:0], 8'h00};
            for (int k = 0; k < 16; k++) begin
                next[8 * k +: 8] = next[8 * k +: 8] ^ gf_multiply(poly[8 * k +: 8], root);
            end
            poly = next;
            root = gf_multiply(root, 8'h02);
        end
        return poly[127:0];
    endfunction

    // bit 144r+c is set when parity bit r after two symbols depends on input bit c
    // columns 127:0 are the parity bits (symbol k in bits 8k+7:8k), columns 143:128 the data word
    function automatic logic [128*144-1:0] step_matrix();
        logic [127:0] generator;
        logic [128*144-1:0] matrix;
        logic [127:0] remainder;
        logic [127:0] product;
        logic [15:0] data;
        logic [7:0] feedback;
        generator = generator_coefficients();
        for (int column = 0; column < 144; column++) begin
            remainder = (column < 128) ? (128'd1 << column) : 128'd0;
            data = (column < 128) ? 16'd0 : (16'd1 << (column - 128));
            for (int symbol = 0; symbol < 2; symbol++) begin
                feedback = data[8 * symbol +: 8] ^ remainder[127:120];
                for (int k = 0; k < 16; k++) begin
                    product[8 * k +: 8] = gf_multiply(generator[8 * k +: 8], feedback);
                end
                remainder = {remainder[119:0], 8'h00} ^ product;
            end
            for (int row = 0; row < 128; row++) begin
                matrix[144 * row + column] = remainder[row];
            end
        end
        return matrix;
    endfunction

    localparam logic [128*144-1:0] STEP = step_matrix();

    logic [127:0] parity;
    logic [127:0] stepped;
    logic [15:0]  feedback;
    logic [143:0] step_input;
    logic [3:0]   parity_left;
    logic         take;
    logic         sending;

    assign sending = (parity_left != 4'd0);
    assign in_ready = !sending;
    assign take = in_valid & in_ready;

    // two-symbol step
    // the leading parity symbols reach the step only through the feedback, so their columns are folded
    // into the data columns and the matrix sees zeros in their place
    assign feedback = in_word ^ {parity[119:112], parity[127:120]};
    assign step_input = {feedback, 16'h0000, parity[111:0]};

    always_comb begin
        for (int row = 0; row < 128; row++) begin
            stepped[row] = ^(STEP[144 * row +: 144] & step_input);
        end
    end

    // parity registers, shifted out R0 first
    // eight shifts leave them at zero, so the next packet needs no clear
    always_ff @(posedge parity_clk) begin
        if (!rst_n) begin
            parity <= '0;
        end else if (take) begin
            parity <= stepped;
        end else begin
            parity <= {parity[111:0], 16'h0000};
        end
    end

    assign parity_enable = !rst_n || take || sending;

    // output register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            parity_left <= 4'd0;
        end else begin
            out_valid <= take || sending;
            if (take && in_last) begin
                parity_left <= 4'd8;
            end else if (sending) begin
                parity_left <= parity_left - 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            out_word <= in_word;
        end else begin
            out_word <= {parity[119:112], parity[127:120]};
        end
    end

    assign busy = out_valid || sending;

endmodule
