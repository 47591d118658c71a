// ==============================================================================
// four_state_tb.sv               Unknown control outputs after reset
// ==============================================================================

`timescale 1ps / 1ps

module four_state_tb;

    // ==========================================================================
    // Ports
    // ==========================================================================

    reg          clk_core   = 1'b0;
    reg          mclk       = 1'b0;
    reg          rck0       = 1'b0;
    reg          rck1       = 1'b0;
    reg          rck2       = 1'b0;
    reg          rck3       = 1'b0;
    reg          rst_core_n = 1'b1;
    reg          rst_mem_n  = 1'b1;

    reg          hreq_valid = 1'b0;
    wire         hreq_ready;
    reg  [1:0]   hreq_kind  = 2'd0;
    reg  [15:0]  hreq_addr  = 16'd0;
    reg  [511:0] hreq_data  = 512'd0;

    wire         hrsp_valid;
    reg          hrsp_ready = 1'b1;
    wire [1:0]   hrsp_kind;
    wire [7:0]   hrsp_tag;
    wire         hrsp_last;
    wire [511:0] hrsp_data;

    wire         mrq0_valid;
    reg          mrq0_ready = 1'b1;
    wire [31:0]  mrq0_addr;
    wire         mrq1_valid;
    reg          mrq1_ready = 1'b1;
    wire [31:0]  mrq1_addr;

    reg  [127:0] lane_data  = 128'd0;
    wire [9:0]   scan_out;

    toadfish_gemv dut (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .mclk        (mclk),
        .rst_mem_n   (rst_mem_n),
        .rck0        (rck0),
        .rck1        (rck1),
        .rck2        (rck2),
        .rck3        (rck3),
        .hreq_valid  (hreq_valid),
        .hreq_ready  (hreq_ready),
        .hreq_kind   (hreq_kind),
        .hreq_addr   (hreq_addr),
        .hreq_data   (hreq_data),
        .hrsp_valid  (hrsp_valid),
        .hrsp_ready  (hrsp_ready),
        .hrsp_kind   (hrsp_kind),
        .hrsp_tag    (hrsp_tag),
        .hrsp_last   (hrsp_last),
        .hrsp_data   (hrsp_data),
        .mrq0_valid  (mrq0_valid),
        .mrq0_ready  (mrq0_ready),
        .mrq0_addr   (mrq0_addr),
        .mrq1_valid  (mrq1_valid),
        .mrq1_ready  (mrq1_ready),
        .mrq1_addr   (mrq1_addr),
        .lane0_valid (1'b0),
        .lane0_data  (lane_data),
        .lane1_valid (1'b0),
        .lane1_data  (lane_data),
        .lane2_valid (1'b0),
        .lane2_data  (lane_data),
        .lane3_valid (1'b0),
        .lane3_data  (lane_data),
        .scan_en     (1'b0),
        .scan_in     (10'd0),
        .scan_out    (scan_out)
    );

    // ==========================================================================
    // Clocks
    // ==========================================================================

    always #444 clk_core = ~clk_core;
    always #625 mclk     = ~mclk;

    initial begin
        #170 forever #625 rck0 = ~rck0;
    end
    initial begin
        #480 forever #625 rck1 = ~rck1;
    end
    initial begin
        #820 forever #625 rck2 = ~rck2;
    end
    initial begin
        #1030 forever #625 rck3 = ~rck3;
    end

    // ==========================================================================
    // Checks
    // ==========================================================================

    reg     checking = 1'b0;
    integer errors   = 0;
    integer answers  = 0;

    always @(posedge clk_core) begin
        if (checking) begin
            if (hreq_ready !== 1'b0 && hreq_ready !== 1'b1) begin
                errors = errors + 1;
                $display("FOUR STATE FAIL %0t ps: hreq_ready is %b", $time, hreq_ready);
            end
            if (hrsp_valid !== 1'b0 && hrsp_valid !== 1'b1) begin
                errors = errors + 1;
                $display("FOUR STATE FAIL %0t ps: hrsp_valid is %b", $time, hrsp_valid);
            end
            if (hrsp_valid === 1'b1 && ((^hrsp_kind) === 1'bx || (^hrsp_last) === 1'bx)) begin
                errors = errors + 1;
                $display("FOUR STATE FAIL %0t ps: hrsp_kind %b hrsp_last %b with hrsp_valid", $time, hrsp_kind, hrsp_last);
            end
            if (hrsp_valid === 1'b1 && hrsp_ready)
                answers = answers + 1;
        end
    end

    always @(posedge mclk) begin
        if (checking) begin
            if ((^{mrq0_valid, mrq1_valid}) === 1'bx) begin
                errors = errors + 1;
                $display("FOUR STATE FAIL %0t ps: mrq0_valid %b mrq1_valid %b", $time, mrq0_valid, mrq1_valid);
            end
        end
    end

    // ==========================================================================
    // Sequence
    // ==========================================================================

    task send(input [1:0] kind, input [15:0] addr, input [511:0] data);
        begin
            @(negedge clk_core);
            hreq_valid = 1'b1;
            hreq_kind  = kind;
            hreq_addr  = addr;
            hreq_data  = data;
            @(posedge clk_core);
            while (hreq_ready !== 1'b1 && $time < 300000)
                @(posedge clk_core);
            @(negedge clk_core);
            hreq_valid = 1'b0;
        end
    endtask

    initial begin
        // Both resets for more than 16 cycles of every clock
        #50;
        rst_core_n = 1'b0;
        rst_mem_n  = 1'b0;
        #30000;
        rst_core_n = 1'b1;
        #10000;
        rst_mem_n  = 1'b1;
        checking   = 1'b1;

        repeat (100) @(posedge clk_core);

        // A register read of ID and a descriptor of zero rows
        send(2'd3, 16'h0000, 512'd0);
        send(2'd0, 16'h0000, {438'd0, 8'h5a, 2'd0, 8'd0, 8'd0, 16'd0, 32'h0010_0000});
        repeat (300) @(posedge clk_core);

        if (answers != 2) begin
            errors = errors + 1;
            $display("FOUR STATE FAIL: %0d responses, expected the ID answer and one INVALID status", answers);
        end
        if (errors == 0)
            $display("FOUR STATE PASS");
        else
            $display("FOUR STATE FAIL %0d errors", errors);
        $finish;
    end

endmodule
