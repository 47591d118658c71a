// ============================================================================
// lane_rx.sv : lane capture flops and lane buffer write side
// ============================================================================

module lane_rx (
    input  logic            clk,
    input  logic            reset,

    // read-data lane
    input  logic            lane_valid,
    input  logic [127:0]    lane_data,

    // lane buffer write port
    output logic            write_enable,
    output logic [6:0]      write_address,
    output logic [127:0]    write_data,

    // write pointer to the core
    output logic [7:0]      write_gray
);

    // ------------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------------

    // The lane pins go straight into these flops with no reset or enable,
    // because the input window leaves no room for logic in front of them.
    logic           capture_valid;
    logic [127:0]   capture_data;

    always_ff @(posedge clk) begin
        capture_valid <= lane_valid;
        capture_data  <= lane_data;
    end

    // ------------------------------------------------------------------------
    // Write pointer
    // ------------------------------------------------------------------------

    logic [7:0] write_pointer;
    logic [7:0] write_pointer_next;

    assign write_enable       = capture_valid && !reset;
    assign write_address      = write_pointer[6:0];
    assign write_data         = capture_data;
    assign write_pointer_next = write_pointer + 8'd1;

    // The Gray copy moves on the edge that writes the word, so the core
    // sees the word only on a later edge.
    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= '0;
            write_gray    <= '0;
        end else if (capture_valid) begin
            write_pointer <= write_pointer_next;
            write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

endmodule
