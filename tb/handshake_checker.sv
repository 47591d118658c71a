// ==============================================================================
// handshake_checker.sv           Valid/ready rules at one port
// ==============================================================================

module handshake_checker #(
    parameter string NAME  = "port",
    parameter int    WIDTH = 1
) (
    input logic             clk,
    input logic             clear,
    input logic             valid,
    input logic             ready,
    input logic [WIDTH-1:0] payload
);
    timeunit 1ps;
    timeprecision 1ps;

    logic             waiting = 1'b0;
    logic [WIDTH-1:0] held;
    int               errors    = 0;
    longint           transfers = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 10)
            $display("BENCH FAIL %0.3f ns %s: %s", real'($time) / 1000.0, NAME, message);
    endtask

    // Obligations lapse while the logic behind the source is in reset
    always @(posedge clk) begin
        if (clear) begin
            waiting <= 1'b0;
        end else begin
            if (waiting && !valid)
                fail("valid fell before the transfer");
            else if (waiting && payload !== held)
                fail("payload changed before the transfer");
            if (valid && ready)
                transfers++;
            waiting <= valid && !ready;
            held    <= payload;
        end
    end

endmodule
