// ============================================================================
// adder_tree.sv : column products to one beat sum
// ============================================================================

module adder_tree #(
    parameter int MAC_COLUMNS = 64
) (
    input  logic                        clk,
    input  logic                        test_enable,

    // products (E3)
    input  logic                        product_valid,
    input  logic [16*MAC_COLUMNS-1:0]   products,

    // beat sum (E6)
    output logic [31:0]                 sum
);

    // The tree stays in carry-save form up to the last stage, so only E6
    // holds a carry chain. Each 4:2 level halves the rows: two levels at E4,
    // three at E5, then one carry-propagate add at E6. Rows are 22 bits, the
    // width of the largest beat sum, and wrap consistently above it.
    localparam int ROWS0 = 64;
    localparam int ROWS2 = 16;
    localparam int BANDS = (MAC_COLUMNS + 15) / 16;

    typedef logic [21:0] row_t;

    function automatic logic [1:0][21:0] compress(input row_t a, input row_t b, input row_t c, input row_t d);
        row_t sum_a;
        row_t carry_a;
        sum_a       = a ^ b ^ c;
        carry_a     = ((a & b) | (a & c) | (b & c)) << 1;
        compress[0] = sum_a ^ carry_a ^ d;
        compress[1] = ((sum_a & carry_a) | (sum_a & d) | (carry_a & d)) << 1;
    endfunction

    // Kogge-Stone sum modulo 2^64, callers zero-extend and truncate
    function automatic logic [63:0] prefix_sum(input logic [63:0] a, input logic [63:0] b);
        logic [63:0] generate_bits;
        logic [63:0] propagate_bits;
        logic [63:0] half_sum;
        generate_bits  = a & b;
        propagate_bits = a ^ b;
        half_sum       = propagate_bits;
        for (int distance = 1; distance < 64; distance = 2 * distance) begin
            generate_bits  = generate_bits | (propagate_bits & (generate_bits << distance));
            propagate_bits = propagate_bits & (propagate_bits << distance);
        end
        return half_sum ^ (generate_bits << 1);
    endfunction

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    logic             level2_valid;
    logic             level5_valid;
    logic [BANDS-1:0] level2_clk;
    logic             level5_clk;
    logic             total_clk;

    always_ff @(posedge clk) begin
        level2_valid <= product_valid;
        level5_valid <= level2_valid;
    end

    for (genvar band = 0; band < BANDS; band++) begin : g_band_gate
        clock_gate u_gate_level2 (
            .clk         (clk),
            .enable      (product_valid),
            .test_enable (test_enable),
            .gated_clk   (level2_clk[band])
        );
    end

    clock_gate u_gate_level5 (
        .clk         (clk),
        .enable      (level2_valid),
        .test_enable (test_enable),
        .gated_clk   (level5_clk)
    );

    clock_gate u_gate_total (
        .clk         (clk),
        .enable      (level5_valid),
        .test_enable (test_enable),
        .gated_clk   (total_clk)
    );

    // ------------------------------------------------------------------------
    // Sign extension, missing columns padded with zero
    // ------------------------------------------------------------------------

    row_t [ROWS0-1:0] level0;

    for (genvar column = 0; column < ROWS0; column++) begin : g_term
        if (column < MAC_COLUMNS) begin : g_used
            assign level0[column] = {{6{products[16*column+15]}}, products[16*column +: 16]};
        end else begin : g_pad
            assign level0[column] = '0;
        end
    end

    // ------------------------------------------------------------------------
    // Levels 1 and 2, E4
    // ------------------------------------------------------------------------

    // Four rows per group of 16 columns, registered in that group's band
    row_t [ROWS2-1:0] level2;

    for (genvar group = 0; group < ROWS0 / 16; group++) begin : g_level2
        row_t [7:0] level1;
        row_t [3:0] reduced;

        for (genvar quad = 0; quad < 4; quad++) begin : g_level1
            assign level1[2*quad +: 2] = compress(level0[16*group + 4*quad],     level0[16*group + 4*quad + 1],
                                                  level0[16*group + 4*quad + 2], level0[16*group + 4*quad + 3]);
        end

        always_ff @(posedge level2_clk[group < BANDS ? group : 0]) begin
            reduced[1:0] <= compress(level1[0], level1[1], level1[2], level1[3]);
            reduced[3:2] <= compress(level1[4], level1[5], level1[6], level1[7]);
        end

        assign level2[4*group +: 4] = reduced;
    end

    // ------------------------------------------------------------------------
    // Levels 3 to 5, E5
    // ------------------------------------------------------------------------

    row_t [7:0] level3;
    row_t [3:0] level4;
    row_t [1:0] level5;

    for (genvar quad = 0; quad < 4; quad++) begin : g_level3
        assign level3[2*quad +: 2] = compress(level2[4*quad], level2[4*quad + 1], level2[4*quad + 2], level2[4*quad + 3]);
    end

    assign level4[1:0] = compress(level3[0], level3[1], level3[2], level3[3]);
    assign level4[3:2] = compress(level3[4], level3[5], level3[6], level3[7]);

    always_ff @(posedge level5_clk) begin
        level5 <= compress(level4[0], level4[1], level4[2], level4[3]);
    end

    // ------------------------------------------------------------------------
    // Carry-propagate add, E6
    // ------------------------------------------------------------------------

    row_t total;

    always_ff @(posedge total_clk) begin
        total <= row_t'(prefix_sum(64'(level5[0]), 64'(level5[1])));
    end

    assign sum = {{10{total[21]}}, total};

endmodule
