// ============================================================================
// req_issue.sv : job walk into read pairs, credits and request ports
// ============================================================================

module req_issue (
    input  logic            clk,
    input  logic            core_reset,
    input  logic            mem_reset,

    // memory half of the queue head
    input  logic            memory_valid,
    input  logic [57:0]     memory_descriptor,
    output logic            memory_pop,
    input  logic [6:0]      memory_pointer,

    // levels and pointers from the core (clk_core)
    input  logic            pause,
    input  logic            act_held,
    input  logic [6:0]      accepted_gray,
    input  logic [6:0]      freed_gray,

    // issued reads to the core
    output logic [6:0]      issued_gray,
    output logic            issue_idle,
    output logic            issue_running,

    // request ports
    output logic            mrq0_valid,
    input  logic            mrq0_ready,
    output logic [31:0]     mrq0_addr,
    output logic            mrq1_valid,
    input  logic            mrq1_ready,
    output logic [31:0]     mrq1_addr
);

    logic stop;

    assign stop = core_reset || mem_reset;

    // ========================================================================
    // Synchronizers
    // ========================================================================

    logic       pause_sync;
    logic       act_held_sync;
    logic [6:0] accepted_gray_sync;
    logic [6:0] accepted_count;
    logic [6:0] freed_gray_sync;
    logic [6:0] freed_count;

    sync_bits #(
        .WIDTH (16)
    ) u_sync_core (
        .clk (clk),
        .d   ({pause, act_held, accepted_gray, freed_gray}),
        .q   ({pause_sync, act_held_sync, accepted_gray_sync, freed_gray_sync})
    );

    always_ff @(posedge clk) begin
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
            accepted_count[bit_index] <= ^(accepted_gray_sync >> bit_index);
            freed_count[bit_index]    <= ^(freed_gray_sync >> bit_index);
        end
    end

    // ========================================================================
    // Stream length
    // ========================================================================

    // A job streams 2 scale beats per group of 64 rows and WIDTH beats per
    // row, padded to whole pairs. The queue macro's read data arrives late in
    // the cycle, so the head is registered before the product, which is then
    // split over two stages.
    logic        head_valid;
    logic        head_take;
    logic [31:0] head_address;
    logic        head_invalid;
    logic        head_aborted;
    logic [15:0] head_rows;
    logic [7:0]  head_width_m1;
    logic [6:0]  head_index;

    logic        size_valid;
    logic        size_take;
    logic [31:0] size_address;
    logic        size_invalid;
    logic [19:0] size_low;
    logic [19:0] size_high;
    logic [10:0] size_groups;
    logic [6:0]  size_index;

    logic        count_valid;
    logic        count_take;
    logic [31:0] count_address;
    logic        count_invalid;
    logic [6:0]  count_index;
    // verilator lint_off UNUSEDSIGNAL
    logic [24:0] count_total;
    // verilator lint_on UNUSEDSIGNAL

    assign memory_pop = memory_valid && (!head_valid || head_take) && !stop;

    always_ff @(posedge clk) begin
        if (stop) begin
            head_valid <= 1'b0;
        end else if (memory_pop) begin
            head_valid <= 1'b1;
        end else if (head_take) begin
            head_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (memory_pop) begin
            head_address  <= memory_descriptor[31:0];
            head_invalid  <= memory_descriptor[56];
            head_aborted  <= memory_descriptor[57];
            head_rows     <= memory_descriptor[47:32];
            head_width_m1 <= memory_descriptor[55:48];
            head_index    <= memory_pointer;
        end
    end

    logic [4:0] head_low_factor;

    assign head_low_factor = {1'b0, head_width_m1[3:0]} + 5'd1;
    assign head_take       = head_valid && (!size_valid || size_take);

    always_ff @(posedge clk) begin
        if (stop) begin
            size_valid <= 1'b0;
        end else if (head_take) begin
            size_valid <= 1'b1;
        end else if (size_take) begin
            size_valid <= 1'b0;
        end
    end

    // A job aborted before it entered the queue reads nothing, as an invalid one
    always_ff @(posedge clk) begin
        if (head_take) begin
            size_address <= head_address;
            size_invalid <= head_invalid || head_aborted;
            size_low     <= head_rows * head_low_factor;
            size_high    <= head_rows * head_width_m1[7:4];
            size_groups  <= {1'b0, head_rows[15:6]} + {10'd0, |head_rows[5:0]};
            size_index   <= head_index;
        end
    end

    assign size_take = size_valid && (!count_valid || count_take);

    always_ff @(posedge clk) begin
        if (stop) begin
            count_valid <= 1'b0;
        end else if (size_take) begin
            count_valid <= 1'b1;
        end else if (count_take) begin
            count_valid <= 1'b0;
        end
    end

    // Beats plus one, so that bits 24:1 are the pair count. The low product
    // already holds the rows term of WIDTH_M1 + 1.
    always_ff @(posedge clk) begin
        if (size_take) begin
            count_address <= size_address;
            count_invalid <= size_invalid;
            count_total   <= {1'b0, size_high, 4'd0}
                           + {5'd0, size_low}
                           + {13'd0, size_groups, 1'b0}
                           + 25'd1;
            count_index   <= size_index;
        end
    end

    // ========================================================================
    // Next job
    // ========================================================================

    logic        next_valid;
    logic [31:0] next_address;
    logic [23:0] next_pairs;
    logic [6:0]  next_index;
    logic        next_move;

    // An invalid job issues no read and is dropped here. A valid job has at
    // least three beats, so at least two pairs.
    assign count_take = count_valid && !next_valid;

    always_ff @(posedge clk) begin
        if (stop) begin
            next_valid <= 1'b0;
        end else if (next_valid) begin
            next_valid <= !next_move;
        end else begin
            next_valid <= count_take && !count_invalid;
        end
    end

    always_ff @(posedge clk) begin
        if (count_take) begin
            next_address <= count_address;
            next_pairs   <= count_total[24:1];
            next_index   <= count_index;
        end
    end

    // ========================================================================
    // Pair walk
    // ========================================================================

    logic        active;
    logic        last;
    logic [31:0] pair_address;
    logic [23:0] pairs_left;
    logic [6:0]  active_index;
    logic        push;
    logic [1:0]  pair_count;

    assign push      = active && (pair_count != 2'd2) && !stop;
    assign next_move = next_valid && (!active || (push && last));

    always_ff @(posedge clk) begin
        if (stop) begin
            active <= 1'b0;
        end else if (next_move) begin
            active <= 1'b1;
        end else if (push && last) begin
            active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (next_move) begin
            last         <= 1'b0;
            pair_address <= next_address;
            pairs_left   <= next_pairs;
            active_index <= next_index;
        end else if (push) begin
            last         <= pairs_left == 24'd2;
            pair_address <= pair_address + 32'd1;
            pairs_left   <= pairs_left - 24'd1;
        end
    end

    // ========================================================================
    // Pair queue
    // ========================================================================

    // Two pairs wait here, so that the ready inputs reach only the port
    // registers, the credit count and this queue's read side.
    logic        job_first;
    logic [31:0] queued_address [2];
    logic [1:0]  queued_first;
    logic        queue_write;
    logic        queue_read;
    logic        load;

    always_ff @(posedge clk) begin
        if (next_move) begin
            job_first <= 1'b1;
        end else if (push) begin
            job_first <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            queued_address[queue_write] <= pair_address;
            queued_first[queue_write]   <= job_first;
        end
    end

    // A valid job has at least two pairs, so the queue holds at most one
    // first pair, and the place in the job queue of the newest is kept
    logic [6:0] first_index;
    logic [6:0] first_index_next;

    assign first_index_next = (push && job_first) ? active_index : first_index;

    always_ff @(posedge clk) begin
        first_index <= first_index_next;
    end

    always_ff @(posedge clk) begin
        if (stop) begin
            queue_write <= 1'b0;
        end else if (push) begin
            queue_write <= !queue_write;
        end
    end

    always_ff @(posedge clk) begin
        if (stop) begin
            queue_read <= 1'b0;
        end else if (load) begin
            queue_read <= !queue_read;
        end
    end

    always_ff @(posedge clk) begin
        if (stop) begin
            pair_count <= '0;
        end else if (load) begin
            pair_count <= pair_count + {1'b0, push} - 2'd1;
        end else begin
            pair_count <= pair_count + {1'b0, push};
        end
    end

    // ========================================================================
    // Credits
    // ========================================================================

    // At most 64 reads are outstanding on a subchannel, one a pair
    logic [6:0] issued_count;
    logic [6:0] outstanding;
    logic       credit_ok;

    assign outstanding = issued_count - freed_count;

    always_ff @(posedge clk) begin
        if (mem_reset) begin
            issued_count <= '0;
        end else if (load) begin
            issued_count <= issued_count + 7'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (mem_reset) begin
            credit_ok <= 1'b0;
        end else if (load) begin
            credit_ok <= outstanding < 7'd63;
        end else begin
            credit_ok <= outstanding < 7'd64;
        end
    end

    always_ff @(posedge clk) begin
        if (mem_reset) begin
            issued_gray <= '0;
        end else begin
            issued_gray <= issued_count ^ (issued_count >> 1);
        end
    end

    // ========================================================================
    // Request ports
    // ========================================================================

    // The first pair of a job waits while PAUSE is set, except while an
    // activation write is held at the host port, or once 66 descriptors are
    // accepted behind the job. The queue and the sequencer then hold the job
    // and the 65 after it, and the 66th waits at the port for room, so no
    // request waits for good on a held job. The hold is registered, one
    // cycle late.
    logic [6:0] first_behind;
    logic       first_held;

    assign first_behind = accepted_count - first_index_next - 7'd1;

    always_ff @(posedge clk) begin
        first_held <= pause_sync && !act_held_sync && (first_behind < 7'd66);
    end

    // Both ports load together, each enabled by its own ready, so a pair can
    // leave every cycle and the two halves of a pair never part.
    logic pair_ready;

    assign pair_ready = (pair_count != 2'd0)
                     && credit_ok
                     && !(queued_first[queue_read] && first_held)
                     && !stop;

    assign load = pair_ready
               && (!mrq0_valid || mrq0_ready)
               && (!mrq1_valid || mrq1_ready);

    // A presented request is held through a core reset until accepted
    logic [31:0] request_address;

    always_ff @(posedge clk) begin
        if (mem_reset) begin
            mrq0_valid <= 1'b0;
        end else if (load) begin
            mrq0_valid <= 1'b1;
        end else if (mrq0_ready) begin
            mrq0_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (mem_reset) begin
            mrq1_valid <= 1'b0;
        end else if (load) begin
            mrq1_valid <= 1'b1;
        end else if (mrq1_ready) begin
            mrq1_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            request_address <= queued_address[queue_read];
        end
    end

    assign mrq0_addr = request_address;
    assign mrq1_addr = request_address;

    // ========================================================================
    // Status to the core
    // ========================================================================

    always_ff @(posedge clk) begin
        issue_running <= !stop;
        issue_idle    <= !(mrq0_valid || mrq1_valid || (pair_count != 2'd0) || active || next_valid || count_valid || size_valid
                         || head_valid);
    end

endmodule
