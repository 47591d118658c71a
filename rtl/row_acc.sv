// ============================================================================
// row_acc.sv : row accumulator and partial-sum memory
// ============================================================================

module row_acc (
    input  logic            clk,
    input  logic            reset,
    input  logic            test_enable,

    // beat control (E3)
    input  logic            product_valid,
    input  logic            product_first,
    input  logic            product_last,
    input  logic [9:0]      product_row,
    input  logic [15:0]     product_scale,
    input  logic [1:0]      product_pass,
    input  logic [7:0]      product_tag,
    input  logic            product_job_last,
    input  logic            product_marker,
    input  logic [1:0]      product_code,

    // beat sum (E6)
    input  logic [31:0]     sum,

    // row end (E7)
    output logic            row_end,
    output logic [31:0]     row_sum,
    output logic [15:0]     row_scale,
    output logic [1:0]      row_pass,
    output logic [7:0]      row_tag,
    output logic            row_job_last,
    output logic            row_marker,
    output logic [1:0]      row_code
);

    localparam logic [1:0] PASS_SINGLE = 2'd0;
    localparam logic [1:0] PASS_FIRST  = 2'd1;
    localparam logic [1:0] PASS_MIDDLE = 2'd2;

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

    typedef struct packed {
        logic        first;
        logic        last;
        logic [9:0]  row;
        logic [1:0]  pass;
        logic [15:0] scale;
        logic [7:0]  tag;
        logic        job_last;
        logic [1:0]  code;
    } control_t;

    // ------------------------------------------------------------------------
    // Beat control, E4 to E6
    // ------------------------------------------------------------------------

    logic [6:4] stage_valid;
    logic [6:4] stage_marker;
    control_t   stage4;
    control_t   stage5;
    control_t   stage6;
    logic [6:4] control_clk;

    always_ff @(posedge clk) begin
        if (reset) begin
            stage_valid  <= '0;
            stage_marker <= '0;
        end else begin
            stage_valid  <= {stage_valid[5:4], product_valid};
            stage_marker <= {stage_marker[5:4], product_marker};
        end
    end

    clock_gate u_gate_control4 (
        .clk         (clk),
        .enable      (product_valid | product_marker),
        .test_enable (test_enable),
        .gated_clk   (control_clk[4])
    );

    clock_gate u_gate_control5 (
        .clk         (clk),
        .enable      (stage_valid[4] | stage_marker[4]),
        .test_enable (test_enable),
        .gated_clk   (control_clk[5])
    );

    clock_gate u_gate_control6 (
        .clk         (clk),
        .enable      (stage_valid[5] | stage_marker[5]),
        .test_enable (test_enable),
        .gated_clk   (control_clk[6])
    );

    always_ff @(posedge control_clk[4]) begin
        stage4.first    <= product_first;
        stage4.last     <= product_last;
        stage4.row      <= product_row;
        stage4.pass     <= product_pass;
        stage4.scale    <= product_scale;
        stage4.tag      <= product_tag;
        stage4.job_last <= product_job_last;
        stage4.code     <= product_code;
    end

    always_ff @(posedge control_clk[5]) begin
        stage5 <= stage4;
    end

    always_ff @(posedge control_clk[6]) begin
        stage6 <= stage5;
    end

    // Row ends that read the partial-sum memory, and those that write it
    logic access4;
    logic access5;
    logic store6;

    assign access4 = stage_valid[4] & stage4.last & (stage4.pass != PASS_SINGLE);
    assign access5 = stage_valid[5] & stage5.last & (stage5.pass != PASS_SINGLE);
    assign store6  = stage_valid[6] & stage6.last & ((stage6.pass == PASS_FIRST) | (stage6.pass == PASS_MIDDLE));

    // ------------------------------------------------------------------------
    // Write buffer
    // ------------------------------------------------------------------------

    // Each bank holds the rows of one parity, whose row ends come at least
    // two cycles apart. A buffered write therefore finds a free cycle within
    // two, and two slots a bank never overflow. The slots form a ring, so a
    // new total is clocked straight into its slot and never passes a mux.
    logic [1:0][1:0]       pending_valid;
    logic [1:0][1:0][7:0]  pending_address;
    logic [1:0][1:0]       pending_half;
    logic [1:0][1:0][31:0] pending_total;
    logic [1:0][1:0][31:0] pending_other;
    logic [1:0]            pending_head;
    logic [1:0]            pending_tail;

    logic [1:0]            read_request;
    logic [1:0]            write_request;
    logic [1:0][63:0]      read_data;

    logic [31:0]           total;
    logic [31:0]           partial_other;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        logic        ram_enable;
        logic [7:0]  ram_address;
        logic [63:0] ram_write_data;
        logic        head;
        logic        push;

        assign head = pending_head[bank];

        assign read_request[bank]  = access4 & (stage4.row[0] == bank[0]);
        assign write_request[bank] = pending_valid[bank][head] & ~read_request[bank];
        assign push                = store6 & (stage6.row[0] == bank[0]);

        assign ram_enable     = read_request[bank] | write_request[bank];
        assign ram_address    = read_request[bank] ? stage4.row[8:1] : pending_address[bank][head];
        assign ram_write_data = pending_half[bank][head] ? {pending_total[bank][head], pending_other[bank][head]}
                                                         : {pending_other[bank][head], pending_total[bank][head]};

        if (bank == 0) begin : g_ram0
            sram_sp_256x64 u_ram0 (
                .clk        (clk),
                .enable     (ram_enable),
                .write      (write_request[bank]),
                .address    (ram_address),
                .write_data (ram_write_data),
                .read_data  (read_data[bank])
            );
        end else begin : g_ram1
            sram_sp_256x64 u_ram1 (
                .clk        (clk),
                .enable     (ram_enable),
                .write      (write_request[bank]),
                .address    (ram_address),
                .write_data (ram_write_data),
                .read_data  (read_data[bank])
            );
        end

        // Ring pointers, the head is the oldest entry
        always_ff @(posedge clk) begin
            if (reset) begin
                pending_head[bank] <= 1'b0;
                pending_tail[bank] <= 1'b0;
            end else begin
                pending_head[bank] <= head ^ write_request[bank];
                pending_tail[bank] <= pending_tail[bank] ^ push;
            end
        end

        for (genvar slot = 0; slot < 2; slot++) begin : g_slot
            logic        load;
            logic        slot_clk;
            logic [7:0]  entry_address;
            logic        entry_half;
            logic [31:0] entry_total;
            logic [31:0] entry_other;

            assign load = push & (pending_tail[bank] == slot[0]);

            always_ff @(posedge clk) begin
                if (reset) begin
                    pending_valid[bank][slot] <= 1'b0;
                end else begin
                    pending_valid[bank][slot] <= load | (pending_valid[bank][slot] & ~(write_request[bank] & (head == slot[0])));
                end
            end

            clock_gate u_gate_slot (
                .clk         (clk),
                .enable      (load),
                .test_enable (test_enable),
                .gated_clk   (slot_clk)
            );

            always_ff @(posedge slot_clk) begin
                entry_address <= stage6.row[8:1];
                entry_half    <= stage6.row[9];
                entry_total   <= total;
                entry_other   <= partial_other;
            end

            assign pending_address[bank][slot] = entry_address;
            assign pending_half[bank][slot]    = entry_half;
            assign pending_total[bank][slot]   = entry_total;
            assign pending_other[bank][slot]   = entry_other;
        end
    end

    // ------------------------------------------------------------------------
    // Read and forwarding, E5
    // ------------------------------------------------------------------------

    // A row end reads its word at E5, two cycles ahead of its add. Row ends
    // that share a word come at least three cycles apart (two scale beats
    // separate jobs), so the earlier write is already buffered when the later
    // read is issued. Such a read takes the buffered word, the newer one if
    // both slots match.
    logic             read_bank;
    logic [1:0]       hit;
    logic             forward_slot;
    logic             forward_valid;
    logic [63:0]      forward_word;

    logic [1:0]       bank_valid;
    logic [1:0][7:0]  bank_address;
    logic [1:0]       bank_half;
    logic [1:0][31:0] bank_total;
    logic [1:0][31:0] bank_other;
    logic             bank_head;
    logic             slot_half;
    logic [31:0]      slot_total;
    logic [31:0]      slot_other;

    assign read_bank = stage4.row[0];

    // Buffer of the read bank
    assign bank_valid   = read_bank ? pending_valid[1]   : pending_valid[0];
    assign bank_address = read_bank ? pending_address[1] : pending_address[0];
    assign bank_half    = read_bank ? pending_half[1]    : pending_half[0];
    assign bank_total   = read_bank ? pending_total[1]   : pending_total[0];
    assign bank_other   = read_bank ? pending_other[1]   : pending_other[0];
    assign bank_head    = read_bank ? pending_head[1]    : pending_head[0];

    for (genvar slot = 0; slot < 2; slot++) begin : g_hit
        assign hit[slot] = bank_valid[slot] & (bank_address[slot] == stage4.row[8:1]);
    end

    // Matching slot, the newer on a double hit. A valid slot that is not the
    // head is always the newer one.
    assign forward_slot = hit[~bank_head] ? ~bank_head : bank_head;
    assign slot_half    = forward_slot ? bank_half[1]  : bank_half[0];
    assign slot_total   = forward_slot ? bank_total[1] : bank_total[0];
    assign slot_other   = forward_slot ? bank_other[1] : bank_other[0];

    always_ff @(posedge clk) begin
        if (access4) begin
            forward_valid <= |hit;
            forward_word  <= slot_half ? {slot_total, slot_other} : {slot_other, slot_total};
        end
    end

    // ------------------------------------------------------------------------
    // Stored partial sum, E6
    // ------------------------------------------------------------------------

    logic [63:0] stored_word;
    logic [31:0] partial_addend;

    assign stored_word = forward_valid ? forward_word : read_data[stage5.row[0]];

    // Middle and last passes add the stored sum
    always_ff @(posedge clk) begin
        if (stage_valid[5]) begin
            partial_addend <= (access5 & stage5.pass[1])
                            ? (stage5.row[9] ? stored_word[63:32] : stored_word[31:0])
                            : 32'd0;
        end

        if (access5) begin
            partial_other <= stage5.row[9] ? stored_word[31:0] : stored_word[63:32];
        end
    end

    // ------------------------------------------------------------------------
    // Row accumulate, E7
    // ------------------------------------------------------------------------

    // A first beat starts from zero. Both sums are formed and the first flag
    // selects at the end, because masking the running sum would put that
    // flag's fanout ahead of the adder.
    logic [31:0] accumulated;
    logic [31:0] sum_a;
    logic [31:0] carry_a;
    logic [31:0] total_first;
    logic [31:0] total_next;
    logic        accumulate_clk;

    assign sum_a       = accumulated ^ sum ^ partial_addend;
    assign carry_a     = ((accumulated & sum) | (accumulated & partial_addend) | (sum & partial_addend)) << 1;
    assign total_next  = 32'(prefix_sum(64'(sum_a), 64'(carry_a)));
    assign total_first = 32'(prefix_sum(64'(sum), 64'(partial_addend)));
    assign total       = stage6.first ? total_first : total_next;

    clock_gate u_gate_accumulate (
        .clk         (clk),
        .enable      (stage_valid[6]),
        .test_enable (test_enable),
        .gated_clk   (accumulate_clk)
    );

    // The sum holds between beats only through this gate, so accumulation is
    // wrong while test_enable is high. Scan shift overwrites it anyway.
    always_ff @(posedge accumulate_clk) begin
        accumulated <= total;
    end

    // ------------------------------------------------------------------------
    // Row end, E7
    // ------------------------------------------------------------------------

    // The scaler gets its own copy of the total, loaded at row ends only, so
    // the accumulator output drives nothing but the next add.
    logic row_last;
    logic row_clk;
    logic sum_clk;

    assign row_last = stage_valid[6] & stage6.last;

    always_ff @(posedge clk) begin
        if (reset) begin
            row_end    <= 1'b0;
            row_marker <= 1'b0;
        end else begin
            row_end    <= row_last;
            row_marker <= stage_marker[6];
        end
    end

    clock_gate u_gate_sum (
        .clk         (clk),
        .enable      (row_last),
        .test_enable (test_enable),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        row_sum <= total;
    end

    clock_gate u_gate_row (
        .clk         (clk),
        .enable      (row_last | stage_marker[6]),
        .test_enable (test_enable),
        .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
        row_scale    <= stage6.scale;
        row_pass     <= stage6.pass;
        row_tag      <= stage6.tag;
        row_job_last <= stage6.job_last;
        row_code     <= stage6.code;
    end

endmodule
