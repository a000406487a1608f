module crossing_clear_write (
    input  logic clk,
    input  logic rst_n,
    input  logic req_async,
    output logic ack,
    output logic clearing
);

    logic req;

    bit_sync u_req_sync (
        .clk(clk),
        .d  (req_async),
        .q  (req)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ack <= 1'b0;
        end else begin
            ack <= req;
        end
    end

    assign clearing = !rst_n || req;

endmodule
