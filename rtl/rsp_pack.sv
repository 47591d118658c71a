// ============================================================================
// rsp_pack.sv : result packing, response queue and host response port
// ============================================================================

module rsp_pack (
    input  logic            clk,
    input  logic            reset,
    input  logic            test_enable,

    // Results from the scaler, valid in C11
    input  logic            result_valid,
    input  logic [31:0]     result_value,
    input  logic [7:0]      result_tag,
    input  logic            result_job_last,
    input  logic [1:0]      result_pass,
    input  logic            result_marker,
    input  logic [1:0]      result_code,

    // Response entries booked by the sequencer
    input  logic            response_reserve,
    output logic            response_room,
    output logic            response_last_ok,
    input  logic            job_last_release,

    // Register reads from host_rx
    input  logic            reg_read,
    input  logic [15:0]     reg_address,
    output logic            reg_read_full,
    output logic            reg_reads_pending,

    // Register file read port
    output logic [15:0]     read_address,
    output logic            read_strobe,
    input  logic [31:0]     read_data,
    output logic            response_last_left,

    // Host response port
    output logic            hrsp_valid,
    input  logic            hrsp_ready,
    output logic [1:0]      hrsp_kind,
    output logic [7:0]      hrsp_tag,
    output logic            hrsp_last,
    output logic [511:0]    hrsp_data
);

    // Six entries hold the responses booked at full rate (at most one every
    // four beats) while they travel the pipeline, and are few enough that
    // the room test alone keeps every last response within the 13-cycle bound.
    localparam int          RESPONSE_DEPTH = 6;
    localparam int          READ_DEPTH     = 4;

    localparam logic [1:0]  KIND_RESULT    = 2'd0;
    localparam logic [1:0]  KIND_REGISTER  = 2'd1;
    localparam logic [1:0]  KIND_STATUS    = 2'd2;

    localparam logic [1:0]  PASS_SINGLE    = 2'd0;
    localparam logic [1:0]  PASS_LAST      = 2'd3;

    localparam logic [1:0]  CODE_OK        = 2'd0;

    // ========================================================================
    // Flit packing, E11
    // ========================================================================

    logic           packs;
    logic           pack_valid;
    logic           flit_done;
    logic           status_done;
    logic           entry_write;
    logic [3:0]     slot;
    logic [14:0]    partial_enable;
    logic [31:0]    partial_word [15];

    logic [3:0]     entry_slot;
    logic [31:0]    entry_value;
    logic [1:0]     entry_kind;
    logic           entry_last;
    logic [511:0]   entry_data;

    assign packs       = (result_pass == PASS_SINGLE) || (result_pass == PASS_LAST);
    assign pack_valid  = result_valid && packs;
    assign flit_done   = pack_valid && (result_job_last || (slot == 4'd15));
    assign status_done = result_marker || (result_valid && !packs && result_job_last);
    assign entry_write = flit_done || status_done;

    // Row slot within the flit. A marker drops the partial flit of its job.
    always_ff @(posedge clk) begin
        if (reset) begin
            slot <= 4'd0;
        end else if (entry_write) begin
            slot <= 4'd0;
        end else if (pack_valid) begin
            slot <= slot + 4'd1;
        end
    end

    // Partial flit, one gated word per slot. The sixteenth result always
    // completes its flit and goes straight into the queue.
    for (genvar word = 0; word < 15; word++) begin : g_partial
        logic           gated_clk;
        logic [31:0]    stored;

        assign partial_enable[word] = pack_valid && (slot == 4'(word));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (partial_enable[word]),
            .test_enable (test_enable),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            stored <= result_value;
        end

        assign partial_word[word] = stored;
    end

    // A status is a one-word entry holding its code
    assign entry_slot  = status_done ? 4'd0 : slot;
    assign entry_value = status_done ? {30'd0, (result_marker ? result_code : CODE_OK)} : result_value;
    assign entry_kind  = status_done ? KIND_STATUS : KIND_RESULT;
    assign entry_last  = status_done || result_job_last;

    always_comb begin
        for (int word = 0; word < 15; word++) begin
            if (4'(word) == entry_slot) begin
                entry_data[32*word +: 32] = entry_value;
            end else if (4'(word) < entry_slot) begin
                entry_data[32*word +: 32] = partial_word[word];
            end else begin
                entry_data[32*word +: 32] = 32'd0;
            end
        end
        entry_data[511:480] = (entry_slot == 4'd15) ? entry_value : 32'd0;
    end

    // ========================================================================
    // Response queue
    // ========================================================================

    logic [511:0]   queue_data [RESPONSE_DEPTH];
    logic [1:0]     queue_kind [RESPONSE_DEPTH];
    logic [7:0]     queue_tag  [RESPONSE_DEPTH];
    logic           queue_last [RESPONSE_DEPTH];
    logic [2:0]     queue_write_pointer;
    logic [2:0]     queue_read_pointer;
    logic [3:0]     queue_count;
    logic           queue_waiting;
    logic           queue_pop;

    for (genvar entry = 0; entry < RESPONSE_DEPTH; entry++) begin : g_queue
        logic           enable;
        logic           gated_clk;
        logic [511:0]   stored_data;
        logic [1:0]     stored_kind;
        logic [7:0]     stored_tag;
        logic           stored_last;

        assign enable = entry_write && (queue_write_pointer == 3'(entry));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (enable),
            .test_enable (test_enable),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            stored_data <= entry_data;
            stored_kind <= entry_kind;
            stored_tag  <= result_tag;
            stored_last <= entry_last;
        end

        assign queue_data[entry] = stored_data;
        assign queue_kind[entry] = stored_kind;
        assign queue_tag[entry]  = stored_tag;
        assign queue_last[entry] = stored_last;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            queue_write_pointer <= 3'd0;
            queue_read_pointer  <= 3'd0;
            queue_count         <= 4'd0;
        end else begin
            if (entry_write) begin
                queue_write_pointer <= (queue_write_pointer == 3'(RESPONSE_DEPTH - 1)) ? 3'd0 : queue_write_pointer + 3'd1;
            end
            if (queue_pop) begin
                queue_read_pointer <= (queue_read_pointer == 3'(RESPONSE_DEPTH - 1)) ? 3'd0 : queue_read_pointer + 3'd1;
            end
            queue_count <= queue_count + 4'(entry_write) - 4'(queue_pop);
        end
    end

    assign queue_waiting = (queue_count != 4'd0);

    // ========================================================================
    // Booking
    // ========================================================================

    // occupancy counts entries booked by response_reserve and not yet moved
    // to the output register, whether still in the pipeline or queued.
    // response_room is used to permit a release one cycle later, so it keeps
    // space for a booking in this cycle and one in the next.
    //
    // With hrsp_ready high from the release of a job's last row beat (C0),
    // the output register takes an entry on every edge from E0 while the
    // queue holds one. Entries ahead of the last arrive at most one an edge,
    // so no more than occupancy minus 12 of them remain when the last entry
    // is queued at E11, and it is in the output register by E13 whenever
    // occupancy was 13 or less. The room test holds occupancy to six, so
    // response_last_ok only falls in reset.
    logic [3:0]     occupancy;
    logic [3:0]     occupancy_booked;
    logic [3:0]     occupancy_next;
    logic           room_after_pop;
    logic           room_without_pop;

    assign occupancy_booked = occupancy + 4'(response_reserve);
    assign occupancy_next   = queue_pop ? occupancy_booked - 4'd1 : occupancy_booked;
    assign room_after_pop   = (occupancy_booked <= 4'(RESPONSE_DEPTH - 1));
    assign room_without_pop = (occupancy_booked <= 4'(RESPONSE_DEPTH - 2));

    always_ff @(posedge clk) begin
        if (reset) begin
            occupancy        <= 4'd0;
            response_room    <= 1'b0;
            response_last_ok <= 1'b0;
        end else begin
            occupancy        <= occupancy_next;
            response_room    <= queue_pop ? room_after_pop : room_without_pop;
            response_last_ok <= 1'b1;
        end
    end

    // ========================================================================
    // Register read queue
    // ========================================================================

    logic [15:0]    read_queue_address [READ_DEPTH];
    logic [1:0]     read_write_pointer;
    logic [1:0]     read_read_pointer;
    logic [2:0]     read_count;
    logic [2:0]     read_count_next;
    logic           read_waiting;
    logic           read_pop;

    for (genvar entry = 0; entry < READ_DEPTH; entry++) begin : g_read
        logic           enable;
        logic           gated_clk;
        logic [15:0]    stored;

        assign enable = reg_read && (read_write_pointer == 2'(entry));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (enable),
            .test_enable (test_enable),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            stored <= reg_address;
        end

        assign read_queue_address[entry] = stored;
    end

    assign read_count_next = read_count + 3'(reg_read) - 3'(read_pop);
    assign read_waiting    = (read_count != 3'd0);
    assign read_address    = read_queue_address[read_read_pointer];

    // The flags take read_pop last, because it follows hrsp_ready. A read is
    // never pushed into a full queue.
    always_ff @(posedge clk) begin
        if (reset) begin
            read_write_pointer <= 2'd0;
            read_read_pointer  <= 2'd0;
            read_count         <= 3'd0;
            reg_read_full      <= 1'b0;
            reg_reads_pending  <= 1'b0;
        end else begin
            if (reg_read) begin
                read_write_pointer <= read_write_pointer + 2'd1;
            end
            if (read_pop) begin
                read_read_pointer <= read_read_pointer + 2'd1;
            end
            read_count        <= read_count_next;
            reg_read_full     <= !read_pop && (reg_read_full || (reg_read && (read_count == 3'(READ_DEPTH - 1))));
            reg_reads_pending <= reg_read || (read_count > 3'd1) || ((read_count == 3'd1) && !read_pop);
        end
    end

    // ========================================================================
    // Output register, E12
    // ========================================================================

    // hrsp_ready reaches the output enables through two gates. Flits and
    // statuses always win the register over a waiting read answer.
    logic           output_free;
    logic           output_load;
    logic           output_clk;

    assign output_free        = !hrsp_valid || hrsp_ready;
    assign output_load        = output_free && (queue_waiting || read_waiting);
    assign queue_pop          = output_free && queue_waiting;
    assign read_pop           = output_free && !queue_waiting && read_waiting;
    assign read_strobe        = read_pop;
    assign response_last_left = hrsp_valid && hrsp_ready && hrsp_last;

    always_ff @(posedge clk) begin
        if (reset) begin
            hrsp_valid <= 1'b0;
            hrsp_kind  <= 2'd0;
            hrsp_tag   <= 8'd0;
            hrsp_last  <= 1'b0;
        end else begin
            hrsp_valid <= queue_waiting || read_waiting || !output_free;
            if (output_load) begin
                hrsp_kind <= queue_waiting ? queue_kind[queue_read_pointer] : KIND_REGISTER;
                hrsp_tag  <= queue_waiting ? queue_tag[queue_read_pointer] : read_address[7:0];
                hrsp_last <= queue_waiting && queue_last[queue_read_pointer];
            end
        end
    end

    clock_gate u_gate_output (
        .clk         (clk),
        .enable      (output_load),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        hrsp_data <= queue_waiting ? queue_data[queue_read_pointer] : {480'd0, read_data};
    end

    // ========================================================================
    // Checks
    // ========================================================================

    // Checks wait for a known reset and known inputs, so that four-state
    // simulation stays quiet before the reset synchronizers have filled.
    always_ff @(posedge clk) begin
        if (reset === 1'b0) begin
            if ((^{entry_write, queue_count, occupancy}) !== 1'bx) begin
                assert (!(entry_write && (queue_count == occupancy)))
                    else $error("rsp_pack: response entry without a booking");
            end
            if ((^occupancy_booked) !== 1'bx) begin
                assert (occupancy_booked <= 4'(RESPONSE_DEPTH))
                    else $error("rsp_pack: response booked without room");
            end
            if ((^{reg_read, read_count}) !== 1'bx) begin
                assert (!(reg_read && (read_count == 3'(READ_DEPTH))))
                    else $error("rsp_pack: register read pushed into a full queue");
            end
            if ((^{result_valid, result_marker}) !== 1'bx) begin
                assert (!(result_valid && result_marker))
                    else $error("rsp_pack: result and marker in one cycle");
            end
        end
    end

    // ========================================================================
    // Last response deadline
    // ========================================================================

    // A job whose last row beat is released in cycle r must have its last
    // response in the output register by E13, so on the port by cycle r + 14,
    // whenever hrsp_ready has stayed high since cycle r. Releases are matched
    // in order with the last flits and OK statuses that leave. INVALID and
    // ABORTED statuses belong to jobs with no such release.
    localparam int  DEADLINE     = 14;
    localparam int  TRACK_DEPTH  = 16;

    logic [31:0]    cycle_count;
    logic [31:0]    release_cycle [TRACK_DEPTH];
    logic [15:0]    release_ready;
    logic [3:0]     track_head;
    logic [3:0]     track_tail;
    logic [4:0]     track_count;
    logic           last_presented;
    logic           last_accepted;
    logic           deadline_due;

    assign last_presented = hrsp_valid && hrsp_last && ((hrsp_kind == KIND_RESULT) || (hrsp_data[1:0] == CODE_OK));
    assign last_accepted  = last_presented && hrsp_ready;
    assign deadline_due   = (track_count != 5'd0) && release_ready[track_head] && hrsp_ready
                            && ((cycle_count - release_cycle[track_head]) >= 32'(DEADLINE));

    always_ff @(posedge clk) begin
        if (reset) begin
            cycle_count   <= 32'd0;
            release_ready <= '0;
            track_head    <= 4'd0;
            track_tail    <= 4'd0;
            track_count   <= 5'd0;
        end else begin
            cycle_count   <= cycle_count + 32'd1;
            release_ready <= release_ready & {TRACK_DEPTH{hrsp_ready}};
            if (job_last_release) begin
                release_cycle[track_tail] <= cycle_count;
                release_ready[track_tail] <= hrsp_ready;
                track_tail                <= track_tail + 4'd1;
            end
            if (last_accepted) begin
                track_head <= track_head + 4'd1;
            end
            track_count <= track_count + 5'(job_last_release) - 5'(last_accepted);
        end
    end

    always_ff @(posedge clk) begin
        if (reset === 1'b0) begin
            if ((^{deadline_due, last_presented}) !== 1'bx) begin
                assert (!(deadline_due && !last_presented))
                    else $error("rsp_pack: last response missed its deadline of E13 after the last row beat release");
            end
            if ((^{last_accepted, track_count}) !== 1'bx) begin
                assert (!(last_accepted && (track_count == 5'd0)))
                    else $error("rsp_pack: last response with no released last row beat");
            end
            if ((^{job_last_release, track_count}) !== 1'bx) begin
                assert (!(job_last_release && (track_count == 5'(TRACK_DEPTH))))
                    else $error("rsp_pack: too many last row beats awaiting their response");
            end
        end
    end

    // A last response presented with hrsp_ready held since its release is
    // never older than DEADLINE, and the oldest one seen is printed at the
    // end of the run. The figure counts as deadline_due does, so N cycles
    // means the response was loaded into the output register at E(N-1), and
    // the 13-cycle bound holds while N is at most 14. Every statement here
    // sits inside an assertion, so synthesis reads none of it, and the worst
    // case has no reset so that it is kept over core resets.
    logic [31:0]    last_response_worst = 32'd0;

    always_ff @(posedge clk) begin
        assert ((reset !== 1'b0)
                || ((last_presented && hrsp_ready && (track_count != 5'd0) && release_ready[track_head]) !== 1'b1)
                || ((cycle_count - release_cycle[track_head]) <= 32'(DEADLINE))) begin
            if ((reset === 1'b0)
                && ((last_presented && hrsp_ready && (track_count != 5'd0) && release_ready[track_head]) === 1'b1)
                && ((cycle_count - release_cycle[track_head]) > last_response_worst)) begin
                last_response_worst <= cycle_count - release_cycle[track_head];
            end
        end else $error("rsp_pack: last response presented %0d cycles after its last row beat release",
                        cycle_count - release_cycle[track_head]);
    end

    final begin
        assert (last_response_worst <= 32'(DEADLINE))
            $display("FIGURE last_response_cycles %0d", last_response_worst);
        else
            $error("rsp_pack: worst last response %0d cycles, over the deadline", last_response_worst);
    end

endmodule
