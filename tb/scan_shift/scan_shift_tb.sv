// ==============================================================================
// scan_shift_tb.sv               Pseudo-random flush of every scan chain
// ==============================================================================

`timescale 1ps / 1ps

module scan_shift_tb;

    localparam integer CHAINS  = 10;
    localparam integer PERIOD  = 10000;
    localparam integer HISTORY = 16384;

    // ==========================================================================
    // Design
    // ==========================================================================

    reg               shift_clock = 1'b0;
    reg  [CHAINS-1:0] scan_in     = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    // Both resets are held released, and the tester drives all six clocks
    // from one 100 MHz source
    toadfish_gemv dut (
        .clk_core    (shift_clock),
        .rst_core_n  (1'b1),
        .mclk        (shift_clock),
        .rst_mem_n   (1'b1),
        .rck0        (shift_clock),
        .rck1        (shift_clock),
        .rck2        (shift_clock),
        .rck3        (shift_clock),
        .hreq_valid  (1'b0),
        .hreq_ready  (),
        .hreq_kind   (2'd0),
        .hreq_addr   (16'd0),
        .hreq_data   (512'd0),
        .hrsp_valid  (),
        .hrsp_ready  (1'b0),
        .hrsp_kind   (),
        .hrsp_tag    (),
        .hrsp_last   (),
        .hrsp_data   (),
        .mrq0_valid  (),
        .mrq0_ready  (1'b0),
        .mrq0_addr   (),
        .mrq1_valid  (),
        .mrq1_ready  (1'b0),
        .mrq1_addr   (),
        .lane0_valid (1'b0),
        .lane0_data  (128'd0),
        .lane1_valid (1'b0),
        .lane1_data  (128'd0),
        .lane2_valid (1'b0),
        .lane2_data  (128'd0),
        .lane3_valid (1'b0),
        .lane3_data  (128'd0),
        .scan_en     (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    always #(PERIOD / 2) shift_clock = ~shift_clock;

    // ==========================================================================
    // Stimulus and check
    // ==========================================================================

    // Lengths and output inversion of the chains come from the netlist trace
    reg     [32*CHAINS-1:0] lengths;
    reg     [CHAINS-1:0]    inverted;
    integer                 cycles;
    integer                 packet;

    reg     [HISTORY-1:0] sent     [0:CHAINS-1];
    reg     [31:0]        state    [0:CHAINS-1];
    integer               checked  [0:CHAINS-1];
    integer               errors   [0:CHAINS-1];
    integer               first    [0:CHAINS-1];
    reg                   expected [0:CHAINS-1];
    reg                   observed [0:CHAINS-1];

    integer chain;
    integer cycle;
    integer length;
    integer index;
    reg     want;

    function [31:0] xorshift(input [31:0] value);
        reg [31:0] next;
        begin
            next     = value ^ (value << 13);
            next     = next ^ (next >> 17);
            xorshift = next ^ (next << 5);
        end
    endfunction

    // Each chain gets a packet of random bits followed by zeros, and every
    // bit that reaches scan_out is checked. The packet is kept short
    // because every toggle re-evaluates the logic behind the flops it
    // passes, and chains full of random data make the run ten times longer.
    // A chain of length 0 failed the trace and is not driven. The data pin
    // changes and is sampled at the falling edge.
    initial begin
        if (!$value$plusargs("lengths=%h", lengths) ||
            !$value$plusargs("inverted=%b", inverted) ||
            !$value$plusargs("packet=%d", packet) ||
            !$value$plusargs("cycles=%d", cycles) || cycles > HISTORY) begin
            $display("result error: lengths, inverted, packet and cycles up to %0d must be given",
                     HISTORY);
            $finish;
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            state[chain]   = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
            checked[chain] = 0;
            errors[chain]  = 0;
            first[chain]   = -1;
        end

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                length = lengths[32*chain +: 32];
                index  = cycle - length;

                if (length > 0 && index >= 0 && index < cycles - length) begin
                    want = sent[chain][index] ^ inverted[chain];
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[chain] !== want) begin
                        if (errors[chain] == 0) begin
                            first[chain]    = index;
                            expected[chain] = want;
                            observed[chain] = scan_out[chain];
                        end
                        errors[chain] = errors[chain] + 1;
                    end
                end

                state[chain]       = xorshift(state[chain]);
                sent[chain][cycle] = length > 0 && cycle < packet && state[chain][0];
                scan_in[chain]     = sent[chain][cycle];
            end
            #PERIOD;
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1)
            $display("result %0d %0d %0d %0d %b %b", chain, checked[chain], errors[chain],
                     first[chain], expected[chain], observed[chain]);
        $display("result end");
        $finish;
    end

endmodule
