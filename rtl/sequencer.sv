// ============================================================================
// sequencer.sv : job stream walker, scale store and release permit
// ============================================================================

module sequencer (
    input  logic            clk,
    input  logic            core_reset,
    input  logic            mem_reset_core,

    // compute half of the queue head
    input  logic            descriptor_valid,
    input  logic [43:0]     descriptor,
    output logic            descriptor_pop,

    // host port levels
    input  logic            job_push,
    output logic            stream_idle,
    output logic            abort_busy,

    // release loop
    input  logic            release_master,
    output logic [3:0]      permit_band,
    output logic            permit_master,
    output logic [31:0]     act_address_band,

    // lane buffer outputs in C1
    input  logic [511:0]    beat_data,

    // released beat or marker, valid in C1
    output logic            beat_valid,
    output logic            beat_first,
    output logic            beat_last,
    output logic [9:0]      beat_row,
    output logic [15:0]     beat_scale,
    output logic [1:0]      beat_pass,
    output logic [7:0]      beat_tag,
    output logic            beat_job_last,
    output logic            beat_marker,
    output logic [1:0]      beat_code,

    // response path
    output logic            response_reserve,
    input  logic            response_room,
    input  logic            response_last_ok,
    output logic            event_invalid,
    output logic            event_aborted,
    output logic            job_last_release
);

    // One-hot phase bits
    localparam int EMPTY  = 0;
    localparam int SCALE0 = 1;
    localparam int SCALE1 = 2;
    localparam int ROW    = 3;
    localparam int PAD    = 4;
    localparam int MARKER = 5;

    // ========================================================================
    // Next job
    // ========================================================================

    logic           prefetch_full;
    logic [42:0]    prefetch;
    logic [15:0]    prefetch_rows;
    logic [7:0]     prefetch_width_m1;
    logic [7:0]     prefetch_act_line;
    logic [1:0]     prefetch_pass;
    logic [7:0]     prefetch_tag;
    logic           prefetch_invalid;
    logic           prefetch_marker;

    assign prefetch_rows     = prefetch[15:0];
    assign prefetch_width_m1 = prefetch[23:16];
    assign prefetch_act_line = prefetch[31:24];
    assign prefetch_pass     = prefetch[33:32];
    assign prefetch_tag      = prefetch[41:34];
    assign prefetch_invalid  = prefetch[42];

    // Pop only into an empty register, so the queue's read address never
    // waits for the release loop.
    assign descriptor_pop = descriptor_valid && !prefetch_full;

    // A job that is invalid, or was aborted before it entered the queue,
    // ends with a marker alone
    always_ff @(posedge clk) begin
        if (descriptor_pop) begin
            prefetch        <= descriptor[42:0];
            prefetch_marker <= descriptor[42] || descriptor[43];
        end
    end

    // ========================================================================
    // Stream position
    // ========================================================================

    logic [5:0]     phase;
    logic [7:0]     job_width_m1;
    logic [7:0]     job_act_line;
    logic [1:0]     job_pass;
    logic [7:0]     job_tag;
    logic           job_flits;
    logic           job_pad;
    logic           job_width_one;
    logic           job_width_two;
    logic           job_aborted;

    logic [7:0]     beats_left;
    logic           last_beat;
    logic           penult_beat;
    logic           first_beat;
    logic [9:0]     row;
    logic [15:0]    rows_left;
    logic           last_row;
    logic           penult_row;

    logic           abort_mode;
    logic           marker_go;

    // Decode of the present position
    logic           row_end;
    logic           inside_row;
    logic           new_row;
    logic           group_end;
    logic           job_end;
    logic           abort_convert;
    logic           step;
    logic           load;
    logic           reserve_now;
    logic           reserve_new_row;

    assign row_end         = phase[ROW] && last_beat;
    assign inside_row      = phase[ROW] && !last_beat;
    assign new_row         = row_end && !last_row;
    assign group_end       = &row[5:0];
    assign job_end         = phase[EMPTY] || phase[PAD] || phase[MARKER] || (row_end && last_row && !job_pad);
    assign abort_convert   = abort_mode && (phase[SCALE0] || phase[SCALE1] || phase[ROW]);
    assign load            = job_end && prefetch_full && !abort_convert;
    assign reserve_now     = last_row || (job_flits && (row[3:0] == 4'd15));
    assign reserve_new_row = penult_row || (job_flits && (row[3:0] == 4'd14));

    // Release and marker issue move on, so does an empty or aborted position
    assign step = release_master || marker_go || phase[EMPTY] || (abort_mode && (phase[PAD] || abort_convert));

    logic [5:0]     following_phase;

    always_comb begin
        following_phase = '0;
        if (abort_convert) begin
            following_phase[MARKER] = 1'b1;
        end else if (job_end) begin
            if (!prefetch_full) begin
                following_phase[EMPTY] = 1'b1;
            end else if (prefetch_marker || abort_mode) begin
                following_phase[MARKER] = 1'b1;
            end else begin
                following_phase[SCALE0] = 1'b1;
            end
        end else if (phase[SCALE0]) begin
            following_phase[SCALE1] = 1'b1;
        end else if (phase[SCALE1] || inside_row) begin
            following_phase[ROW] = 1'b1;
        end else if (new_row && group_end) begin
            following_phase[SCALE0] = 1'b1;
        end else if (new_row) begin
            following_phase[ROW] = 1'b1;
        end else begin
            following_phase[PAD] = 1'b1;
        end
    end

    // Phase and next job
    always_ff @(posedge clk) begin
        if (core_reset) begin
            phase         <= 6'b000001;
            prefetch_full <= 1'b0;
        end else begin
            if (step) begin
                phase <= following_phase;
            end
            if (descriptor_pop) begin
                prefetch_full <= 1'b1;
            end else if (step && load) begin
                prefetch_full <= 1'b0;
            end
        end
    end

    // Job fields and counters
    always_ff @(posedge clk) begin
        if (step) begin
            if (load) begin
                job_width_m1  <= prefetch_width_m1;
                job_act_line  <= prefetch_act_line;
                job_pass      <= prefetch_pass;
                job_tag       <= prefetch_tag;
                job_flits     <= prefetch_pass[1] == prefetch_pass[0];
                job_pad       <= prefetch_rows[0] && !prefetch_width_m1[0];
                job_width_one <= prefetch_width_m1 == 8'd0;
                job_width_two <= prefetch_width_m1 == 8'd1;
                job_aborted   <= !prefetch_invalid;
                beats_left    <= prefetch_width_m1;
                last_beat     <= prefetch_width_m1 == 8'd0;
                penult_beat   <= prefetch_width_m1 == 8'd1;
                first_beat    <= 1'b1;
                row           <= '0;
                rows_left     <= prefetch_rows;
                last_row      <= prefetch_rows == 16'd1;
                penult_row    <= prefetch_rows == 16'd2;
            end else if (inside_row) begin
                beats_left    <= beats_left - 8'd1;
                last_beat     <= penult_beat;
                penult_beat   <= beats_left == 8'd2;
                first_beat    <= 1'b0;
            end else if (new_row) begin
                beats_left    <= job_width_m1;
                last_beat     <= job_width_one;
                penult_beat   <= job_width_two;
                first_beat    <= 1'b1;
                row           <= row + 10'd1;
                rows_left     <= rows_left - 16'd1;
                last_row      <= penult_row;
                penult_row    <= rows_left == 16'd3;
            end
            if (abort_convert) begin
                job_aborted <= 1'b1;
            end
        end
    end

    // ========================================================================
    // Release permit and marker issue
    // ========================================================================

    // The permit is registered, so it is worked out for the position after
    // this cycle's release. Only the last mux waits for release_master.
    logic           ok_now_row;
    logic           ok_now;
    logic           ok_following;
    logic           permit_hold;
    logic           permit_moved;
    logic           permit_stayed;
    logic           permit_next;
    logic           marker_following;
    logic           marker_next;

    assign ok_now_row = !(last_beat && ((reserve_now && !response_room) || (last_row && !response_last_ok)));
    assign ok_now     = phase[SCALE0] || phase[SCALE1] || phase[PAD] || (phase[ROW] && ok_now_row);

    always_comb begin
        if (job_end) begin
            ok_following = prefetch_full && !prefetch_marker;
        end else if (phase[SCALE1]) begin
            ok_following = ok_now_row;
        end else if (inside_row) begin
            ok_following = !(penult_beat && ((reserve_now && !response_room) || (last_row && !response_last_ok)));
        end else if (new_row && !group_end) begin
            ok_following = !(job_width_one && ((reserve_new_row && !response_room) || (penult_row && !response_last_ok)));
        end else begin
            ok_following = 1'b1;
        end
    end

    assign permit_hold   = !mem_reset_core && !abort_mode;
    assign permit_moved  = permit_hold && ok_following;
    assign permit_stayed = permit_hold && ((marker_go || phase[EMPTY]) ? ok_following : ok_now);
    assign permit_next   = release_master ? permit_moved : permit_stayed;

    // Each copy drives its own band, so synthesis must not merge them
    for (genvar band = 0; band < 4; band++) begin : g_permit
        (* keep *)
        always_ff @(posedge clk) begin
            if (core_reset) begin
                permit_band[band] <= 1'b0;
            end else begin
                permit_band[band] <= permit_next;
            end
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (core_reset) begin
            permit_master <= 1'b0;
        end else begin
            permit_master <= permit_next;
        end
    end

    // A marker leaves in a cycle with no release and takes one entry
    assign marker_following = job_end && prefetch_full && (prefetch_marker || abort_mode);
    assign marker_next      = step ? marker_following : phase[MARKER];

    always_ff @(posedge clk) begin
        if (core_reset) begin
            marker_go <= 1'b0;
        end else begin
            marker_go <= response_room && marker_next;
        end
    end

    assign response_reserve = (release_master && row_end && reserve_now) || marker_go;
    assign job_last_release = release_master && row_end && last_row;

    // ========================================================================
    // Activation line
    // ========================================================================

    logic [7:0]     act_copy [4];

    for (genvar band = 0; band < 4; band++) begin : g_act
        (* keep *)
        always_ff @(posedge clk) begin
            if (step) begin
                if (inside_row) begin
                    act_copy[band] <= act_copy[band] + 8'd1;
                end else begin
                    act_copy[band] <= job_act_line;
                end
            end
        end

        assign act_address_band[8*band +: 8] = act_copy[band];
    end

    // ========================================================================
    // Scale store
    // ========================================================================

    logic           scale_load_low;
    logic           scale_load_high;
    logic [511:0]   scale_low;
    logic [511:0]   scale_high;
    logic [15:0]    scale_entry;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            scale_load_low  <= 1'b0;
            scale_load_high <= 1'b0;
        end else begin
            scale_load_low  <= release_master && phase[SCALE0];
            scale_load_high <= release_master && phase[SCALE1];
        end
    end

    always_ff @(posedge clk) begin
        if (scale_load_low) begin
            scale_low <= beat_data;
        end
        if (scale_load_high) begin
            scale_high <= beat_data;
        end
    end

    assign scale_entry = row[5] ? scale_high[{row[4:0], 4'd0} +: 16] : scale_low[{row[4:0], 4'd0} +: 16];

    // ========================================================================
    // Beat outputs
    // ========================================================================

    // Fields follow the position on every edge, so at E0 they hold the
    // released beat. A row's scale is taken here before the next group's
    // scale beats can overwrite the store.
    always_ff @(posedge clk) begin
        beat_first    <= first_beat;
        beat_last     <= last_beat;
        beat_row      <= row;
        beat_scale    <= scale_entry;
        beat_pass     <= job_pass;
        beat_tag      <= job_tag;
        beat_job_last <= last_beat && last_row;
        beat_code     <= job_aborted ? 2'd2 : 2'd1;
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            beat_valid    <= 1'b0;
            beat_marker   <= 1'b0;
            event_invalid <= 1'b0;
            event_aborted <= 1'b0;
        end else begin
            beat_valid    <= release_master && phase[ROW];
            beat_marker   <= marker_go;
            event_invalid <= marker_go && !job_aborted;
            event_aborted <= marker_go && job_aborted;
        end
    end

    // ========================================================================
    // Job count, idle and abort
    // ========================================================================

    logic           job_done;
    logic [7:0]     jobs_open;

    assign job_done = job_last_release || marker_go;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            jobs_open <= '0;
        end else if (job_push && !job_done) begin
            jobs_open <= jobs_open + 8'd1;
        end else if (job_done && !job_push) begin
            jobs_open <= jobs_open - 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            stream_idle <= 1'b1;
        end else begin
            stream_idle <= !job_push && ((jobs_open == 8'd0) || ((jobs_open == 8'd1) && job_done));
        end
    end

    // A memory reset ends every open job that has not released its last row
    // beat, so the mode lasts until the count of open jobs reaches zero.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            abort_mode <= 1'b0;
        end else begin
            abort_mode <= mem_reset_core || (abort_mode && (jobs_open != 8'd0));
        end
    end

    assign abort_busy = abort_mode;

    // ========================================================================
    // Assertions
    // ========================================================================

    always_ff @(posedge clk) begin
        if (!core_reset && release_master) begin
            assert (permit_master);
        end
        if (!core_reset && job_done && !job_push) begin
            assert (jobs_open != 8'd0);
        end
    end

endmodule
