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

    // Priority tree, the value must not be zero
    function automatic logic [4:0] leading_zeros(input logic [31:0] value);
        logic [31:0]      zero  [6];
        logic [31:0][4:0] count [6];
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            zero[0][bit_index]  = ~value[bit_index];
            count[0][bit_index] = 5'd0;
        end
        for (int level = 1; level < 6; level++) begin
            zero[level]  = '0;
            count[level] = '0;
            for (int group = 0; group < (32 >> level); group++) begin
                zero[level][group]  = zero[level-1][2*group+1] & zero[level-1][2*group];
                count[level][group] = zero[level-1][2*group+1]
                                    ? (count[level-1][2*group] | 5'(1 << (level - 1)))
                                    : count[level-1][2*group+1];
            end
        end
        return count[5][0];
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

    // Kogge-Stone sum from per-bit generate and propagate
    function automatic logic [39:0] prefix_sum(input logic [39:0] generate_in, input logic [39:0] propagate_in);
        logic [39:0] generate_bits;
        logic [39:0] propagate_bits;
        generate_bits  = generate_in;
        propagate_bits = propagate_in;
        for (int distance = 1; distance < 40; distance = 2 * distance) begin
            generate_bits  = generate_bits | (propagate_bits & (generate_bits << distance));
            propagate_bits = propagate_bits & (propagate_bits << distance);
        end
        return propagate_in ^ (generate_bits << 1);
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
    // the significand shifted by the same count. The count comes from the
    // sign changes between neighbouring bits, so the sign bit does not fan
    // out ahead of the priority tree. It is one less than the leading zeros
    // of the complement, whose top bit is always clear.
    logic        negative;
    logic [30:0] complement;
    logic [31:0] sign_change;
    logic [4:0]  shift;
    logic [31:0] normalized [6];
    logic [39:0] extra [6];

    assign negative    = row_sum[31];
    assign complement  = row_sum[30:0] ^ {31{negative}};
    assign sign_change = {row_sum[31:1] ^ row_sum[30:0], 1'b1};
    assign shift       = leading_zeros(sign_change);

    // Coarse steps first, because the low count bits settle last
    always_comb begin
        normalized[0] = {complement, 1'b0};
        extra[0]      = negative ? {31'd0, 1'b1, row_scale[6:0], 1'b0} : 40'd0;
        for (int step = 0; step < 5; step++) begin
            normalized[step+1] = shift[4-step] ? (normalized[step] << (16 >> step)) : normalized[step];
            extra[step+1]      = shift[4-step] ? (extra[step] << (16 >> step)) : extra[step];
        end
    end

    logic        convert_sign;
    logic        convert_zero;
    logic [31:0] convert_mantissa;
    logic [39:0] convert_extra;
    logic [4:0]  convert_shift;
    logic [4:0]  convert_trailing;
    logic [7:0]  convert_exponent;
    logic [6:0]  convert_fraction;

    always_ff @(posedge data_clk[0]) begin
        convert_sign     <= negative ^ row_scale[15];
        convert_zero     <= (row_sum == 32'd0);
        convert_mantissa <= normalized[5];
        convert_extra    <= extra[5];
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

    assign significand = {1'b1, convert_fraction};

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_row
        assign row_term[bit_index] = 40'({32{significand[bit_index]}} & convert_mantissa) << bit_index;
    end

    // Nine rows in four levels
    logic [1:0][39:0] level1a;
    logic [1:0][39:0] level1b;
    logic [1:0][39:0] level1c;
    logic [1:0][39:0] level2a;
    logic [1:0][39:0] level2b;
    logic [1:0][39:0] level3;
    logic [1:0][39:0] level4;

    assign level1a = compress(row_term[0], row_term[1], row_term[2]);
    assign level1b = compress(row_term[3], row_term[4], row_term[5]);
    assign level1c = compress(row_term[6], row_term[7], convert_extra);
    assign level2a = compress(level1a[0], level1a[1], level1b[0]);
    assign level2b = compress(level1b[1], level1c[0], level1c[1]);
    assign level3  = compress(level2a[0], level2a[1], level2b[0]);
    assign level4  = compress(level3[0], level3[1], level2b[1]);

    // The product is added three times at E10: as it is, and with a unit
    // added at either of the two possible rounding points. The unit goes in
    // through one more carry-save level here, and the adders' generate and
    // propagate bits are registered. The three copies differ only around
    // bits 15 to 17, and the equal flops are merged in synthesis.
    logic [2:0][1:0][39:0] adder_input;

    for (genvar variant = 0; variant < 3; variant++) begin : g_variant
        localparam logic [39:0] ROUNDING_UNIT = (variant == 0) ? 40'd0 : (40'd1 << (14 + variant));

        assign adder_input[variant] = compress(level4[0], level4[1], ROUNDING_UNIT);
    end

    // Sticky bits from trailing zeros: the product has as many as the sum,
    // the normalizing shift and the significand together.
    logic [6:0] trailing_total;

    assign trailing_total = 7'(convert_trailing) + 7'(convert_shift) + 7'(trailing_zeros(32'(significand)));

    // Biased FP32 exponent for a product below 2^39, and the two above it
    logic [8:0] exponent_base;

    assign exponent_base = 9'(convert_exponent) + 9'd30 - 9'(convert_shift);

    logic       nan;
    logic       infinite;
    logic       zero;
    logic [2:0] overflow;

    assign nan      = (convert_exponent == 8'hFF) & ((convert_fraction != 7'd0) | convert_zero);
    assign infinite = (convert_exponent == 8'hFF) & (convert_fraction == 7'd0) & ~convert_zero;
    assign zero     = (convert_exponent == 8'h00) | convert_zero;

    for (genvar increment = 0; increment < 3; increment++) begin : g_overflow
        assign overflow[increment] = (exponent_base + 9'(increment)) >= 9'd255;
    end

    // Special cases are folded into the exponent field of each step. A carry
    // out of rounding leaves a zero fraction, so the fraction is cleared by
    // the step without that carry, and the third step needs no clear.
    logic             multiply_sign;
    logic             multiply_nan;
    logic [2:0][39:0] multiply_generate;
    logic [2:0][39:0] multiply_propagate;
    logic             multiply_sticky_high;
    logic             multiply_sticky_low;
    logic [2:0][7:0]  multiply_exponent;
    logic [1:0]       multiply_clear;
    logic [2:0][39:0] generate_next;
    logic [2:0][39:0] propagate_next;

    for (genvar variant = 0; variant < 3; variant++) begin : g_generate
        assign generate_next[variant]  = adder_input[variant][0] & adder_input[variant][1];
        assign propagate_next[variant] = adder_input[variant][0] ^ adder_input[variant][1];
    end

    always_ff @(posedge data_clk[1]) begin
        multiply_sign        <= convert_sign & ~nan;
        multiply_nan         <= nan;
        multiply_generate    <= generate_next;
        multiply_propagate   <= propagate_next;
        multiply_sticky_high <= trailing_total < 7'd14;
        multiply_sticky_low  <= trailing_total < 7'd13;
        for (int increment = 0; increment < 3; increment++) begin
            if (nan | infinite | (overflow[increment] & ~zero)) begin
                multiply_exponent[increment] <= 8'hFF;
            end else if (zero) begin
                multiply_exponent[increment] <= 8'h00;
            end else begin
                multiply_exponent[increment] <= 8'(exponent_base + 9'(increment));
            end
        end
        for (int increment = 0; increment < 2; increment++) begin
            multiply_clear[increment] <= nan | infinite | zero | overflow[increment];
        end
    end

    // ------------------------------------------------------------------------
    // Round to nearest even, E10
    // ------------------------------------------------------------------------

    // Rounding only selects among the three sums, and needs no carry chain
    // of its own.
    // verilator lint_off UNUSEDSIGNAL
    logic [39:0] exact;
    logic [39:0] rounded_low;
    logic [39:0] rounded_high;
    // verilator lint_on UNUSEDSIGNAL

    assign exact        = prefix_sum(multiply_generate[0], multiply_propagate[0]);
    assign rounded_low  = prefix_sum(multiply_generate[1], multiply_propagate[1]);
    assign rounded_high = prefix_sum(multiply_generate[2], multiply_propagate[2]);

    logic        high;
    logic        round_low;
    logic        round_high;
    logic        carry_low;
    logic        carry_high;
    logic [22:0] fraction_low;
    logic [22:0] fraction_high;
    logic [7:0]  exponent_low;
    logic [7:0]  exponent_high;

    assign high       = exact[39];
    assign round_low  = exact[14] & (multiply_sticky_low | exact[15]);
    assign round_high = exact[15] & (multiply_sticky_high | exact[16]);
    assign carry_low  = round_low & rounded_low[39];
    assign carry_high = round_high & ~rounded_high[39];

    // Both normalizations are completed, and the product's top bit picks one
    always_comb begin
        if (multiply_clear[0]) begin
            fraction_low = 23'd0;
        end else if (round_low) begin
            fraction_low = rounded_low[37:15];
        end else begin
            fraction_low = exact[37:15];
        end

        if (multiply_clear[1]) begin
            fraction_high = 23'd0;
        end else if (round_high) begin
            fraction_high = rounded_high[38:16];
        end else begin
            fraction_high = exact[38:16];
        end
    end

    assign exponent_low  = carry_low ? multiply_exponent[1] : multiply_exponent[0];
    assign exponent_high = carry_high ? multiply_exponent[2] : multiply_exponent[1];

    always_ff @(posedge data_clk[2]) begin
        result_value <= {multiply_sign,
                         high ? exponent_high : exponent_low,
                         multiply_nan | (high ? fraction_high[22] : fraction_low[22]),
                         high ? fraction_high[21:0] : fraction_low[21:0]};
    end

endmodule
