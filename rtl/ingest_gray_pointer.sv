module ingest_gray_pointer #(
    parameter int WIDTH = 5
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             advance,
    output logic [WIDTH-1:0] binary,
    output logic [WIDTH-1:0] gray
);

    logic [WIDTH-1:0] binary_next;

    assign binary_next = binary + WIDTH'(1);

    // the gray copy is a register of its own because it feeds a synchronizer directly
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            binary <= '0;
            gray   <= '0;
        end else if (advance) begin
            binary <= binary_next;
            gray   <= binary_next ^ (binary_next >> 1);
        end
    end

endmodule
