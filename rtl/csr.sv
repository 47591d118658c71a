// ============================================================================
// csr.sv : control, status, counters and error flags
// ============================================================================

module csr #(
    parameter int MAC_COLUMNS = 64
) (
    input  logic            clk,
    input  logic            reset,

    // Register writes from host_rx
    input  logic            reg_write,
    input  logic [15:0]     reg_address,
    input  logic [31:0]     reg_write_data,

    // Read port, sampled by rsp_pack
    input  logic [15:0]     read_address,
    input  logic            read_strobe,
    output logic [31:0]     read_data,

    // Events
    input  logic            job_accepted,
    input  logic            response_last_left,
    input  logic            beat_taken,
    input  logic            event_invalid,
    input  logic            event_aborted,

    output logic            pause
);

    localparam logic [15:0] ADDRESS_ID        = 16'h0000;
    localparam logic [15:0] ADDRESS_CONTROL   = 16'h0001;
    localparam logic [15:0] ADDRESS_STATUS    = 16'h0002;
    localparam logic [15:0] ADDRESS_JOBS_DONE = 16'h0003;
    localparam logic [15:0] ADDRESS_ERROR     = 16'h0004;
    localparam logic [15:0] ADDRESS_BEATS     = 16'h0005;
    localparam logic [15:0] ADDRESS_SCRATCH   = 16'h0006;

    localparam logic [7:0]  REVISION          = 8'h02;
    localparam logic [31:0] ID_VALUE          = {16'h5447, REVISION, MAC_COLUMNS[7:0]};

    // Counters advance in segments whose carries are kept in registers
    localparam int          SEGMENT           = 8;
    localparam int          SEGMENTS          = 32 / SEGMENT;

    // Bits below a segment, whose carry is set when they are all ones
    function automatic logic [31:0] low_mask(input int segment);
        return (32'd1 << (SEGMENT * segment)) - 32'd1;
    endfunction

    logic [3:0]     error;
    logic [31:0]    scratch;

    // ========================================================================
    // Delayed departures
    // ========================================================================

    // response_last_left follows hrsp_ready, which arrives late in the cycle.
    // PENDING and JOBS_DONE take it one cycle late from this register, and
    // a read picks among registered neighbours of the delayed counts, so
    // hrsp_ready only steers a small multiplexer.
    logic           left_delayed;

    always_ff @(posedge clk) begin
        if (reset) begin
            left_delayed <= 1'b0;
        end else begin
            left_delayed <= response_last_left;
        end
    end

    // ========================================================================
    // PENDING
    // ========================================================================

    // pending_base is PENDING + left_delayed
    logic [7:0]     pending_minus_two;
    logic [7:0]     pending_minus_one;
    logic [7:0]     pending_base;
    logic [7:0]     pending_plus_one;
    logic           pending_up;
    logic           pending_down;
    logic [7:0]     pending_stay;
    logic [7:0]     pending_left;

    assign pending_up   = job_accepted && !left_delayed;
    assign pending_down = !job_accepted && left_delayed;

    always_ff @(posedge clk) begin
        if (reset) begin
            pending_minus_two <= 8'hfe;
            pending_minus_one <= 8'hff;
            pending_base      <= 8'd0;
            pending_plus_one  <= 8'd1;
        end else if (pending_up) begin
            pending_minus_two <= pending_minus_one;
            pending_minus_one <= pending_base;
            pending_base      <= pending_plus_one;
            pending_plus_one  <= pending_plus_one + 8'd1;
        end else if (pending_down) begin
            pending_minus_two <= pending_minus_two - 8'd1;
            pending_minus_one <= pending_minus_two;
            pending_base      <= pending_minus_one;
            pending_plus_one  <= pending_base;
        end
    end

    // Sampled value, pending_base + job_accepted - left_delayed - response_last_left
    always_comb begin
        case ({pending_up, pending_down})
            2'b10:   pending_stay = pending_plus_one;
            2'b01:   pending_stay = pending_minus_one;
            default: pending_stay = pending_base;
        endcase
        case ({pending_up, pending_down})
            2'b10:   pending_left = pending_base;
            2'b01:   pending_left = pending_minus_two;
            default: pending_left = pending_minus_one;
        endcase
    end

    // ========================================================================
    // JOBS_DONE
    // ========================================================================

    // jobs_done_base is JOBS_DONE - left_delayed
    logic [31:0]    jobs_done_base;
    logic [31:0]    jobs_done_one;
    logic [31:0]    jobs_done_two;
    logic [31:0]    jobs_done_stay;
    logic [31:0]    jobs_done_left;
    logic [31:0]    jobs_done_step;
    logic [SEGMENTS-1:1] jobs_done_carry;
    logic [SEGMENTS-1:1] jobs_done_carry_next;
    logic [SEGMENTS-1:0] jobs_done_carry_in;

    assign jobs_done_carry_in = {jobs_done_carry, 1'b1};

    always_comb begin
        for (int segment = 0; segment < SEGMENTS; segment++) begin
            jobs_done_step[SEGMENT*segment +: SEGMENT] = jobs_done_two[SEGMENT*segment +: SEGMENT]
                                                         + {{(SEGMENT-1){1'b0}}, jobs_done_carry_in[segment]};
        end
        for (int segment = 1; segment < SEGMENTS; segment++) begin
            jobs_done_carry_next[segment] = ((jobs_done_two & low_mask(segment)) == (low_mask(segment) - 32'd1));
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            jobs_done_base  <= 32'd0;
            jobs_done_one   <= 32'd1;
            jobs_done_two   <= 32'd2;
            jobs_done_carry <= '0;
        end else if (left_delayed) begin
            jobs_done_base  <= jobs_done_one;
            jobs_done_one   <= jobs_done_two;
            jobs_done_two   <= jobs_done_step;
            jobs_done_carry <= jobs_done_carry_next;
        end
    end

    // Sampled value, jobs_done_base + left_delayed + response_last_left
    assign jobs_done_stay = left_delayed ? jobs_done_one : jobs_done_base;
    assign jobs_done_left = left_delayed ? jobs_done_two : jobs_done_one;

    // ========================================================================
    // BEATS
    // ========================================================================

    logic [31:0]    beats;
    logic [31:0]    beats_next;
    logic [SEGMENTS-1:1] beats_carry;
    logic [SEGMENTS-1:1] beats_carry_next;
    logic [SEGMENTS-1:0] beats_carry_in;

    assign beats_carry_in = {beats_carry, 1'b1} & {SEGMENTS{beat_taken}};

    always_comb begin
        for (int segment = 0; segment < SEGMENTS; segment++) begin
            beats_next[SEGMENT*segment +: SEGMENT] = beats[SEGMENT*segment +: SEGMENT]
                                                     + {{(SEGMENT-1){1'b0}}, beats_carry_in[segment]};
        end
        for (int segment = 1; segment < SEGMENTS; segment++) begin
            beats_carry_next[segment] = beat_taken ? ((beats & low_mask(segment)) == (low_mask(segment) - 32'd1))
                                                   : beats_carry[segment];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            beats       <= 32'd0;
            beats_carry <= '0;
        end else begin
            beats       <= beats_next;
            beats_carry <= beats_carry_next;
        end
    end

    // ========================================================================
    // Error flags
    // ========================================================================

    logic           write_unmapped;
    logic           write_read_only;
    logic           read_unmapped;
    logic [3:0]     error_set;
    logic [3:0]     error_clear;
    logic [3:0]     error_kept;
    logic [3:0]     error_read;

    assign write_unmapped  = reg_write && (reg_address > ADDRESS_SCRATCH);
    assign write_read_only = reg_write && ((reg_address == ADDRESS_ID) || (reg_address == ADDRESS_STATUS)
                                          || (reg_address == ADDRESS_JOBS_DONE) || (reg_address == ADDRESS_BEATS));
    assign read_unmapped   = read_strobe && (read_address > ADDRESS_SCRATCH);
    assign error_set       = {write_read_only, write_unmapped || read_unmapped, event_aborted, event_invalid};
    assign error_clear     = (reg_write && (reg_address == ADDRESS_ERROR)) ? reg_write_data[3:0] : 4'b0000;
    assign error_kept      = error & ~error_clear;

    // A read of ERROR is never unmapped, so its answer leaves out
    // read_unmapped and with it the path from hrsp_ready.
    assign error_read      = error_kept | {write_read_only, write_unmapped, event_aborted, event_invalid};

    // ========================================================================
    // Control registers
    // ========================================================================

    always_ff @(posedge clk) begin
        if (reset) begin
            pause   <= 1'b0;
            error   <= '0;
            scratch <= '0;
        end else begin
            error <= error_kept | error_set;
            if (reg_write && (reg_address == ADDRESS_CONTROL)) begin
                pause <= reg_write_data[0];
            end
            if (reg_write && (reg_address == ADDRESS_SCRATCH)) begin
                scratch <= reg_write_data;
            end
        end
    end

    // ========================================================================
    // Read port
    // ========================================================================

    // An answer takes the values that the registers get on its sampling edge,
    // so a last response accepted on that edge and the events of that cycle
    // are counted. A register write never meets a sampled read. Both
    // candidate words are built from registers, and response_last_left picks
    // one at the end.
    logic [31:0]    read_stay;
    logic [31:0]    read_left;

    always_comb begin
        case (read_address)
            ADDRESS_ID:        read_stay = ID_VALUE;
            ADDRESS_CONTROL:   read_stay = {31'd0, pause};
            ADDRESS_STATUS:    read_stay = {24'd0, pending_stay};
            ADDRESS_JOBS_DONE: read_stay = jobs_done_stay;
            ADDRESS_ERROR:     read_stay = {28'd0, error_read};
            ADDRESS_BEATS:     read_stay = beats_next;
            ADDRESS_SCRATCH:   read_stay = scratch;
            default:           read_stay = 32'd0;
        endcase
    end

    always_comb begin
        read_left = read_stay;
        if (read_address == ADDRESS_STATUS) begin
            read_left = {24'd0, pending_left};
        end
        if (read_address == ADDRESS_JOBS_DONE) begin
            read_left = jobs_done_left;
        end
    end

    assign read_data = response_last_left ? read_left : read_stay;

    // ========================================================================
    // Checks
    // ========================================================================

    // The neighbours only agree once a reset has set them
    logic           reset_seen;
    logic           checking;

    always_ff @(posedge clk) begin
        if (reset) begin
            reset_seen <= 1'b1;
        end
    end

    assign checking = (reset === 1'b0) && (reset_seen === 1'b1);

    always_ff @(posedge clk) begin
        if (checking) begin
            assert ((pending_minus_two == pending_base - 8'd2) && (pending_minus_one == pending_base - 8'd1)
                    && (pending_plus_one == pending_base + 8'd1))
                else $error("csr: PENDING neighbours out of step");
            assert ((jobs_done_one == jobs_done_base + 32'd1) && (jobs_done_two == jobs_done_base + 32'd2))
                else $error("csr: JOBS_DONE neighbours out of step");
        end
    end

    for (genvar segment = 1; segment < SEGMENTS; segment++) begin : g_carry_check
        always_ff @(posedge clk) begin
            if (checking) begin
                assert (beats_carry[segment] == (&beats[SEGMENT*segment-1:0]))
                    else $error("csr: BEATS carry out of step");
                assert (jobs_done_carry[segment] == (&jobs_done_two[SEGMENT*segment-1:0]))
                    else $error("csr: JOBS_DONE carry out of step");
            end
        end
    end

endmodule
