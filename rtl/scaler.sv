// ============================================================================
// scaler.sv : row sum times BF16 scale, rounded to FP32
// ============================================================================

module scaler (
    input  logic            clk,
    input  logic            test_enable,

    // row end (E7)
    input  logic            row_end,
    input  logic [31:0]     row_sum,
    input  logic [15:0]     row_scale,
    input  logic [1:0]      row_pass,
    input  logic [7:0]      row_tag,
    input  logic            row_job_last,
    input  logic            row_marker,
    input  logic [1:0]      row_code,

    // result (E10)
    output logic            result_valid,
    output logic [31:0]     result_value,
    output logic [7:0]      result_tag,
    output logic            result_job_last,
    output logic [1:0]      result_pass,
    output logic            result_marker,
    output logic [1:0]      result_code
);

    localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

    function automatic logic [5:0] leading_zeros(input logic [31:0] value);
        logic [5:0] count;
        count = 6'd32;
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            if (value[bit_index]) begin
                count = 6'(31 - bit_index);
            end
        end
        return count;
    endfunction

    function automatic logic [4:0] trailing_zeros(input logic [31:0] value);
        logic [4:0] count;
        count = 5'd0;
        for (int bit_index = 31; bit_index >= 0; bit_index--) begin
            if (value[bit_index]) begin
                count = 5'(bit_index);
            end
        end
        return count;
    endfunction

    function automatic logic [1:0][39:0] compress(input logic [39:0] a, input logic [39:0] b,
                                                  input logic [39:0] c);
        compress[0] = a ^ b ^ c;
        compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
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
    // Control, E8 to E10
    // ------------------------------------------------------------------------

    // Every row end is passed on. Only single and last passes need the
    // arithmetic, so the data registers are gated by that.
    logic       convert_valid;
    logic       convert_marker;
    logic       multiply_valid;
    logic       multiply_marker;
    logic       convert_needed;
    logic       multiply_needed;
    logic       result_needed;
    logic [7:0] convert_tag;
    logic       convert_job_last;
    logic [1:0] convert_pass;
    logic [1:0] convert_code;
    logic [7:0] multiply_tag;
    logic       multiply_job_last;
    logic [1:0] multiply_pass;
    logic [1:0] multiply_code;
    logic [2:0] control_clk;
    logic [2:0] data_clk;

    assign convert_needed = row_end & ((row_pass == 2'd0) | (row_pass == 2'd3));

    always_ff @(posedge clk) begin
        convert_valid   <= row_end;
        convert_marker  <= row_marker;
        multiply_valid  <= convert_valid;
        multiply_marker <= convert_marker;
        result_valid    <= multiply_valid;
        result_marker   <= multiply_marker;
        multiply_needed <= convert_needed;
        result_needed   <= multiply_needed;
    end

    clock_gate u_gate_control8 (
        .clk         (clk),
        .enable      (row_end | row_marker),
        .test_enable (test_enable),
        .gated_clk   (control_clk[0])
    );

    clock_gate u_gate_control9 (
        .clk         (clk),
        .enable      (convert_valid | convert_marker),
        .test_enable (test_enable),
        .gated_clk   (control_clk[1])
    );

    clock_gate u_gate_control10 (
        .clk         (clk),
        .enable      (multiply_valid | multiply_marker),
        .test_enable (test_enable),
        .gated_clk   (control_clk[2])
    );

    always_ff @(posedge control_clk[0]) begin
        convert_tag      <= row_tag;
        convert_job_last <= row_job_last;
        convert_pass     <= row_pass;
        convert_code     <= row_code;
    end

    always_ff @(posedge control_clk[1]) begin
        multiply_tag      <= convert_tag;
        multiply_job_last <= convert_job_last;
        multiply_pass     <= convert_pass;
        multiply_code     <= convert_code;
    end

    always_ff @(posedge control_clk[2]) begin
        result_tag      <= multiply_tag;
        result_job_last <= multiply_job_last;
        result_pass     <= multiply_pass;
        result_code     <= multiply_code;
    end

    clock_gate u_gate_data8 (
        .clk         (clk),
        .enable      (convert_needed),
        .test_enable (test_enable),
        .gated_clk   (data_clk[0])
    );

    clock_gate u_gate_data9 (
        .clk         (clk),
        .enable      (multiply_needed),
        .test_enable (test_enable),
        .gated_clk   (data_clk[1])
    );

    clock_gate u_gate_data10 (
        .clk         (clk),
        .enable      (result_needed),
        .test_enable (test_enable),
        .gated_clk   (data_clk[2])
    );

    // ------------------------------------------------------------------------
    // Integer to float, E8
    // ------------------------------------------------------------------------

    // The magnitude is never formed. The ones' complement is normalized, and
    // the missing one of a negative sum comes back at E9 as an extra row,
    // the significand shifted by the same count.
    logic        negative;
    logic [31:0] complement;
    logic [5:0]  shift;

    assign negative   = row_sum[31];
    assign complement = row_sum ^ {32{negative}};
    assign shift      = leading_zeros(complement);

    logic        convert_sign;
    logic        convert_zero;
    logic        convert_negative;
    logic [31:0] convert_mantissa;
    logic [5:0]  convert_shift;
    logic [4:0]  convert_trailing;
    logic [7:0]  convert_exponent;
    logic [6:0]  convert_fraction;

    always_ff @(posedge data_clk[0]) begin
        convert_sign     <= negative ^ row_scale[15];
        convert_zero     <= (row_sum == 32'd0);
        convert_negative <= negative;
        convert_mantissa <= complement << shift[4:0];
        convert_shift    <= shift;
        convert_trailing <= trailing_zeros(row_sum);
        convert_exponent <= row_scale[14:7];
        convert_fraction <= row_scale[6:0];
    end

    // ------------------------------------------------------------------------
    // Significand product in carry-save form, E9
    // ------------------------------------------------------------------------

    logic [7:0]  significand;
    logic [39:0] row_term [8];
    logic [39:0] extra_term;

    assign significand = {1'b1, convert_fraction};
    assign extra_term  = convert_negative ? (40'(significand) << convert_shift) : 40'd0;

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_row
        assign row_term[bit_index] = 40'({32{significand[bit_index]}} & convert_mantissa) << bit_index;
    end

    logic [1:0][39:0] level1a;
    logic [1:0][39:0] level1b;
    logic [1:0][39:0] level2a;
    logic [1:0][39:0] level2b;
    logic [1:0][39:0] level3;
    logic [1:0][39:0] level4;
    logic [1:0][39:0] level5;

    assign level1a = compress(row_term[0], row_term[1], row_term[2]);
    assign level1b = compress(row_term[3], row_term[4], row_term[5]);
    assign level2a = compress(level1a[0], level1a[1], level1b[0]);
    assign level2b = compress(level1b[1], row_term[6], row_term[7]);
    assign level3  = compress(level2a[0], level2a[1], level2b[0]);
    assign level4  = compress(level3[0], level3[1], level2b[1]);
    assign level5  = compress(level4[0], level4[1], extra_term);

    // Sticky bits from trailing zeros: the product has as many as the sum,
    // the shift and the significand together.
    logic [6:0] trailing_total;

    assign trailing_total = 7'(convert_trailing) + 7'(convert_shift) + 7'(trailing_zeros(32'(significand)));

    // Biased FP32 exponent for a product below 2^39, and the two above it
    logic [8:0] exponent_base;

    assign exponent_base = 9'(convert_exponent) + 9'd31 - 9'(convert_shift);

    logic             multiply_sign;
    logic [1:0][39:0] multiply_product;
    logic             multiply_sticky_high;
    logic             multiply_sticky_low;
    logic [2:0][7:0]  multiply_exponent;
    logic [2:0]       multiply_overflow;
    logic             multiply_nan;
    logic             multiply_infinite;
    logic             multiply_zero;

    always_ff @(posedge data_clk[1]) begin
        multiply_sign        <= convert_sign;
        multiply_product     <= level5;
        multiply_sticky_high <= trailing_total < 7'd15;
        multiply_sticky_low  <= trailing_total < 7'd14;
        for (int increment = 0; increment < 3; increment++) begin
            multiply_exponent[increment] <= 8'(exponent_base + 9'(increment));
            multiply_overflow[increment] <= (exponent_base + 9'(increment)) >= 9'd255;
        end
        multiply_nan         <= (convert_exponent == 8'hFF) & ((convert_fraction != 7'd0) | convert_zero);
        multiply_infinite    <= (convert_exponent == 8'hFF) & (convert_fraction == 7'd0) & ~convert_zero;
        multiply_zero        <= (convert_exponent == 8'h00) | convert_zero;
    end

    // ------------------------------------------------------------------------
    // Round to nearest even, E10
    // ------------------------------------------------------------------------

    // The product is added three times in parallel: as it is, and with a half
    // unit added at either of the two possible rounding points. Rounding then
    // only selects, and needs no carry chain of its own.
    logic [1:0][39:0] with_half_low;
    logic [1:0][39:0] with_half_high;
    logic [39:0]      exact;
    logic [39:0]      rounded_low;
    logic [39:0]      rounded_high;

    assign with_half_low  = compress(multiply_product[0], multiply_product[1], 40'd1 << 15);
    assign with_half_high = compress(multiply_product[0], multiply_product[1], 40'd1 << 16);

    assign exact        = 40'(prefix_sum(64'(multiply_product[0]), 64'(multiply_product[1])));
    assign rounded_low  = 40'(prefix_sum(64'(with_half_low[0]), 64'(with_half_low[1])));
    assign rounded_high = 40'(prefix_sum(64'(with_half_high[0]), 64'(with_half_high[1])));

    logic        high;
    logic        round_low;
    logic        round_high;
    logic        carry_low;
    logic        carry_high;
    logic [22:0] fraction;
    logic [1:0]  step;
    logic [7:0]  exponent;
    logic        overflow;
    logic [31:0] value;

    assign high       = exact[39];
    assign round_low  = exact[14] & (multiply_sticky_low | exact[15]);
    assign round_high = exact[15] & (multiply_sticky_high | exact[16]);
    assign carry_low  = round_low & rounded_low[39];
    assign carry_high = round_high & ~rounded_high[39];

    always_comb begin
        if (high) begin
            fraction = round_high ? rounded_high[38:16] : exact[38:16];
            step     = carry_high ? 2'd2 : 2'd1;
        end else begin
            fraction = round_low ? rounded_low[37:15] : exact[37:15];
            step     = carry_low ? 2'd1 : 2'd0;
        end
    end

    assign exponent = multiply_exponent[step];
    assign overflow = multiply_overflow[step];

    always_comb begin
        if (multiply_nan) begin
            value = QUIET_NAN;
        end else if (multiply_infinite | (overflow & ~multiply_zero)) begin
            value = {multiply_sign, 8'hFF, 23'd0};
        end else if (multiply_zero) begin
            value = {multiply_sign, 31'd0};
        end else begin
            value = {multiply_sign, exponent, fraction};
        end
    end

    always_ff @(posedge data_clk[2]) begin
        result_value <= value;
    end

endmodule
