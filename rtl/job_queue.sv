// ============================================================================
// job_queue.sv : 64-entry descriptor queue, memory and compute halves
// ============================================================================

module job_queue (
    input  logic            clk,
    input  logic            reset,

    // push from the host port
    input  logic            job_push,
    input  logic [73:0]     job_descriptor,
    input  logic            job_aborted,
    output logic            job_full,

    // compute half, head of queue
    output logic            descriptor_valid,
    output logic [43:0]     descriptor,
    input  logic            descriptor_pop,

    // memory half, head of queue (mclk)
    input  logic            memory_clk,
    input  logic            memory_reset,
    input  logic            memory_restart,
    output logic            memory_valid,
    output logic [57:0]     memory_descriptor,
    input  logic            memory_pop,
    output logic [6:0]      memory_pointer
);

    // ========================================================================
    // Push (clk_core)
    // ========================================================================

    logic [31:0] push_address;
    logic [15:0] push_rows;
    logic [7:0]  push_width_m1;
    logic [7:0]  push_act_line;
    logic [1:0]  push_pass;
    logic [7:0]  push_tag;
    logic        push_invalid;

    assign push_address  = job_descriptor[31:0];
    assign push_rows     = job_descriptor[47:32];
    assign push_width_m1 = job_descriptor[55:48];
    assign push_act_line = job_descriptor[63:56];
    assign push_pass     = job_descriptor[65:64];
    assign push_tag      = job_descriptor[73:66];
    assign push_invalid  = (push_rows == 16'd0) || ((push_pass != 2'd0) && (push_rows > 16'd1024));

    logic [6:0] write_pointer;
    logic [6:0] write_pointer_next;
    logic [6:0] write_gray;

    assign write_pointer_next = write_pointer + 7'd1;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= '0;
            write_gray    <= '0;
        end else if (job_push) begin
            write_pointer <= write_pointer_next;
            write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    // ========================================================================
    // Compute half (clk_core)
    // ========================================================================

    logic [6:0]  compute_pointer;
    logic [6:0]  compute_pointer_next;
    logic [6:0]  written_pointer;
    // verilator lint_off UNUSEDSIGNAL
    logic [63:0] compute_word;
    // verilator lint_on UNUSEDSIGNAL

    assign compute_pointer_next = compute_pointer + {6'd0, descriptor_pop};

    // A word becomes readable one edge after its write, because a read in
    // the write cycle returns the old word.
    always_ff @(posedge clk) begin
        if (reset) begin
            compute_pointer <= '0;
            written_pointer <= '0;
        end else begin
            compute_pointer <= compute_pointer_next;
            written_pointer <= write_pointer;
        end
    end

    // The head is read on every edge at the next read address
    sram_2clk_64x64 u_ram_compute (
        .write_clk     (clk),
        .write_enable  (job_push),
        .write_address (write_pointer[5:0]),
        .write_data    ({20'd0, job_aborted, push_invalid, push_tag, push_pass, push_act_line, push_width_m1, push_rows}),
        .read_clk      (clk),
        .read_enable   (1'b1),
        .read_address  (compute_pointer_next[5:0]),
        .read_data     (compute_word)
    );

    assign descriptor_valid = written_pointer != compute_pointer;
    assign descriptor       = compute_word[43:0];

    // ========================================================================
    // Memory half (mclk)
    // ========================================================================

    logic [6:0]  write_gray_memory;
    logic [6:0]  queued_pointer;
    logic [6:0]  memory_pointer_next;
    logic [6:0]  memory_gray;
    // verilator lint_off UNUSEDSIGNAL
    logic [63:0] memory_word;
    // verilator lint_on UNUSEDSIGNAL

    sync_bits #(
        .WIDTH (7)
    ) u_sync_write (
        .clk (memory_clk),
        .d   (write_gray),
        .q   (write_gray_memory)
    );

    always_ff @(posedge memory_clk) begin
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
            queued_pointer[bit_index] <= ^(write_gray_memory >> bit_index);
        end
    end

    // A memory reset skips every queued job, which the sequencer ends with
    // an error status, so the pointer follows the queue's write pointer. The
    // jump changes several Gray bits at once. Its copy in the core only feeds
    // job_full, and no job is pushed until the request side has left reset.
    always_comb begin
        if (memory_reset) begin
            memory_pointer_next = '0;
        end else if (memory_restart) begin
            memory_pointer_next = queued_pointer;
        end else begin
            memory_pointer_next = memory_pointer + {6'd0, memory_pop};
        end
    end

    always_ff @(posedge memory_clk) begin
        memory_pointer <= memory_pointer_next;
        memory_gray    <= memory_pointer_next ^ (memory_pointer_next >> 1);
    end

    sram_2clk_64x64 u_ram_memory (
        .write_clk     (clk),
        .write_enable  (job_push),
        .write_address (write_pointer[5:0]),
        .write_data    ({6'd0, job_aborted, push_invalid, push_width_m1, push_rows, push_address}),
        .read_clk      (memory_clk),
        .read_enable   (1'b1),
        .read_address  (memory_pointer_next[5:0]),
        .read_data     (memory_word)
    );

    assign memory_valid      = !memory_restart && (queued_pointer != memory_pointer);
    assign memory_descriptor = memory_word[57:0];

    // ========================================================================
    // Full flag (clk_core)
    // ========================================================================

    logic [6:0] memory_gray_core;
    logic [6:0] memory_pointer_core;
    logic [6:0] write_pointer_after;
    logic       compute_full;
    logic       memory_full;

    sync_bits #(
        .WIDTH (7)
    ) u_sync_memory (
        .clk (clk),
        .d   (memory_gray),
        .q   (memory_gray_core)
    );

    always_ff @(posedge clk) begin
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
            memory_pointer_core[bit_index] <= ^(memory_gray_core >> bit_index);
        end
    end

    // Read pointers only move on, so testing the next write pointer against
    // their present values is safe.
    assign write_pointer_after = job_push ? write_pointer_next : write_pointer;
    assign compute_full        = write_pointer_after == {!compute_pointer[6], compute_pointer[5:0]};
    assign memory_full         = write_pointer_after == {!memory_pointer_core[6], memory_pointer_core[5:0]};

    always_ff @(posedge clk) begin
        if (reset) begin
            job_full <= 1'b1;
        end else begin
            job_full <= compute_full || memory_full;
        end
    end

endmodule
