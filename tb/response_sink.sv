// ==============================================================================
// response_sink.sv               Host response sink with random ready
// ==============================================================================

module response_sink (
    input  logic clk,
    input  logic hrsp_valid,
    output logic hrsp_ready
);
    timeunit 1ps;
    timeprecision 1ps;

    int ready_percent = 100;
    bit hold_low      = 0;
    bit follow_valid  = 0;

    initial hrsp_ready = 1'b0;

    // With follow_valid set, ready rises only after valid has been seen
    always @(posedge clk) begin
        if (hold_low)
            hrsp_ready <= 1'b0;
        else if (follow_valid && !hrsp_valid)
            hrsp_ready <= 1'b0;
        else
            hrsp_ready <= int'($urandom_range(0, 99)) < ready_percent;
    end

endmodule
