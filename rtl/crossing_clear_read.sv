module crossing_clear_read (
    input  logic clk,
    input  logic rst_n,
    input  logic other_rst_n,
    input  logic other_alive,
    input  logic ack_async,
    output logic req,
    output logic open
);

    typedef enum logic [1:0] {
        FLUSH,
        REQUEST,
        RELEASE,
        OPEN
    } state_t;

    state_t state;
    logic   ack;

    bit_sync u_ack_sync (
        .clk(clk),
        .d  (ack_async),
        .q  (ack)
    );

    // a new handshake starts with the request low until the acknowledge is seen low, so that an
    // acknowledge left over from before the reset can never complete it
    always_ff @(posedge clk) begin
        if (!rst_n || !other_rst_n || !other_alive) begin
            state <= FLUSH;
        end else begin
            case (state)
                FLUSH: begin
                    if (!ack) begin
                        state <= REQUEST;
                    end
                end
                REQUEST: begin
                    if (ack) begin
                        state <= RELEASE;
                    end
                end
                RELEASE: begin
                    if (!ack) begin
                        state <= OPEN;
                    end
                end
                default: begin
                    state <= OPEN;
                end
            endcase
        end
    end

    // the request leaves the domain, so it comes straight from a flip-flop
    always_ff @(posedge clk) begin
        if (!rst_n || !other_rst_n || !other_alive) begin
            req <= 1'b0;
        end else begin
            req <= (state == FLUSH && !ack) || (state == REQUEST && !ack);
        end
    end

    assign open = (state == OPEN);

endmodule
