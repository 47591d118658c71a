// ==============================================================================
// scan_cells.v                   Delayed scan flops and the clock gates
// ==============================================================================

`timescale 1ps / 1ps

// The clock trees are zero-delay buffers, so leaf clocks rise in different
// delta cycles of one time step. The flops read from the kit's liberty
// update through nonblocking assignments, which already puts their outputs
// after every leaf edge. The 20 ps on QN keeps that order for a clock path
// or flop model that updates in the active region, where a flop on a late
// leaf would capture its neighbour's new value.

module SDFHx1_delayed (output QN, input D, SE, SI, CLK);
    wire captured;
    SDFHx1_ASAP7_75t_R flop (.QN(captured), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #20 QN = captured;
endmodule

module SDFHx2_delayed (output QN, input D, SE, SI, CLK);
    wire captured;
    SDFHx2_ASAP7_75t_R flop (.QN(captured), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #20 QN = captured;
endmodule

module SDFHx3_delayed (output QN, input D, SE, SI, CLK);
    wire captured;
    SDFHx3_ASAP7_75t_R flop (.QN(captured), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #20 QN = captured;
endmodule

module SDFHx4_delayed (output QN, input D, SE, SI, CLK);
    wire captured;
    SDFHx4_ASAP7_75t_R flop (.QN(captured), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #20 QN = captured;
endmodule

// The kit's clock gates are described by a state table, which read_liberty
// leaves out. Its latch is open while CLK is low.
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
    reg enabled;
    always @(CLK or ENA or SE)
        if (!CLK)
            enabled <= ENA | SE;
    assign GCLK = CLK & enabled;
endmodule

// The clock tree stage swaps every gate to the x2 drive, whose function is the same
module ICGx2_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
    ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
