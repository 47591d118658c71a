// ============================================================================
// mac_array.sv : signed 8 x 8 multiplier columns
// ============================================================================

module mac_array #(
    parameter int MAC_COLUMNS = 64
) (
    input  logic                        clk,
    input  logic                        test_enable,

    // released beat (C1)
    input  logic [8*MAC_COLUMNS-1:0]    weights,
    input  logic [8*MAC_COLUMNS-1:0]    activations,
    input  logic                        beat_valid,
    input  logic                        beat_first,
    input  logic                        beat_last,
    input  logic [9:0]                  beat_row,
    input  logic [15:0]                 beat_scale,
    input  logic [1:0]                  beat_pass,
    input  logic [7:0]                  beat_tag,
    input  logic                        beat_job_last,
    input  logic                        beat_marker,
    input  logic [1:0]                  beat_code,

    // products and beat control (E3)
    output logic [16*MAC_COLUMNS-1:0]   products,
    output logic                        product_valid,
    output logic                        product_first,
    output logic                        product_last,
    output logic [9:0]                  product_row,
    output logic [15:0]                 product_scale,
    output logic [1:0]                  product_pass,
    output logic [7:0]                  product_tag,
    output logic                        product_job_last,
    output logic                        product_marker,
    output logic [1:0]                  product_code
);

    localparam int BANDS = (MAC_COLUMNS + 15) / 16;

    typedef struct packed {
        logic        first;
        logic        last;
        logic [9:0]  row;
        logic [15:0] scale;
        logic [1:0]  pass;
        logic [7:0]  tag;
        logic        job_last;
        logic [1:0]  code;
    } control_t;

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

    logic             operand_valid;
    logic             partial_valid;
    logic             operand_marker;
    logic             partial_marker;
    logic [BANDS-1:0] operand_clk;
    logic [BANDS-1:0] partial_clk;
    logic [BANDS-1:0] product_clk;
    logic [2:0]       control_clk;

    for (genvar band = 0; band < BANDS; band++) begin : g_band_gate
        clock_gate u_gate_operand (
            .clk         (clk),
            .enable      (beat_valid),
            .test_enable (test_enable),
            .gated_clk   (operand_clk[band])
        );

        clock_gate u_gate_partial (
            .clk         (clk),
            .enable      (operand_valid),
            .test_enable (test_enable),
            .gated_clk   (partial_clk[band])
        );

        clock_gate u_gate_product (
            .clk         (clk),
            .enable      (partial_valid),
            .test_enable (test_enable),
            .gated_clk   (product_clk[band])
        );
    end

    clock_gate u_gate_control1 (
        .clk         (clk),
        .enable      (beat_valid | beat_marker),
        .test_enable (test_enable),
        .gated_clk   (control_clk[0])
    );

    clock_gate u_gate_control2 (
        .clk         (clk),
        .enable      (operand_valid | operand_marker),
        .test_enable (test_enable),
        .gated_clk   (control_clk[1])
    );

    clock_gate u_gate_control3 (
        .clk         (clk),
        .enable      (partial_valid | partial_marker),
        .test_enable (test_enable),
        .gated_clk   (control_clk[2])
    );

    // ------------------------------------------------------------------------
    // Beat control, E1 to E3
    // ------------------------------------------------------------------------

    // Valid and marker bits run on the free clock so that a gated stage never
    // holds a stale copy of them.
    always_ff @(posedge clk) begin
        operand_valid  <= beat_valid;
        operand_marker <= beat_marker;
        partial_valid  <= operand_valid;
        partial_marker <= operand_marker;
        product_valid  <= partial_valid;
        product_marker <= partial_marker;
    end

    control_t operand_control;
    control_t partial_control;
    control_t product_control;

    always_ff @(posedge control_clk[0]) begin
        operand_control.first    <= beat_first;
        operand_control.last     <= beat_last;
        operand_control.row      <= beat_row;
        operand_control.scale    <= beat_scale;
        operand_control.pass     <= beat_pass;
        operand_control.tag      <= beat_tag;
        operand_control.job_last <= beat_job_last;
        operand_control.code     <= beat_code;
    end

    always_ff @(posedge control_clk[1]) begin
        partial_control <= operand_control;
    end

    always_ff @(posedge control_clk[2]) begin
        product_control <= partial_control;
    end

    assign product_first    = product_control.first;
    assign product_last     = product_control.last;
    assign product_row      = product_control.row;
    assign product_scale    = product_control.scale;
    assign product_pass     = product_control.pass;
    assign product_tag      = product_control.tag;
    assign product_job_last = product_control.job_last;
    assign product_code     = product_control.code;

    // ------------------------------------------------------------------------
    // Multiplier columns
    // ------------------------------------------------------------------------

    for (genvar column = 0; column < MAC_COLUMNS; column++) begin : g_column
        logic [7:0]  weight;
        logic [7:0]  activation;
        logic [15:0] partial_sum;
        logic [15:0] partial_carry;
        logic [15:0] product;

        // Operands, E1
        always_ff @(posedge operand_clk[column/16]) begin
            weight     <= weights[8*column +: 8];
            activation <= activations[8*column +: 8];
        end

        // Radix-4 Booth digits of the activation. A negative digit inverts
        // its row, and the missing one is added in a row of its own.
        logic [3:0]       digit_one;
        logic [3:0]       digit_two;
        logic [3:0]       digit_negative;
        logic [8:0]       recode;
        logic [3:0][15:0] row;
        logic [15:0]      negative_row;

        assign recode = {activation, 1'b0};

        for (genvar digit = 0; digit < 4; digit++) begin : g_digit
            logic [2:0] bits;
            logic [8:0] magnitude;
            logic [8:0] selected;

            assign bits                  = recode[2*digit +: 3];
            assign digit_one[digit]      = bits[1] ^ bits[0];
            assign digit_two[digit]      = (bits == 3'b011) | (bits == 3'b100);
            assign digit_negative[digit] = bits[2];

            assign magnitude = ({9{digit_one[digit]}} & {weight[7], weight})
                             | ({9{digit_two[digit]}} & {weight, 1'b0});

            assign selected   = magnitude ^ {9{digit_negative[digit]}};
            assign row[digit] = {{7{selected[8]}}, selected} << (2*digit);
        end

        assign negative_row = {9'b0, digit_negative[3], 1'b0, digit_negative[2], 1'b0,
                               digit_negative[1], 1'b0, digit_negative[0]};

        // Five rows to two
        logic [15:0] sum_a;
        logic [15:0] carry_a;
        logic [15:0] sum_b;
        logic [15:0] carry_b;

        assign sum_a   = row[0] ^ row[1] ^ row[2];
        assign carry_a = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
        assign sum_b   = row[3] ^ negative_row ^ sum_a;
        assign carry_b = ((row[3] & negative_row) | (row[3] & sum_a) | (negative_row & sum_a)) << 1;

        // Partial products, E2
        always_ff @(posedge partial_clk[column/16]) begin
            partial_sum   <= sum_b ^ carry_a ^ carry_b;
            partial_carry <= ((sum_b & carry_a) | (sum_b & carry_b) | (carry_a & carry_b)) << 1;
        end

        // Product, E3
        always_ff @(posedge product_clk[column/16]) begin
            product <= 16'(prefix_sum(64'(partial_sum), 64'(partial_carry)));
        end

        assign products[16*column +: 16] = product;
    end

endmodule
