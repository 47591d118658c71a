// ==============================================================================
// memory_model.sv                Memory controller model of one subchannel
// ==============================================================================

module memory_model #(
    parameter string NAME      = "subchannel 0",
    parameter int    MAX_READS = 65536
) (
    input  logic         mclk,
    input  logic         rst_mem_n,
    input  logic         rck_low,
    input  logic         rck_high,
    input  logic         mrq_valid,
    output logic         mrq_ready,
    input  logic [31:0]  mrq_addr,
    output logic         lane_low_valid,
    output logic [127:0] lane_low_data,
    output logic         lane_high_valid,
    output logic [127:0] lane_high_data
);
    timeunit 1ps;
    timeprecision 1ps;

    localparam int READ_LIMIT = 64;

    logic [511:0] lines     [MAX_READS];
    logic [31:0]  addresses [MAX_READS];
    int           read_count = 0;

    int     expected [$];
    bit     truncated       = 0;
    bit     extra_ok        = 0;
    int     ready_percent   = 100;
    bit     follow_valid    = 0;
    int     latency_min_ps  = 30000;
    int     latency_max_ps  = 30000;
    longint issued          = 0;
    longint total_issued    = 0;
    longint last_due_ps     = 0;
    longint last_accept_ps  = 0;
    int     errors          = 0;

    lane_driver u_lane_low (
        .rck       (rck_low),
        .rst_mem_n (rst_mem_n),
        .valid     (lane_low_valid),
        .data      (lane_low_data)
    );

    lane_driver u_lane_high (
        .rck       (rck_high),
        .rst_mem_n (rst_mem_n),
        .valid     (lane_high_valid),
        .data      (lane_high_data)
    );

    // ==========================================================================
    // Helpers
    // ==========================================================================

    function automatic longint now_ps();
        return longint'($time);
    endfunction

    task automatic fail(input string message);
        errors++;
        if (errors <= 10)
            $display("BENCH FAIL %0.3f ns %s: %s", real'($time) / 1000.0, NAME, message);
    endtask

    function automatic longint delivered_reads();
        longint low  = u_lane_low.delivered;
        longint high = u_lane_high.delivered;
        return ((low < high) ? low : high) / 2;
    endfunction

    function automatic longint outstanding();
        return issued - delivered_reads();
    endfunction

    function automatic bit drained();
        return outstanding() == 0 && u_lane_low.waiting() == 0 && u_lane_high.waiting() == 0;
    endfunction

    // ==========================================================================
    // Control from the testbench
    // ==========================================================================

    task automatic load(input string lines_file, input string addresses_file, input int count);
        if (count > MAX_READS) begin
            fail($sformatf("case holds %0d reads, the model %0d", count, MAX_READS));
            count = MAX_READS;
        end
        read_count = count;
        if (count > 0) begin
            $readmemh(lines_file, lines, 0, count - 1);
            $readmemh(addresses_file, addresses, 0, count - 1);
        end
    endtask

    task automatic expect_read(input int index);
        expected.push_back(index);
    endtask

    task automatic forget_expected();
        expected.delete();
    endtask

    // The controller is reset with rst_mem_n, so every read in flight is lost
    task automatic reset_now();
        expected.delete();
        u_lane_low.flush();
        u_lane_high.flush();
        issued      = 0;
        last_due_ps = 0;
    endtask

    task automatic set_lanes(input int gap_percent, input bit junk_in_reset);
        u_lane_low.gap_percent    = gap_percent;
        u_lane_high.gap_percent   = gap_percent;
        u_lane_low.junk_in_reset  = junk_in_reset;
        u_lane_high.junk_in_reset = junk_in_reset;
    endtask

    // ==========================================================================
    // Requests
    // ==========================================================================

    task automatic accept(input logic [31:0] addr);
        int           index;
        longint       due;
        logic [511:0] line;

        issued++;
        total_issued++;
        last_accept_ps = now_ps();
        if (outstanding() > READ_LIMIT)
            fail($sformatf("%0d reads outstanding after line %h, at most %0d allowed",
                           outstanding(), addr, READ_LIMIT));

        if (expected.size() == 0 && extra_ok) begin
            line = '0;
        end else if (expected.size() == 0) begin
            fail($sformatf("read of line %h with none expected (duplicate or extra request)", addr));
            line = '0;
        end else begin
            index = expected.pop_front();
            if (addr !== addresses[index])
                fail($sformatf("read %0d of the case at line %h, expected line %h (lost or duplicate request)",
                               index, addr, addresses[index]));
            line = lines[index];
        end

        // Words return in request order, each read no earlier than its latency
        due = now_ps() + latency_min_ps;
        if (latency_max_ps > latency_min_ps)
            due += longint'($urandom_range(0, latency_max_ps - latency_min_ps));
        if (due < last_due_ps)
            due = last_due_ps;
        last_due_ps = due;

        u_lane_low.push(line[127:0], due);
        u_lane_low.push(line[383:256], due);
        u_lane_high.push(line[255:128], due);
        u_lane_high.push(line[511:384], due);
    endtask

    initial mrq_ready = 1'b0;

    // With follow_valid set, ready rises only for a request already presented
    always @(posedge mclk) begin
        if (!rst_mem_n) begin
            mrq_ready <= 1'b0;
        end else begin
            if (mrq_valid && mrq_ready)
                accept(mrq_addr);
            if (truncated && expected.size() == 0 && !extra_ok)
                mrq_ready <= 1'b0;
            else if (follow_valid && !(mrq_valid && !mrq_ready))
                mrq_ready <= 1'b0;
            else
                mrq_ready <= int'($urandom_range(0, 99)) < ready_percent;
        end
    end

endmodule
