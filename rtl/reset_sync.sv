// ============================================================================
// reset_sync.sv : reset synchronizer, asynchronous assert, clocked release
// ============================================================================

module reset_sync (
    input  logic clk,
    input  logic async_reset_n,
    output logic reset,
    output logic reset_early
);

    logic [1:0] hold;
    logic [1:0] stage;

    // Asynchronous assert, synchronous release
    always_ff @(posedge clk or negedge async_reset_n) begin
        if (!async_reset_n) begin
            hold <= 2'b11;
        end else begin
            hold <= {hold[0], 1'b0};
        end
    end

    // Two plain flops so that the distributed reset also asserts on an edge
    always_ff @(posedge clk) begin
        stage <= {stage[0], hold[1]};
    end

    assign reset = stage[1];

    // Low-fanout copy for port handshakes. It asserts one edge before reset
    // and releases on the same edge. Its input differs from that of
    // stage[1], so synthesis keeps it as a flop of its own.
    always_ff @(posedge clk) begin
        reset_early <= stage[0] || hold[1];
    end

endmodule
