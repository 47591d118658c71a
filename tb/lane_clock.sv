// ==============================================================================
// lane_clock.sv                  Forwarded lane clock with drifting phase
// ==============================================================================

module lane_clock #(
    parameter int START_PS  = 0,
    parameter int PERIOD_PS = 1250
) (
    input  logic enable,
    output logic clk
);
    timeunit 1ps;
    timeprecision 1ps;

    // The phase wanders by a few picoseconds a cycle within +/-300 ps, so the
    // lane slides slowly against mclk and the other lanes without changing
    // its mean frequency.
    localparam int DRIFT_LIMIT_PS = 300;

    longint edges     = 0;
    int     drift_ps  = 0;
    int     step_ps   = 0;
    int     start_ps  = START_PS;
    int     high_ps;
    int     low_ps;

    initial begin
        clk = 1'b0;
        forever begin
            wait (enable);
            #(start_ps);
            while (enable) begin
                step_ps = int'($urandom_range(0, 4)) - 2;
                if (drift_ps + step_ps > DRIFT_LIMIT_PS || drift_ps + step_ps < -DRIFT_LIMIT_PS)
                    step_ps = -step_ps;
                drift_ps += step_ps;
                high_ps   = PERIOD_PS / 2;
                low_ps    = PERIOD_PS + step_ps - high_ps;

                clk = 1'b1;
                edges++;
                #(high_ps);
                clk = 1'b0;
                #(low_ps);
            end
            start_ps = int'($urandom_range(0, PERIOD_PS - 1));
        end
    end

endmodule
