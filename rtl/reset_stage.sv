module reset_stage (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n
);

    logic reset_active;
    logic stage_n;

    // a kit flip-flop, so that synthesis keeps one copy per unit instead of merging them into one net
    // that fans out to every register of the domain
    assign reset_active = !rst_n_in;

    DFFHQNx1_ASAP7_75t_L u_flop (
        .CLK(clk),
        .D  (reset_active),
        .QN (stage_n)
    );

    assign rst_n = stage_n | test_mode;

endmodule
