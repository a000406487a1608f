module reset_sync (
    input  logic clk,
    input  logic rst_n_async,
    input  logic test_mode,
    output logic rst_n
);

    logic stage1;
    logic stage2;

    // the raw reset is sampled like any asynchronous input, so assertion also waits two edges
    always_ff @(posedge clk) begin
        stage1 <= rst_n_async;
        stage2 <= stage1;
    end

    // held inactive in test so that shift is never disturbed
    assign rst_n = stage2 | test_mode;

endmodule
