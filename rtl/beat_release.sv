// ============================================================================
// beat_release.sv : lockstep beat release, read pointers and drain
// ============================================================================

module beat_release (
    input  logic            clk,
    input  logic            core_reset,
    input  logic            mem_reset,

    // lane write pointers, Gray, one byte a lane (rck0..rck3)
    input  logic [31:0]     write_gray,

    // release, band copies and the master copy for the sequencer
    input  logic [3:0]      permit_band,
    input  logic            permit_master,
    output logic [3:0]      release_band,
    output logic            release_master,
    output logic [27:0]     read_address_band,
    output logic            beat_taken,

    // core reset drain
    output logic            drain_busy,

    // read credits to and from the request side (mclk)
    output logic [6:0]      freed_gray,
    input  logic [6:0]      issued_gray,
    input  logic            issue_idle,
    input  logic            issue_running
);

    localparam int COPIES = 5;
    localparam int MASTER = 4;

    // ========================================================================
    // Synchronizers
    // ========================================================================

    logic [31:0] write_gray_sync;
    logic [6:0]  issued_gray_sync;
    logic        issue_idle_sync;
    logic        issue_running_sync;

    sync_bits #(
        .WIDTH (32)
    ) u_sync_write (
        .clk (clk),
        .d   (write_gray),
        .q   (write_gray_sync)
    );

    sync_bits #(
        .WIDTH (9)
    ) u_sync_issue (
        .clk (clk),
        .d   ({issue_running, issue_idle, issued_gray}),
        .q   ({issue_running_sync, issue_idle_sync, issued_gray_sync})
    );

    // ========================================================================
    // Drain after a core reset
    // ========================================================================

    // The issued count and the idle level cross in separate synchronizers.
    // The count settles at least one mclk edge before idle rises, and idle
    // must be seen for three cycles before the count is trusted, so a late
    // count can never end the drain early.
    logic [6:0]  issued_count;
    logic [1:0]  idle_cycles;
    logic        drained;
    logic        drain_pending;
    logic        drain_next;
    logic [6:0]  freed_count;

    always_ff @(posedge clk) begin
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
            issued_count[bit_index] <= ^(issued_gray_sync >> bit_index);
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset || !issue_idle_sync) begin
            idle_cycles <= '0;
        end else if (idle_cycles != 2'd3) begin
            idle_cycles <= idle_cycles + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        drained <= (idle_cycles == 2'd3) && (issued_count == freed_count);
    end

    assign drain_next = drain_pending && !drained;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            drain_pending <= 1'b1;
        end else begin
            drain_pending <= drain_next;
        end
    end

    // The request side must also be out of both resets before a job enters
    always_ff @(posedge clk) begin
        if (core_reset) begin
            drain_busy <= 1'b1;
        end else begin
            drain_busy <= drain_next || !issue_running_sync;
        end
    end

    // ========================================================================
    // Band and master copies
    // ========================================================================

    // Every copy registers the same inputs, so all copies hold the same
    // pointers and release in the same cycle. Each band's test drives only
    // its own lane buffer and activation macros.
    logic [COPIES-1:0]  permit_copy;
    logic [COPIES-1:0]  drain_copy;
    logic [COPIES-1:0]  ready;
    logic [COPIES-1:0]  advance;
    logic [7:0]         read_pointer [COPIES];

    assign permit_copy = {permit_master, permit_band};

    // Each band keeps its own registers, so synthesis must not merge the copies
    for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
        logic [31:0] lane_gray;
        logic [7:0]  read_gray;
        logic [7:0]  step_gray;
        logic [7:0]  skip_pointer;
        logic [3:0]  hold_empty;
        logic [3:0]  step_empty;

        // Synchronized write pointers
        (* keep *)
        always_ff @(posedge clk) begin
            if (mem_reset) begin
                lane_gray <= '0;
            end else begin
                lane_gray <= write_gray_sync;
            end
        end

        // Drain level
        (* keep *)
        always_ff @(posedge clk) begin
            if (core_reset) begin
                drain_copy[copy] <= 1'b0;
            end else begin
                drain_copy[copy] <= drain_next;
            end
        end

        // Release test
        assign advance[copy] = ready[copy] && (permit_copy[copy] || drain_copy[copy]);

        // Read pointer, Gray now and one word on
        assign skip_pointer = read_pointer[copy] + 8'd2;

        (* keep *)
        always_ff @(posedge clk) begin
            if (mem_reset) begin
                read_pointer[copy] <= '0;
                read_gray          <= '0;
                step_gray          <= 8'd1;
            end else if (advance[copy]) begin
                read_pointer[copy] <= read_pointer[copy] + 8'd1;
                read_gray          <= step_gray;
                step_gray          <= skip_pointer ^ (skip_pointer >> 1);
            end
        end

        // Occupancy for the next cycle, every lane holding a word
        for (genvar lane = 0; lane < 4; lane++) begin : g_lane
            assign hold_empty[lane] = lane_gray[8*lane +: 8] == read_gray;
            assign step_empty[lane] = lane_gray[8*lane +: 8] == step_gray;
        end

        always_ff @(posedge clk) begin
            if (mem_reset) begin
                ready[copy] <= 1'b0;
            end else if (advance[copy]) begin
                ready[copy] <= !(|step_empty);
            end else begin
                ready[copy] <= !(|hold_empty);
            end
        end
    end

    assign release_band   = advance[3:0];
    assign release_master = ready[MASTER] && permit_master && !drain_copy[MASTER];

    for (genvar band = 0; band < 4; band++) begin : g_address
        assign read_address_band[7*band +: 7] = read_pointer[band][6:0];
    end

    // ========================================================================
    // Beat count and credit return
    // ========================================================================

    assign freed_count = read_pointer[MASTER][7:1];

    always_ff @(posedge clk) begin
        if (core_reset) begin
            beat_taken <= 1'b0;
        end else begin
            beat_taken <= release_master;
        end
    end

    always_ff @(posedge clk) begin
        if (mem_reset) begin
            freed_gray <= '0;
        end else begin
            freed_gray <= freed_count ^ (freed_count >> 1);
        end
    end

endmodule
