// ==============================================================================
// toadfish_gemv_tb.sv            Self-checking top-level testbench
// ==============================================================================

module toadfish_gemv_tb;
    timeunit 1ps;
    timeprecision 1ps;

    // ==========================================================================
    // Sizes and constants
    // ==========================================================================

    localparam int MAX_REQUESTS  = 8192;
    localparam int MAX_JOBS      = 4096;
    localparam int MAX_RESPONSES = 32768;
    localparam int MAX_ANSWERS   = 4096;
    localparam int MAX_READS     = 65536;
    localparam int MAX_VALUES    = 4096;

    localparam longint MCLK_PERIOD_PS = 1250;
    localparam longint HANG_PS        = 40_000_000;
    localparam real    BEAT_TARGET    = 1.41;

    localparam logic [31:0] ID_RESET = 32'h5447_0240;

    localparam logic [15:0] REG_ID        = 16'h0000;
    localparam logic [15:0] REG_CONTROL   = 16'h0001;
    localparam logic [15:0] REG_STATUS    = 16'h0002;
    localparam logic [15:0] REG_JOBS_DONE = 16'h0003;
    localparam logic [15:0] REG_ERROR     = 16'h0004;
    localparam logic [15:0] REG_BEATS     = 16'h0005;
    localparam logic [15:0] REG_SCRATCH   = 16'h0006;

    // Meta word beside each request: source in 31:28, index in 23:0
    localparam logic [3:0] SOURCE_CASE      = 4'd1;
    localparam logic [3:0] SOURCE_EXACT     = 4'd2;
    localparam logic [3:0] SOURCE_JOBS_DONE = 4'd3;
    localparam logic [3:0] SOURCE_STATUS    = 4'd4;
    localparam logic [3:0] SOURCE_WRITE     = 4'd5;
    localparam logic [3:0] SOURCE_MASKED    = 4'd6;

    localparam int CHECK_EXACT     = 0;
    localparam int CHECK_JOBS_DONE = 1;
    localparam int CHECK_STATUS    = 2;

    localparam int PAUSE_OFF      = 0;
    localparam int PAUSE_ARMED    = 1;
    localparam int PAUSE_ENFORCED = 2;
    localparam int PAUSE_HELD     = 3;

    // Jobs of the full_queue case, in order
    localparam int FULL_QUEUE_PAUSED  = 3;
    localparam int FULL_QUEUE_ONE_ROW = 80;
    localparam int FULL_QUEUE_SHORT   = 40;

    localparam int QUEUE_ROOM         = 64;
    localparam int PORT_BOUND_CYCLES  = 2000;

    typedef struct packed {
        int     job;
        int     next;
        int     listed;
        longint end_beat;
        longint row_end_beat;
        longint read_end;
        int     epoch;
        bit     must_abort;
        bit     no_flits;
        bit     capped;
    } job_record_t;

    typedef struct packed {
        int          check;
        logic [31:0] value;
        logic [31:0] mask;
        logic [7:0]  tag;
        int          answer;
        bit          timed;
        bit          jobs_done;
        longint      seen_cycle;
        longint      write_cycle;
        longint      next_cycle;
        longint      jobs_at_seen;
        longint      jobs_at_seen_low;
        longint      finals_at_seen;
        bit          holds_write;
    } answer_t;

    // ==========================================================================
    // Ports
    // ==========================================================================

    logic         clk_core   = 1'b0;
    logic         mclk       = 1'b0;
    logic         rck0;
    logic         rck1;
    logic         rck2;
    logic         rck3;
    logic         rst_core_n = 1'b1;
    logic         rst_mem_n  = 1'b1;

    logic         hreq_valid;
    logic         hreq_ready;
    logic [1:0]   hreq_kind;
    logic [15:0]  hreq_addr;
    logic [511:0] hreq_data;
    logic [31:0]  hreq_meta;

    logic         hrsp_valid;
    logic         hrsp_ready;
    logic [1:0]   hrsp_kind;
    logic [7:0]   hrsp_tag;
    logic         hrsp_last;
    logic [511:0] hrsp_data;

    logic         mrq0_valid;
    logic         mrq0_ready;
    logic [31:0]  mrq0_addr;
    logic         mrq1_valid;
    logic         mrq1_ready;
    logic [31:0]  mrq1_addr;

    logic         lane0_valid;
    logic [127:0] lane0_data;
    logic         lane1_valid;
    logic [127:0] lane1_data;
    logic         lane2_valid;
    logic [127:0] lane2_data;
    logic         lane3_valid;
    logic [127:0] lane3_data;

    logic         scan_en = 1'b0;
    logic [9:0]   scan_in = '0;
    logic [9:0]   scan_out;

    toadfish_gemv dut (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .mclk        (mclk),
        .rst_mem_n   (rst_mem_n),
        .rck0        (rck0),
        .rck1        (rck1),
        .rck2        (rck2),
        .rck3        (rck3),
        .hreq_valid  (hreq_valid),
        .hreq_ready  (hreq_ready),
        .hreq_kind   (hreq_kind),
        .hreq_addr   (hreq_addr),
        .hreq_data   (hreq_data),
        .hrsp_valid  (hrsp_valid),
        .hrsp_ready  (hrsp_ready),
        .hrsp_kind   (hrsp_kind),
        .hrsp_tag    (hrsp_tag),
        .hrsp_last   (hrsp_last),
        .hrsp_data   (hrsp_data),
        .mrq0_valid  (mrq0_valid),
        .mrq0_ready  (mrq0_ready),
        .mrq0_addr   (mrq0_addr),
        .mrq1_valid  (mrq1_valid),
        .mrq1_ready  (mrq1_ready),
        .mrq1_addr   (mrq1_addr),
        .lane0_valid (lane0_valid),
        .lane0_data  (lane0_data),
        .lane1_valid (lane1_valid),
        .lane1_data  (lane1_data),
        .lane2_valid (lane2_valid),
        .lane2_data  (lane2_data),
        .lane3_valid (lane3_valid),
        .lane3_data  (lane3_data),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ==========================================================================
    // Clocks
    // ==========================================================================

    bit     clocks_go      = 0;
    real    period_ns      = 0.889;
    longint core_period_ps = 889;
    longint core_edges     = 0;
    longint mclk_edges     = 0;
    longint core_next_ps   = 0;
    longint mclk_next_ps   = 0;
    logic   [3:0] rck_enable = 4'b0000;

    function automatic longint now_ps();
        return longint'($time);
    endfunction

    initial begin : core_clock
        wait (clocks_go);
        core_next_ps = 300;
        forever begin
            #(core_next_ps - now_ps());
            clk_core = 1'b1;
            core_edges++;
            core_next_ps += core_period_ps;
            #(core_period_ps / 2);
            clk_core = 1'b0;
        end
    end

    initial begin : memory_clock
        wait (clocks_go);
        mclk_next_ps = 100;
        forever begin
            #(mclk_next_ps - now_ps());
            mclk = 1'b1;
            mclk_edges++;
            mclk_next_ps += MCLK_PERIOD_PS;
            #(MCLK_PERIOD_PS / 2);
            mclk = 1'b0;
        end
    end

    lane_clock #(.START_PS(170))  u_rck0 (.enable(rck_enable[0]), .clk(rck0));
    lane_clock #(.START_PS(480))  u_rck1 (.enable(rck_enable[1]), .clk(rck1));
    lane_clock #(.START_PS(820))  u_rck2 (.enable(rck_enable[2]), .clk(rck2));
    lane_clock #(.START_PS(1030)) u_rck3 (.enable(rck_enable[3]), .clk(rck3));

    function automatic longint lane_edges(input int lane);
        case (lane)
            0:       return u_rck0.edges;
            1:       return u_rck1.edges;
            2:       return u_rck2.edges;
            default: return u_rck3.edges;
        endcase
    endfunction

    // Reset edges are kept clear of clk_core and mclk rising edges so that no
    // edge samples a reset that changes in the same time step.
    function automatic bit near_edge(input longint t);
        longint core_prev = core_next_ps - core_period_ps;
        longint mclk_prev = mclk_next_ps - MCLK_PERIOD_PS;
        return (t > core_next_ps - 25 && t < core_next_ps + 25)
            || (t > core_prev - 25 && t < core_prev + 25)
            || (t > mclk_next_ps - 25 && t < mclk_next_ps + 25)
            || (t > mclk_prev - 25 && t < mclk_prev + 25);
    endfunction

    task automatic wait_clear_of_edges();
        while (near_edge(now_ps()))
            #13;
    endtask

    // ==========================================================================
    // Host, memory and checkers
    // ==========================================================================

    host_driver u_host (
        .clk        (clk_core),
        .hold       (!rst_core_n || !rst_mem_n),
        .hreq_ready (hreq_ready),
        .hreq_valid (hreq_valid),
        .hreq_kind  (hreq_kind),
        .hreq_addr  (hreq_addr),
        .hreq_data  (hreq_data),
        .hreq_meta  (hreq_meta)
    );

    response_sink u_sink (
        .clk        (clk_core),
        .hrsp_valid (hrsp_valid),
        .hrsp_ready (hrsp_ready)
    );

    memory_model #(.NAME("subchannel 0"), .MAX_READS(MAX_READS)) u_memory0 (
        .mclk            (mclk),
        .rst_mem_n       (rst_mem_n),
        .rck_low         (rck0),
        .rck_high        (rck1),
        .mrq_valid       (mrq0_valid),
        .mrq_ready       (mrq0_ready),
        .mrq_addr        (mrq0_addr),
        .lane_low_valid  (lane0_valid),
        .lane_low_data   (lane0_data),
        .lane_high_valid (lane1_valid),
        .lane_high_data  (lane1_data)
    );

    memory_model #(.NAME("subchannel 1"), .MAX_READS(MAX_READS)) u_memory1 (
        .mclk            (mclk),
        .rst_mem_n       (rst_mem_n),
        .rck_low         (rck2),
        .rck_high        (rck3),
        .mrq_valid       (mrq1_valid),
        .mrq_ready       (mrq1_ready),
        .mrq_addr        (mrq1_addr),
        .lane_low_valid  (lane2_valid),
        .lane_low_data   (lane2_data),
        .lane_high_valid (lane3_valid),
        .lane_high_data  (lane3_data)
    );

    handshake_checker #(.NAME("hreq"), .WIDTH(530)) u_check_hreq (
        .clk     (clk_core),
        .clear   (!rst_core_n || !rst_mem_n),
        .valid   (hreq_valid),
        .ready   (hreq_ready),
        .payload ({hreq_kind, hreq_addr, hreq_data})
    );

    handshake_checker #(.NAME("hrsp"), .WIDTH(523)) u_check_hrsp (
        .clk     (clk_core),
        .clear   (!rst_core_n),
        .valid   (hrsp_valid),
        .ready   (hrsp_ready),
        .payload ({hrsp_kind, hrsp_tag, hrsp_last, hrsp_data})
    );

    handshake_checker #(.NAME("mrq0"), .WIDTH(32)) u_check_mrq0 (
        .clk     (mclk),
        .clear   (!rst_mem_n),
        .valid   (mrq0_valid),
        .ready   (mrq0_ready),
        .payload (mrq0_addr)
    );

    handshake_checker #(.NAME("mrq1"), .WIDTH(32)) u_check_mrq1 (
        .clk     (mclk),
        .clear   (!rst_mem_n),
        .valid   (mrq1_valid),
        .ready   (mrq1_ready),
        .payload (mrq1_addr)
    );

    // ==========================================================================
    // Failure reporting and end of run
    // ==========================================================================

    int  errors   = 0;
    bit  finished = 0;
    string test_name;
    string case_name;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("BENCH FAIL %0.3f ns %s: %s", real'($time) / 1000.0, test_name, message);
        if (total_errors() >= 40 && !finished)
            finish_run();
    endtask

    function automatic int total_errors();
        return errors + u_memory0.errors + u_memory1.errors + u_check_hreq.errors
             + u_check_hrsp.errors + u_check_mrq0.errors + u_check_mrq1.errors;
    endfunction

    task automatic finish_run();
        int total;
        finished = 1;
        total = total_errors();
        $display("toadfish_gemv_tb: test %s, case %s, %0.1f ns, %0d requests, %0d responses, %0d reads",
                 test_name, case_name, real'($time) / 1000.0, u_host.accepted, u_check_hrsp.transfers,
                 u_memory0.total_issued + u_memory1.total_issued);
        if (total == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", total);
        $finish(0);
    endtask

    // ==========================================================================
    // Case files
    // ==========================================================================

    logic [529:0] case_requests  [MAX_REQUESTS];
    logic [522:0] case_responses [MAX_RESPONSES];
    logic [39:0]  case_answers   [MAX_ANSWERS];
    logic [31:0]  case_counts    [5];

    int request_count  = 0;
    int read_count     = 0;
    int response_count = 0;
    int answer_count   = 0;
    bit case_truncated = 0;

    int          request_job    [MAX_REQUESTS];
    int          request_answer [MAX_REQUESTS];
    int          job_count = 0;
    int          job_read_start [MAX_JOBS];
    int          job_reads      [MAX_JOBS];
    longint      job_beats      [MAX_JOBS];
    int          job_resp_start [MAX_JOBS];
    int          job_resps      [MAX_JOBS];
    bit          job_valid      [MAX_JOBS];
    logic [7:0]  job_tag        [MAX_JOBS];

    function automatic bit file_exists(input string path);
        int fd = $fopen(path, "r");
        if (fd == 0)
            return 0;
        $fclose(fd);
        return 1;
    endfunction

    task automatic load_case(input string name);
        string dir = {"tests/cases/", name, "/"};
        string files [8] = '{"counts.hex", "requests.hex", "responses.hex", "registers.hex",
                             "lines0.hex", "lines1.hex", "addresses0.hex", "addresses1.hex"};
        int reads_total     = 0;
        int responses_total = 0;
        int answers_total   = 0;

        foreach (files[i])
            if (!file_exists({dir, files[i]})) begin
                fail({"missing case file ", dir, files[i]});
                finish_run();
            end

        $readmemh({dir, "counts.hex"}, case_counts);
        request_count  = case_counts[0];
        read_count     = case_counts[1];
        response_count = case_counts[3];
        answer_count   = case_counts[4];
        if (request_count > MAX_REQUESTS || response_count > MAX_RESPONSES
            || answer_count > MAX_ANSWERS || read_count > MAX_READS) begin
            fail($sformatf("case %s is larger than the testbench arrays", name));
            finish_run();
        end
        if (case_counts[1] != case_counts[2])
            fail($sformatf("case %s has %0d reads on subchannel 0 and %0d on subchannel 1",
                           name, case_counts[1], case_counts[2]));

        if (request_count > 0)
            $readmemh({dir, "requests.hex"}, case_requests, 0, request_count - 1);
        if (response_count > 0)
            $readmemh({dir, "responses.hex"}, case_responses, 0, response_count - 1);
        if (answer_count > 0)
            $readmemh({dir, "registers.hex"}, case_answers, 0, answer_count - 1);
        u_memory0.load({dir, "lines0.hex"}, {dir, "addresses0.hex"}, read_count);
        u_memory1.load({dir, "lines1.hex"}, {dir, "addresses1.hex"}, read_count);

        // Job table from the descriptors
        job_count = 0;
        for (int i = 0; i < request_count; i++) begin
            logic [529:0] request = case_requests[i];
            request_job[i]    = -1;
            request_answer[i] = -1;
            if (request[529:528] == 2'd0) begin
                int          job   = job_count;
                int          rows  = int'(request[47:32]);
                int          width = int'(request[55:48]) + 1;
                int          pass  = int'(request[65:64]);
                longint      beats;
                if (job >= MAX_JOBS) begin
                    fail("case has more jobs than the testbench holds");
                    finish_run();
                end
                job_count++;
                request_job[i] = job;
                job_tag[job]   = request[73:66];
                job_valid[job] = rows != 0 && !(pass != 0 && rows > 1024);
                if (job_valid[job]) begin
                    beats          = 2 * longint'((rows + 63) / 64) + longint'(rows) * width;
                    job_reads[job] = int'((beats + 1) / 2);
                    job_beats[job] = beats;
                    job_resps[job] = (pass == 0 || pass == 3) ? (rows + 15) / 16 : 1;
                end else begin
                    job_reads[job] = 0;
                    job_beats[job] = 0;
                    job_resps[job] = 1;
                end
                job_read_start[job] = reads_total;
                job_resp_start[job] = responses_total;
                reads_total        += job_reads[job];
                responses_total    += job_resps[job];
            end else if (request[529:528] == 2'd3) begin
                request_answer[i] = answers_total;
                answers_total++;
            end
        end

        // The case files must agree with the specification's counts
        case_truncated = reads_total > read_count || responses_total > response_count;
        if (reads_total < read_count)
            fail($sformatf("case %s lists %0d reads, its descriptors need %0d", name, read_count, reads_total));
        if (!case_truncated && responses_total != response_count)
            fail($sformatf("case %s lists %0d responses, its descriptors give %0d",
                           name, response_count, responses_total));
        if (answers_total != answer_count)
            fail($sformatf("case %s lists %0d register answers for %0d reads", name, answer_count, answers_total));
        for (int job = 0; job < job_count; job++)
            for (int k = 0; k < job_resps[job] && job_resp_start[job] + k < response_count; k++)
                if (case_responses[job_resp_start[job] + k][520:513] != job_tag[job])
                    fail($sformatf("case %s response %0d does not carry the tag of job %0d",
                                   name, job_resp_start[job] + k, job));
        u_memory0.truncated = case_truncated;
        u_memory1.truncated = case_truncated;
        $display("toadfish_gemv_tb: case %s, %0d requests, %0d jobs, %0d reads, %0d responses, %0d answers",
                 name, request_count, job_count, read_count, response_count, answer_count);
        if (case_truncated)
            $display("toadfish_gemv_tb: the stream of the last job is listed only in part");
    endtask

    // ==========================================================================
    // Expectations
    // ==========================================================================

    job_record_t job_records [$];
    answer_t     answers     [$];
    longint      job_read_ends [$];

    logic [31:0] bench_values [MAX_VALUES];
    logic [31:0] bench_masks  [MAX_VALUES];
    int          bench_value_next = 0;

    longint core_cycle          = 0;
    longint jobs_accepted       = 0;
    longint jobs_accepted_total = 0;
    longint finals              = 0;
    longint finals_total        = 0;
    longint final_cycle         = -1;
    longint done_reads          = 0;
    longint done_reads_on_final = 0;
    longint last_job_cycle      = -1;
    longint last_progress_ps    = 0;
    longint accepted_beats      = 0;
    longint accepted_reads      = 0;
    longint beats_total         = 0;
    longint act_hold_beats      = -1;
    longint lane_base [4]       = '{0, 0, 0, 0};
    longint issue_base [2]      = '{0, 0};
    int     mem_epoch           = 0;

    bit     silent                = 0;
    bit     core_restart_pending  = 0;
    bit     response_shown        = 0;
    bit     error_invalid         = 0;
    bit     error_aborted         = 0;
    bit     error_unknown_invalid = 0;
    longint core_assert_mclk      = 0;
    longint core_assert_cycle     = 0;
    bit     core_window           = 0;

    // Register write release, from the write's acceptance edge
    longint release_write_cycle = -1;
    longint release_due         = -1;
    longint releases_held       = 0;
    longint releases_at_once    = 0;
    longint release_edge        = -1;
    longint writes_on_release   = 0;

    // Register values for register-only traffic
    logic [31:0] model_control = 0;
    logic [31:0] model_error   = 0;
    logic [31:0] model_scratch = 0;

    int     pause_state = PAUSE_OFF;
    longint pause_mclk  = 0;
    longint pause_limit = 0;
    longint pause_accept_cycle = 0;

    // PAUSE yields to the jobs that a request held on the port waits for
    longint yield_reads    = 0;
    bit     yield_open     = 0;
    longint yield_end_mclk = -1;

    // Port acceptance bound
    int     port_bound = 0;
    string  port_label;
    longint port_wait  = 0;
    bit     port_stuck = 0;
    int     last_kind  = -1;

    // Full queue figures
    longint status_full      = 0;
    longint aborted_statuses = 0;
    longint full_point_start = -1;
    longint full_point       = -1;

    function automatic longint lane_delivered(input int lane);
        case (lane)
            0:       return u_memory0.u_lane_low.delivered - lane_base[0];
            1:       return u_memory0.u_lane_high.delivered - lane_base[1];
            2:       return u_memory1.u_lane_low.delivered - lane_base[2];
            default: return u_memory1.u_lane_high.delivered - lane_base[3];
        endcase
    endfunction

    function automatic longint delivered_beats();
        longint least = lane_delivered(0);
        for (int lane = 1; lane < 4; lane++)
            if (lane_delivered(lane) < least)
                least = lane_delivered(lane);
        return least;
    endfunction

    function automatic longint issued_reads(input int port);
        return (port == 0) ? u_memory0.issued - issue_base[0] : u_memory1.issued - issue_base[1];
    endfunction

    // Lets the oldest job without all its beats read to its end
    function automatic void yield_head();
        longint delivered = delivered_beats();
        foreach (job_read_ends[i])
            if (2 * job_read_ends[i] > delivered) begin
                if (job_read_ends[i] > yield_reads)
                    yield_reads = job_read_ends[i];
                break;
            end
    endfunction

    task automatic accept_job(input int job);
        job_record_t record;
        int          first = job_read_start[job];
        int          last  = first + job_reads[job];

        if (last > read_count)
            last = read_count;
        for (int r = first; r < last; r++) begin
            u_memory0.expect_read(r);
            u_memory1.expect_read(r);
        end

        record.job        = job;
        record.next       = 0;
        record.listed     = job_resps[job];
        if (job_resp_start[job] + record.listed > response_count)
            record.listed = (response_count > job_resp_start[job]) ? response_count - job_resp_start[job] : 0;
        record.end_beat   = accepted_beats + 2 * longint'(job_reads[job]);
        // The last row beat, ahead of a pad beat when the stream is odd
        record.row_end_beat = accepted_beats + job_beats[job];
        record.read_end   = accepted_reads + longint'(job_reads[job]);
        record.epoch      = mem_epoch;
        record.must_abort = 0;
        record.no_flits   = 0;
        record.capped     = first + job_reads[job] > read_count;
        accepted_beats    = record.end_beat;
        accepted_reads    = record.read_end;
        job_read_ends.push_back(record.read_end);
        if (job_valid[job])
            beats_total += 2 * longint'(job_reads[job]);
        if (record.listed > 0 || record.capped)
            job_records.push_back(record);
    endtask

    task automatic expect_answer(input int check, input logic [31:0] value, input logic [31:0] mask,
                                 input logic [7:0] tag, input int answer, input logic [15:0] addr);
        answer_t entry;
        entry.check            = check;
        entry.value            = value;
        entry.mask             = mask;
        entry.tag              = tag;
        entry.answer           = answer;
        entry.timed            = addr == REG_STATUS || addr == REG_JOBS_DONE || addr == REG_ERROR;
        entry.jobs_done        = addr == REG_JOBS_DONE;
        entry.seen_cycle       = -1;
        entry.write_cycle      = -1;
        entry.next_cycle       = -1;
        entry.jobs_at_seen     = 0;
        entry.jobs_at_seen_low = 0;
        entry.finals_at_seen   = 0;
        entry.holds_write      = 0;
        answers.push_back(entry);
    endtask

    // ==========================================================================
    // Accepted requests
    // ==========================================================================

    task automatic request_accepted();
        logic [3:0]  source = hreq_meta[31:28];
        int          index  = int'(hreq_meta[23:0]);

        last_progress_ps = now_ps();

        // The first request after a core reset proves the drain has finished
        if (core_restart_pending) begin
            if (!u_memory0.drained() || !u_memory1.drained())
                fail($sformatf("hreq_ready rose after the core reset with %0d and %0d reads not yet returned",
                               u_memory0.outstanding(), u_memory1.outstanding()));
            if (mrq0_valid || mrq1_valid)
                fail("hreq_ready rose after the core reset while a read was still presented");
            u_memory0.forget_expected();
            u_memory1.forget_expected();
            u_memory0.extra_ok = 0;
            u_memory1.extra_ok = 0;
            lane_base[0]  = u_memory0.u_lane_low.delivered;
            lane_base[1]  = u_memory0.u_lane_high.delivered;
            lane_base[2]  = u_memory1.u_lane_low.delivered;
            lane_base[3]  = u_memory1.u_lane_high.delivered;
            issue_base[0] = u_memory0.issued;
            issue_base[1] = u_memory1.issued;
            accepted_beats = 0;
            accepted_reads = 0;
            job_read_ends.delete();
            core_restart_pending = 0;
            core_window          = 0;
            silent               = 0;
        end

        // An activation write may be taken while earlier jobs still read, but
        // the request behind it must wait until their last beats are in.
        if (act_hold_beats >= 0 && delivered_beats() < act_hold_beats)
            fail($sformatf("request of kind %0d accepted behind an activation write with %0d of %0d beats of earlier jobs not yet delivered",
                           hreq_kind, act_hold_beats - delivered_beats(), act_hold_beats));
        if (act_hold_beats >= 0 && pause_state != PAUSE_OFF)
            yield_end_mclk = mclk_edges;
        act_hold_beats = -1;
        last_kind      = int'(hreq_kind);

        // Likewise a register write may be taken, but not the request behind it
        foreach (answers[i])
            if (answers[i].write_cycle >= 0 && answers[i].next_cycle < 0)
                answers[i].next_cycle = core_cycle;

        case (hreq_kind)
            2'd0: begin
                jobs_accepted++;
                jobs_accepted_total++;
                last_job_cycle = core_cycle;
                if (source == SOURCE_CASE && request_job[index] >= 0)
                    accept_job(request_job[index]);
                else
                    fail("descriptor accepted without a case job behind it");
            end

            // Every job ahead of a held activation write may run under PAUSE
            2'd1: begin
                act_hold_beats = accepted_beats;
                if (pause_state != PAUSE_OFF && accepted_reads > yield_reads)
                    yield_reads = accepted_reads;
            end

            2'd2: begin
                if (core_cycle == release_edge)
                    writes_on_release++;
                foreach (answers[i])
                    if (answers[i].write_cycle < 0)
                        answers[i].write_cycle = core_cycle;
                if (rst_core_n && rst_mem_n)
                    watch_release();
                if (hreq_addr == REG_CONTROL) begin
                    if (hreq_data[0]) begin
                        if (pause_state == PAUSE_OFF) begin
                            pause_state        = PAUSE_HELD;
                            pause_accept_cycle = core_cycle;
                            yield_reads        = 0;
                            yield_end_mclk     = -1;
                        end
                    end else begin
                        pause_state = PAUSE_OFF;
                    end
                end
            end

            2'd3: begin
                case (source)
                    SOURCE_CASE:
                        if (request_answer[index] >= 0)
                            expect_answer(CHECK_EXACT, case_answers[request_answer[index]][31:0], 32'hFFFF_FFFF,
                                          case_answers[request_answer[index]][39:32], request_answer[index],
                                          hreq_addr);
                    SOURCE_EXACT:
                        expect_answer(CHECK_EXACT, bench_values[index], 32'hFFFF_FFFF, hreq_addr[7:0], -1,
                                      hreq_addr);
                    SOURCE_MASKED:
                        expect_answer(CHECK_EXACT, bench_values[index], bench_masks[index], hreq_addr[7:0], -1,
                                      hreq_addr);
                    SOURCE_JOBS_DONE:
                        expect_answer(CHECK_JOBS_DONE, '0, '0, hreq_addr[7:0], -1, hreq_addr);
                    SOURCE_STATUS:
                        expect_answer(CHECK_STATUS, '0, '0, hreq_addr[7:0], -1, hreq_addr);
                    default:
                        fail("register read accepted without an expectation");
                endcase
            end
        endcase
    endtask

    // ==========================================================================
    // Responses
    // ==========================================================================

    function automatic string describe(input logic [522:0] response);
        return $sformatf("kind %0d tag %02h last %0d data[127:0] %h", response[522:521], response[520:513],
                         response[512], response[127:0]);
    endfunction

    function automatic string first_difference(input logic [511:0] expected, input logic [511:0] seen);
        for (int i = 0; i < 16; i++)
            if (expected[32*i +: 32] !== seen[32*i +: 32])
                return $sformatf("word %0d expected %08h seen %08h", i, expected[32*i +: 32], seen[32*i +: 32]);
        return "no data difference";
    endfunction

    task automatic job_response(input logic [522:0] seen);
        job_record_t  record;
        logic [522:0] expected;
        bit           aborted;
        bit           final_response;

        if (seen[522:521] == 2'd2 || seen[512]) begin
            finals++;
            finals_total++;
            final_cycle = core_cycle;
        end
        if (seen[522:521] == 2'd2 && seen[511:0] == 512'd1)
            error_invalid = 1;
        if (seen[522:521] == 2'd2 && seen[511:0] == 512'd2) begin
            error_aborted = 1;
            aborted_statuses++;
        end

        if (job_records.size() == 0) begin
            fail({"job response with no job waiting: ", describe(seen)});
            return;
        end

        record   = job_records[0];
        expected = case_responses[job_resp_start[record.job] + record.next];
        aborted  = seen[522:521] == 2'd2 && seen[512] && seen[511:0] == 512'd2 && seen[520:513] == job_tag[record.job];

        // A job accepted before a memory reset may end ABORTED after complete flits
        if (aborted && record.epoch < mem_epoch) begin
            if (!job_valid[record.job])
                error_unknown_invalid = 1;
            void'(job_records.pop_front());
            foreach (job_records[i])
                if (job_records[i].epoch < mem_epoch) begin
                    job_records[i].no_flits   = 1;
                    job_records[i].must_abort = job_valid[job_records[i].job];
                end
            return;
        end

        // The case lists nothing more for a job cut short by its stream
        if (record.next >= record.listed) begin
            fail($sformatf("job %0d (tag %02h) gave a response beyond those listed: %s", record.job,
                           job_tag[record.job], describe(seen)));
            return;
        end

        if (seen !== expected) begin
            fail($sformatf("job %0d (tag %02h) response %0d: expected %s, seen %s, %s", record.job,
                           job_tag[record.job], record.next, describe(expected), describe(seen),
                           first_difference(expected[511:0], seen[511:0])));
        end else if (record.no_flits && seen[522:521] == 2'd0) begin
            fail($sformatf("job %0d returned a result flit after an earlier job was aborted", record.job));
        end

        record.next++;
        final_response = record.next == job_resps[record.job];
        if (final_response && record.must_abort)
            fail($sformatf("job %0d completed normally although its last row beat had not arrived before the memory reset",
                           record.job));
        if (record.next >= record.listed && !record.capped)
            void'(job_records.pop_front());
        else
            job_records[0] = record;
    endtask

    task automatic register_answer(input logic [7:0] tag, input logic last, input logic [511:0] data);
        answer_t     entry;
        logic [31:0] value = data[31:0];
        logic [7:0]  pending;

        if (answers.size() == 0) begin
            fail($sformatf("register answer with none expected: tag %02h value %08h", tag, value));
            return;
        end
        entry = answers.pop_front();
        if (last !== 1'b0 || data[511:32] !== '0)
            fail($sformatf("register answer %02h has last %0d or nonzero upper data", tag, last));
        if (tag !== entry.tag)
            fail($sformatf("register answer tag %02h, expected %02h", tag, entry.tag));

        // No other response can leave while the answer sits in the output
        // register, so the count at acceptance is the count at sampling.
        if (entry.jobs_done) begin
            done_reads++;
            if (value !== finals[31:0])
                fail($sformatf("JOBS_DONE answer %0d accepted after %0d last responses since the core reset",
                               value, finals));
        end

        case (entry.check)
            CHECK_EXACT:
                if ((value & entry.mask) !== (entry.value & entry.mask))
                    fail($sformatf("register %02h read %08h, expected %08h (mask %08h, case answer %0d)",
                                   tag, value, entry.value, entry.mask, entry.answer));
            // A descriptor accepted on the sampling edge is not counted
            CHECK_STATUS: begin
                pending = value[7:0];
                if (entry.jobs_at_seen_low - entry.finals_at_seen >= QUEUE_ROOM + 4)
                    status_full++;
                if (value[31:8] !== '0 || pending !== 8'(entry.jobs_at_seen_low - entry.finals_at_seen))
                    fail($sformatf("STATUS read %08h, expected PENDING %0d (%0d jobs accepted before the sampling edge, %0d last responses on or before it)",
                                   value, entry.jobs_at_seen_low - entry.finals_at_seen, entry.jobs_at_seen_low,
                                   entry.finals_at_seen));
            end
            default: ;
        endcase
    endtask

    // ==========================================================================
    // Register write release
    // ==========================================================================

    // A write is released on the edge at which the last register answer
    // accepted before it enters the output register, or on its own
    // acceptance edge when that answer is already there. hreq_ready must be
    // low before the release and high in the cycle after it, which the
    // monitor sees on the edge that first shows the answer.
    task automatic watch_release();
        release_write_cycle = core_cycle;
        foreach (answers[i])
            answers[i].holds_write = 0;
        if (answers.size() == 0 || answers[$].seen_cycle >= 0) begin
            release_due = core_cycle + 1;
        end else begin
            release_due = -1;
            answers[$].holds_write = 1;
        end
    endtask

    task automatic release_check();
        if (release_due < 0 || core_cycle < release_due) begin
            if (hreq_ready) begin
                fail($sformatf("hreq_ready high before edge %0d behind the register write of edge %0d, with an earlier answer not yet in the output register",
                               core_cycle, release_write_cycle));
                release_write_cycle = -1;
            end
        end else if (hreq_ready) begin
            if (core_cycle != release_due)
                fail($sformatf("hreq_ready first high on edge %0d behind the register write of edge %0d, expected on edge %0d, which first showed the last earlier answer",
                               core_cycle, release_write_cycle, release_due));
            else if (release_due > release_write_cycle + 1)
                releases_held++;
            else
                releases_at_once++;
            release_edge        = core_cycle;
            release_write_cycle = -1;
        end else if (core_cycle > release_due + 64) begin
            fail($sformatf("hreq_ready still low 64 cycles after the release of the register write of edge %0d",
                           release_write_cycle));
            release_write_cycle = -1;
        end
    endtask

    // ==========================================================================
    // Core clock monitor
    // ==========================================================================

    bit     checks_armed         = 0;
    longint core_reset_edges     = 0;
    longint mem_reset_core_edges = 0;

    // Edge 1 is the first clk_core edge after the reset fell. A transfer on
    // edges 1 to 3 is tolerated, and from edge 4 the level must be low.
    // A register write held behind earlier reads takes effect when it is
    // released, which the port shows as hreq_ready high again. The 8 mclk
    // cycles of PAUSE count from there.
    always @(posedge clk_core) begin
        if (pause_state == PAUSE_HELD && core_cycle > pause_accept_cycle && hreq_ready) begin
            pause_state = PAUSE_ARMED;
            pause_mclk  = mclk_edges;
        end
    end

    always @(posedge clk_core) begin
        core_cycle++;
        core_reset_edges     = rst_core_n ? 0 : core_reset_edges + 1;
        mem_reset_core_edges = rst_mem_n ? 0 : mem_reset_core_edges + 1;

        if (checks_armed && !finished) begin
            if (core_reset_edges > 3 && hreq_ready)
                fail($sformatf("hreq_ready high on clk_core edge %0d of rst_core_n", core_reset_edges));
            else if (mem_reset_core_edges > 3 && hreq_ready)
                fail($sformatf("hreq_ready high on clk_core edge %0d of rst_mem_n", mem_reset_core_edges));
            if (silent && hrsp_valid && (rst_core_n || core_reset_edges > 4))
                fail($sformatf("hrsp_valid %0d core cycles after rst_core_n fell (rst_core_n now %0d): %s",
                               core_cycle - core_assert_cycle, rst_core_n,
                               describe({hrsp_kind, hrsp_tag, hrsp_last, hrsp_data})));
        end

        // A register answer is sampled on the edge before it shows at the port
        if (hrsp_valid && !response_shown && hrsp_kind == 2'd1 && answers.size() > 0
            && answers[0].seen_cycle < 0) begin
            answers[0].seen_cycle       = core_cycle;
            answers[0].jobs_at_seen     = jobs_accepted;
            answers[0].jobs_at_seen_low = jobs_accepted - ((last_job_cycle == core_cycle - 1) ? 1 : 0);
            answers[0].finals_at_seen   = finals;
            if (answers[0].jobs_done && final_cycle == core_cycle - 1)
                done_reads_on_final++;
            if (answers[0].timed && answers[0].next_cycle >= 0 && core_cycle > answers[0].next_cycle + 1)
                fail($sformatf("request accepted in cycle %0d behind the register write of cycle %0d, before an earlier read of %02h was sampled in cycle %0d",
                               answers[0].next_cycle, answers[0].write_cycle, answers[0].tag, core_cycle - 1));
            if (answers[0].holds_write && release_write_cycle >= 0)
                release_due = core_cycle;
        end
        response_shown = hrsp_valid && !hrsp_ready;

        if (release_write_cycle >= 0 && core_cycle > release_write_cycle)
            release_check();

        // Acceptance bound of the sequences that set one
        if (port_bound > 0 && hreq_valid && !hreq_ready) begin
            port_wait++;
            if (port_wait == port_bound) begin
                fail($sformatf("%s: request of kind %0d presented for %0d core cycles without being accepted",
                               port_label, hreq_kind, port_wait));
                port_stuck = 1;
            end
        end else begin
            port_wait = 0;
        end

        // A descriptor held for queue room under PAUSE lets the oldest job
        // run, one at a time. The window closes 8 mclk cycles after the port
        // moves on.
        if (pause_state != PAUSE_OFF && !hreq_ready && last_kind == 0 && jobs_accepted - finals >= QUEUE_ROOM) begin
            yield_open = 1;
            yield_head();
        end else if (yield_open) begin
            yield_open     = 0;
            yield_end_mclk = mclk_edges;
        end

        // A response that leaves while rst_core_n is asserted has been flagged
        if (hrsp_valid && hrsp_ready && !finished && rst_core_n) begin
            last_progress_ps = now_ps();
            case (hrsp_kind)
                2'd1:    register_answer(hrsp_tag, hrsp_last, hrsp_data);
                2'd3:    fail($sformatf("response of kind 3: %s", describe({hrsp_kind, hrsp_tag, hrsp_last, hrsp_data})));
                default: job_response({hrsp_kind, hrsp_tag, hrsp_last, hrsp_data});
            endcase
        end

        if (hreq_valid && hreq_ready && !finished)
            request_accepted();
    end

    // ==========================================================================
    // Memory clock monitor
    // ==========================================================================

    logic mrq0_shown = 1'b0;
    logic mrq1_shown = 1'b0;
    longint mem_reset_edges = 0;

    always @(posedge mclk) begin
        longint presented [2];
        longint reached;
        longint allowed;

        if (checks_armed && !finished) begin
            // The request valids are low from the fifth mclk edge of the reset
            mem_reset_edges = rst_mem_n ? 0 : mem_reset_edges + 1;
            if (mem_reset_edges > 4 && (mrq0_valid || mrq1_valid))
                fail($sformatf("memory request valid %0d mclk cycles into rst_mem_n", mem_reset_edges));

            // Only a request already presented may go out from the fifth mclk
            // edge after rst_core_n falls
            if (core_window && mclk_edges > core_assert_mclk + 4 && rst_mem_n) begin
                if (mrq0_valid && !mrq0_shown)
                    fail($sformatf("mrq0 started line %h after the core reset", mrq0_addr));
                if (mrq1_valid && !mrq1_shown)
                    fail($sformatf("mrq1 started line %h after the core reset", mrq1_addr));
            end

            // PAUSE: no job may start later than 8 mclk cycles after the write takes effect
            presented[0] = issued_reads(0) + (mrq0_valid ? 1 : 0);
            presented[1] = issued_reads(1) + (mrq1_valid ? 1 : 0);
            if (yield_end_mclk >= 0 && mclk_edges < yield_end_mclk + 8)
                yield_head();
            if (full_point_start >= 0 && full_point < 0 && (mrq0_valid || mrq1_valid))
                full_point = jobs_accepted_total - full_point_start;
            if (pause_state == PAUSE_ARMED && mclk_edges >= pause_mclk + 8) begin
                reached     = (presented[0] > presented[1]) ? presented[0] : presented[1];
                pause_limit = reached;
                if (reached > 0)
                    foreach (job_read_ends[i])
                        if (job_read_ends[i] >= reached) begin
                            pause_limit = job_read_ends[i];
                            break;
                        end
                pause_state = PAUSE_ENFORCED;
            end
            allowed = (yield_reads > pause_limit) ? yield_reads : pause_limit;
            if (pause_state == PAUSE_ENFORCED && (presented[0] > allowed || presented[1] > allowed))
                fail($sformatf("read %0d started while PAUSE held the queue at %0d reads",
                               (presented[0] > presented[1]) ? presented[0] : presented[1], allowed));
        end

        mrq0_shown = mrq0_valid && !mrq0_ready;
        mrq1_shown = mrq1_valid && !mrq1_ready;
    end

    // ==========================================================================
    // Resets
    // ==========================================================================

    bit junk_in_reset    = 1;
    bit refill_read_only = 0;
    int lane_gap         = 0;

    task automatic set_junk(input bit on);
        u_memory0.set_lanes(lane_gap, on);
        u_memory1.set_lanes(lane_gap, on);
    endtask

    // Bookkeeping in the time step of the assertion
    task automatic resets_asserted(input bit core, input bit mem);
        act_hold_beats      = -1;
        release_write_cycle = -1;
        if (mem) begin
            longint delivered = delivered_beats();
            foreach (job_records[i])
                if (job_valid[job_records[i].job] && job_records[i].row_end_beat > delivered)
                    job_records[i].must_abort = 1;
            mem_epoch++;
            u_memory0.reset_now();
            u_memory1.reset_now();
            lane_base      = '{0, 0, 0, 0};
            issue_base     = '{0, 0};
            accepted_beats = 0;
            accepted_reads = 0;
            job_read_ends.delete();
            yield_reads    = 0;
            yield_end_mclk = -1;
        end
        if (core) begin
            last_kind            = -1;
            yield_open           = 0;
            yield_reads          = 0;
            yield_end_mclk       = -1;
            job_records.delete();
            answers.delete();
            silent               = 1;
            core_restart_pending = 1;
            core_window          = 1;
            core_assert_mclk     = mclk_edges;
            core_assert_cycle    = core_cycle;
            jobs_accepted        = 0;
            finals               = 0;
            error_invalid        = 0;
            error_aborted        = 0;
            error_unknown_invalid = 0;
            pause_state          = PAUSE_OFF;
            model_control        = 0;
            model_error          = 0;
            model_scratch        = 0;
        end
        u_host.flush(!core);
    endtask

    task automatic apply_resets(input bit core, input bit mem, input bit stop_lanes, input int k);
        longint core_start;
        longint mclk_start;
        longint lane_start [4];
        bit     core_held = core;
        bit     mem_held  = mem;
        bit     lanes_ok;
        bit     junk_on   = 0;

        wait_clear_of_edges();
        if (core)
            rst_core_n = 1'b0;
        if (mem)
            rst_mem_n = 1'b0;
        resets_asserted(core, mem);
        refill_after_reset(core, k);
        core_start = core_edges;
        mclk_start = mclk_edges;
        foreach (lane_start[lane])
            lane_start[lane] = lane_edges(lane);

        if (mem && junk_in_reset) begin
            set_junk(1);
            junk_on = 1;
        end

        // The lane clocks may stop in reset and must give 16 edges before it ends
        if (mem && stop_lanes) begin
            rck_enable = 4'b0000;
            #($urandom_range(5000, 25000));
            foreach (lane_start[lane])
                lane_start[lane] = lane_edges(lane);
            rck_enable = 4'b1111;
        end

        while (core_held || mem_held) begin
            #50;
            lanes_ok = 1;
            foreach (lane_start[lane])
                if (lane_edges(lane) - lane_start[lane] < 16)
                    lanes_ok = 0;

            // Junk stops three lane edges before the release
            if (junk_on) begin
                bit late = 1;
                foreach (lane_start[lane])
                    if (lane_edges(lane) - lane_start[lane] < 13)
                        late = 0;
                if (late) begin
                    set_junk(0);
                    junk_on = 0;
                end
            end

            if (core_held && core_edges - core_start >= 16 && mclk_edges - mclk_start >= 16) begin
                wait_clear_of_edges();
                rst_core_n = 1'b1;
                core_held  = 0;
            end
            if (mem_held && !junk_on && lanes_ok && core_edges - core_start >= 16 && mclk_edges - mclk_start >= 16) begin
                wait_clear_of_edges();
                rst_mem_n = 1'b1;
                mem_held  = 0;
            end
        end
    endtask

    // Reset from time zero, with the lane clocks started late
    task automatic power_up();
        longint lane_start [4];
        bit     lanes_ok = 0;

        #50;
        rst_core_n = 1'b0;
        rst_mem_n  = 1'b0;
        set_junk(junk_in_reset);

        wait (core_edges >= 4 && mclk_edges >= 4);
        checks_armed = 1;
        wait (core_edges >= 20 && mclk_edges >= 20);
        wait_clear_of_edges();
        rst_core_n = 1'b1;

        #3100;
        foreach (lane_start[lane])
            lane_start[lane] = lane_edges(lane);
        rck_enable = 4'b1111;
        while (!lanes_ok) begin
            #50;
            lanes_ok = 1;
            foreach (lane_start[lane])
                if (lane_edges(lane) - lane_start[lane] < 16)
                    lanes_ok = 0;
            if (lane_edges(0) - lane_start[0] >= 12 && lane_edges(1) - lane_start[1] >= 12
                && lane_edges(2) - lane_start[2] >= 12 && lane_edges(3) - lane_start[3] >= 12)
                set_junk(0);
        end
        set_junk(0);
        wait_clear_of_edges();
        rst_mem_n = 1'b1;
        last_progress_ps = now_ps();
    endtask

    // ==========================================================================
    // Traffic
    // ==========================================================================

    task automatic push_request(input int index);
        u_host.push({SOURCE_CASE, 4'd0, 24'(index)}, case_requests[index]);
    endtask

    task automatic push_case_range(input int first, input int last, input bit with_registers,
                                   input int sample_percent);
        for (int i = first; i < last; i++) begin
            if (!with_registers && case_requests[i][529:528] >= 2'd2)
                continue;
            push_request(i);
            if (sample_percent > 0 && int'($urandom_range(0, 99)) < sample_percent)
                push_sample_read();
        end
    endtask

    task automatic push_case(input bit with_registers);
        push_case_range(0, request_count, with_registers, 0);
    endtask

    function automatic int job_request(input int job);
        for (int i = 0; i < request_count; i++)
            if (request_job[i] == job)
                return i;
        return -1;
    endfunction

    function automatic int take_value_slot(input logic [31:0] value, input logic [31:0] mask);
        int slot = bench_value_next;
        bench_value_next    = (bench_value_next + 1) % MAX_VALUES;
        bench_values[slot]  = value;
        bench_masks[slot]   = mask;
        return slot;
    endfunction

    task automatic push_read_exact(input logic [15:0] addr, input logic [31:0] value);
        int slot = take_value_slot(value, 32'hFFFF_FFFF);
        u_host.push({SOURCE_EXACT, 4'd0, 24'(slot)}, {2'd3, addr, 512'd0});
    endtask

    task automatic push_read_masked(input logic [15:0] addr, input logic [31:0] value, input logic [31:0] mask);
        int slot = take_value_slot(value, mask);
        u_host.push({SOURCE_MASKED, 4'd0, 24'(slot)}, {2'd3, addr, 512'd0});
    endtask

    task automatic push_read_rule(input logic [3:0] source, input logic [15:0] addr);
        u_host.push({source, 28'd0}, {2'd3, addr, 512'd0});
    endtask

    task automatic push_write(input logic [15:0] addr, input logic [31:0] value);
        u_host.push({SOURCE_WRITE, 28'd0}, {2'd2, addr, 480'd0, value});
    endtask

    task automatic push_sample_read();
        if ($urandom_range(0, 1) == 1)
            push_read_rule(SOURCE_JOBS_DONE, REG_JOBS_DONE);
        else
            push_read_rule(SOURCE_STATUS, REG_STATUS);
    endtask

    // ==========================================================================
    // Waiting
    // ==========================================================================

    function automatic bit records_done();
        foreach (job_records[i])
            if (!job_records[i].capped || job_records[i].next < job_records[i].listed)
                return 0;
        return 1;
    endfunction

    function automatic bit bench_idle();
        return u_host.empty() && records_done() && answers.size() == 0
            && u_memory0.expected.size() == 0 && u_memory1.expected.size() == 0
            && u_memory0.drained() && u_memory1.drained() && !hrsp_valid;
    endfunction

    function automatic longint progress_ps();
        longint latest = last_progress_ps;
        if (u_memory0.last_accept_ps > latest)
            latest = u_memory0.last_accept_ps;
        if (u_memory1.last_accept_ps > latest)
            latest = u_memory1.last_accept_ps;
        return latest;
    endfunction

    task automatic report_hang(input string phase);
        fail($sformatf("no progress in %s for %0d ns: %0d requests queued, %0d jobs and %0d register answers awaited, %0d and %0d reads expected, %0d and %0d outstanding, hreq_valid %0d hreq_ready %0d",
                       phase, (now_ps() - progress_ps()) / 1000, u_host.pending.size(), job_records.size(),
                       answers.size(), u_memory0.expected.size(), u_memory1.expected.size(),
                       u_memory0.outstanding(), u_memory1.outstanding(), hreq_valid, hreq_ready));
        finish_run();
    endtask

    task automatic wait_idle(input string phase);
        forever begin
            #20_000;
            if (bench_idle())
                break;
            if (now_ps() - progress_ps() > HANG_PS)
                report_hang(phase);
        end
        repeat (40) @(posedge clk_core);
    endtask

    task automatic wait_answers();
        longint deadline = now_ps() + HANG_PS;
        while ((answers.size() > 0 || !u_host.empty()) && now_ps() < deadline)
            #5_000;
    endtask

    task automatic wait_cycles(input int cycles);
        repeat (cycles) @(posedge clk_core);
    endtask

    // ==========================================================================
    // Traffic settings
    // ==========================================================================

    task automatic traffic_random();
        u_host.gap_percent       = 30;
        u_sink.ready_percent     = 75;
        u_sink.follow_valid      = $urandom_range(0, 1);
        u_memory0.ready_percent  = 70;
        u_memory1.ready_percent  = 60;
        u_memory0.follow_valid   = 1;
        u_memory1.follow_valid   = 1;
        u_memory0.latency_min_ps = 20000;
        u_memory0.latency_max_ps = 90000;
        u_memory1.latency_min_ps = 25000;
        u_memory1.latency_max_ps = 80000;
        lane_gap = 15;
        set_junk(0);
    endtask

    task automatic traffic_full_rate();
        u_host.gap_percent       = 0;
        u_sink.ready_percent     = 100;
        u_sink.follow_valid      = 0;
        u_memory0.ready_percent  = 100;
        u_memory1.ready_percent  = 100;
        u_memory0.follow_valid   = 0;
        u_memory1.follow_valid   = 0;
        u_memory0.latency_min_ps = 40000;
        u_memory0.latency_max_ps = 40000;
        u_memory1.latency_min_ps = 40000;
        u_memory1.latency_max_ps = 40000;
        lane_gap = 0;
        set_junk(0);
    endtask

    task automatic set_recording(input bit on);
        u_memory0.u_lane_low.record_times  = on;
        u_memory0.u_lane_high.record_times = on;
        u_memory1.u_lane_low.record_times  = on;
        u_memory1.u_lane_high.record_times = on;
    endtask

    // Core cycles per beat from the first delivered beat to the last
    task automatic cycles_per_beat(input longint limit, output real rate, output longint beats);
        longint first_ps = 0;
        longint last_ps  = 0;
        longint stamp;
        beats = 0;
        while (beats < limit
               && u_memory0.u_lane_low.delivery_ps.size() > 0 && u_memory0.u_lane_high.delivery_ps.size() > 0
               && u_memory1.u_lane_low.delivery_ps.size() > 0 && u_memory1.u_lane_high.delivery_ps.size() > 0) begin
            stamp = u_memory0.u_lane_low.delivery_ps.pop_front();
            if (u_memory0.u_lane_high.delivery_ps[0] > stamp) stamp = u_memory0.u_lane_high.delivery_ps[0];
            if (u_memory1.u_lane_low.delivery_ps[0] > stamp)  stamp = u_memory1.u_lane_low.delivery_ps[0];
            if (u_memory1.u_lane_high.delivery_ps[0] > stamp) stamp = u_memory1.u_lane_high.delivery_ps[0];
            void'(u_memory0.u_lane_high.delivery_ps.pop_front());
            void'(u_memory1.u_lane_low.delivery_ps.pop_front());
            void'(u_memory1.u_lane_high.delivery_ps.pop_front());
            if (beats == 0)
                first_ps = stamp;
            last_ps = stamp;
            beats++;
        end
        rate = (beats < 2) ? 0.0 : real'(last_ps - first_ps) / real'(core_period_ps) / real'(beats - 1);
    endtask

    // ERROR is checked without UNMAPPED, which case traffic sets unfollowed
    task automatic final_counters();
        logic [31:0] error_mask = error_unknown_invalid ? 32'hFFFF_FFFA : 32'hFFFF_FFFB;
        push_read_rule(SOURCE_JOBS_DONE, REG_JOBS_DONE);
        push_read_rule(SOURCE_STATUS, REG_STATUS);
        push_read_exact(REG_BEATS, beats_total[31:0]);
        push_read_masked(REG_ERROR, {28'd0, model_error[3], 1'b0, error_aborted, error_invalid}, error_mask);
        wait_idle("final counters");
    endtask

    // ==========================================================================
    // Tests
    // ==========================================================================

    task automatic run_case();
        traffic_random();
        push_case(1);
        wait_idle({"case ", case_name});
        if (!case_truncated)
            final_counters();
    endtask

    // The stream of the last job is listed only in part. A memory reset ends
    // that job ABORTED, a core reset ends it without a response.
    task automatic run_truncated();
        traffic_random();
        junk_in_reset = 1;
        push_case(1);
        wait_idle({"case ", case_name});
        apply_resets(0, 1, 0, -1);
        wait_idle("memory reset of the cut job");
        if (job_records.size() != 0)
            fail("the cut job did not end after the memory reset");
        check_after_memory_reset();

        push_case(0);
        wait_idle({"case ", case_name, " again"});
        u_memory0.extra_ok = 1;
        u_memory1.extra_ok = 1;
        apply_resets(1, 0, 0, -1);
        push_read_rule(SOURCE_JOBS_DONE, REG_JOBS_DONE);
        push_read_rule(SOURCE_STATUS, REG_STATUS);
        wait_idle("core reset of the cut job");
    endtask

    // The rate is taken over the jobs ahead of the first activation write
    // that follows a job, since the request behind that write waits for the
    // lanes to drain.
    task automatic run_rate(input string label);
        longint beats;
        longint limit = 0;
        real    rate;
        int     split = first_job_run_end();

        for (int i = 0; i < split; i++)
            if (request_job[i] >= 0)
                limit += 2 * longint'(job_reads[request_job[i]]);

        traffic_full_rate();
        set_recording(1);
        push_case(1);
        wait_idle({"case ", case_name});
        cycles_per_beat(limit, rate, beats);
        set_recording(0);
        if (test_name == "workload")
            $display("FIGURE cycles_per_beat %0.4f", rate);
        else
            $display("toadfish_gemv_tb: %s, %0.4f core cycles per beat over %0d beats", label, rate, beats);
        if (beats < 2)
            fail("too few beats to measure the rate");
        else if (rate > BEAT_TARGET)
            fail($sformatf("%0.4f core cycles per beat, the specification allows %0.2f", rate, BEAT_TARGET));
        final_counters();
    endtask

    // The response port is held until the block stops reading, then opened.
    // The task returns in the time step of the opening.
    task automatic hold_until_stopped(output longint held_ps);
        longint start_ps = now_ps();

        u_sink.hold_low = 1;
        forever begin
            #25_000;
            if (now_ps() - progress_ps() > 400_000 && now_ps() - start_ps > 400_000)
                break;
            if (now_ps() - start_ps > 40_000_000) begin
                fail("the block kept reading with the response port held for 40 us");
                break;
            end
        end
        u_sink.hold_low = 0;
        held_ps = now_ps() - start_ps;
    endtask

    task automatic run_stall();
        int     rounds  = 0;
        longint held_ps;
        longint longest = 0;

        traffic_full_rate();
        push_case(1);
        while (!bench_idle() && rounds < 40) begin
            hold_until_stopped(held_ps);
            if (held_ps > longest)
                longest = held_ps;
            wait_cycles(int'($urandom_range(150, 600)));
            rounds++;
        end
        $display("toadfish_gemv_tb: response port held %0d times, at most %0d ns", rounds, longest / 1000);
        wait_idle("stall");
        final_counters();

        done_reads_among_jobs();
        final_counters();

        stall_before_status();
        final_counters();

        pending_with_full_queue();
        final_counters();

        stall_one_beat_rows();
        final_counters();
    endtask

    // The case ends with a single job of six flits and a three-pass matrix of
    // 513 rows. With the port held from the start, the first pass stops for
    // room for its status while the lanes fill, and the passes after it run
    // from buffered beats once the port opens.
    task automatic stall_before_status();
        longint held_ps;

        traffic_full_rate();
        u_sink.hold_low = 1;
        push_case_range(job_request(job_count - 4), request_count, 0, 0);
        hold_until_stopped(held_ps);
        wait_idle("stall before a status");
    endtask

    // The first job of the passes case with one-beat rows that returns
    // result flits (a single or last pass) and has at least 128 rows
    function automatic int one_beat_flit_job();
        for (int i = 0; i < request_count; i++)
            if (request_job[i] >= 0 && job_valid[request_job[i]] && case_requests[i][55:48] == 8'd0
                && (case_requests[i][65:64] == 2'd0 || case_requests[i][65:64] == 2'd3)
                && case_requests[i][47:32] >= 16'd128)
                return request_job[i];
        return -1;
    endfunction

    // A job of one-beat rows releases a row in every cycle and books a
    // response entry at every sixteenth, so the block must stop for room at
    // a flit boundary in mid-job, where the permit for the next row is
    // worked out as the row before it is released. The passes case runs
    // with the response port held until the block stops and then opened,
    // in rounds. A lane buffer holds 128 words, one a beat (design
    // specification, section 1.3), so a stop with more than 130 beats of the
    // job's stream delivered, and fewer than its row beats, stopped the
    // release among the job's rows. The stage fails if no round stopped
    // there.
    task automatic stall_one_beat_rows();
        int     job;
        int     rounds = 0;
        int     stops_inside = 0;
        longint held_ps;
        longint stopped_beats;
        longint start_beat;
        longint row_end_beat;

        switch_case("passes");
        job = one_beat_flit_job();
        if (job < 0) begin
            fail("case passes holds no job of one-beat rows with result flits and 128 rows or more");
            return;
        end
        traffic_full_rate();
        push_case(0);
        while (!bench_idle() && rounds < 40) begin
            start_beat   = -1;
            row_end_beat = -1;
            hold_until_stopped(held_ps);
            // Still the time step of the stop, so the block has not moved
            stopped_beats = delivered_beats();
            foreach (job_records[i])
                if (job_records[i].job == job && job_records[i].epoch == mem_epoch) begin
                    start_beat   = job_records[i].end_beat - 2 * longint'(job_reads[job]);
                    row_end_beat = job_records[i].row_end_beat;
                end
            if (start_beat >= 0 && stopped_beats > start_beat + 130 && stopped_beats < row_end_beat)
                stops_inside++;
            wait_cycles(int'($urandom_range(150, 600)));
            rounds++;
        end
        wait_idle("stall among one-beat rows");
        $display("toadfish_gemv_tb: one-beat rows, response port held %0d times, %0d stops among the rows of job %0d",
                 rounds, stops_inside, job);
        if (stops_inside == 0)
            fail("one-beat rows: no hold of the response port stopped the block among the job's rows, the traffic missed its aim");
    endtask

    // One-row jobs finish a few cycles apart and the response port toggles,
    // so JOBS_DONE answers often enter the output register on the edge at
    // which a last flit leaves. The case reads SCRATCH before its first
    // write, hence the clear.
    task automatic done_reads_among_jobs();
        longint reads_start    = done_reads;
        longint on_final_start = done_reads_on_final;
        longint on_final;

        traffic_full_rate();
        u_sink.ready_percent = 50;
        push_write(REG_SCRATCH, 32'h0);
        for (int i = 0; i < request_count; i++) begin
            push_request(i);
            if (request_job[i] >= 0)
                repeat ($urandom_range(0, 2))
                    push_read_rule(SOURCE_JOBS_DONE, REG_JOBS_DONE);
        end
        wait_idle("JOBS_DONE reads among short jobs");

        on_final = done_reads_on_final - on_final_start;
        $display("toadfish_gemv_tb: %0d JOBS_DONE reads among short jobs, %0d sampled on the edge of a last response",
                 done_reads - reads_start, on_final);
        if (on_final < 10)
            fail($sformatf("only %0d JOBS_DONE answers sampled on the edge of a last response, the traffic missed its aim",
                           on_final));
    endtask

    // ----------------------------------------------------------------------
    // Registers
    // ----------------------------------------------------------------------

    function automatic bit unmapped(input logic [15:0] addr);
        return addr > REG_SCRATCH;
    endfunction

    function automatic bit read_only(input logic [15:0] addr);
        return addr == REG_ID || addr == REG_STATUS || addr == REG_JOBS_DONE || addr == REG_BEATS;
    endfunction

    function automatic logic [31:0] model_value(input logic [15:0] addr);
        case (addr)
            REG_ID:        return ID_RESET;
            REG_CONTROL:   return model_control;
            REG_STATUS:    return 32'd0;
            REG_JOBS_DONE: return finals[31:0];
            REG_ERROR:     return model_error;
            REG_BEATS:     return beats_total[31:0];
            REG_SCRATCH:   return model_scratch;
            default:       return 32'd0;
        endcase
    endfunction

    // Register-only traffic on a quiet block is checked against a model. An
    // unmapped read may set UNMAPPED when accepted, ahead of an earlier ERROR
    // read that is sampled later, so earlier answers are drained first.
    task automatic bench_read(input logic [15:0] addr);
        if (unmapped(addr))
            wait_answers();
        push_read_exact(addr, model_value(addr));
        if (unmapped(addr))
            model_error |= 32'h4;
    endtask

    task automatic bench_write(input logic [15:0] addr, input logic [31:0] value);
        push_write(addr, value);
        case (addr)
            REG_CONTROL: model_control = value;
            REG_ERROR:   model_error   = model_error & ~value;
            REG_SCRATCH: model_scratch = value;
            default:     model_error |= read_only(addr) ? 32'h8 : 32'h4;
        endcase
    endtask

    function automatic logic [15:0] random_unmapped();
        logic [15:0] addr;
        do
            addr = 16'($urandom);
        while (!unmapped(addr));
        return addr;
    endfunction

    task automatic hold_responses(input bit on);
        u_sink.hold_low = on;
        wait_cycles(3);
    endtask

    task automatic registers_reset_values();
        for (int addr = 0; addr <= 6; addr++)
            bench_read(16'(addr));
        bench_read(16'h0007);
        bench_read(16'h0100);
        bench_read(16'h8003);
        bench_read(16'hFFFF);
        bench_read(REG_ERROR);
        bench_write(REG_ID, $urandom);
        bench_write(REG_STATUS, $urandom);
        bench_write(REG_JOBS_DONE, $urandom);
        bench_write(REG_BEATS, $urandom);
        bench_write(random_unmapped(), $urandom);
        for (int addr = 0; addr <= 6; addr++)
            bench_read(16'(addr));
        wait_idle("register reset values");
        bench_write(REG_ERROR, 32'h4);
        bench_read(REG_ERROR);
        wait_idle("ERROR clear");
    endtask

    task automatic registers_read_queue();
        longint accepted_start;
        longint taken;

        hold_responses(1);
        accepted_start = u_host.accepted;
        for (int i = 0; i < 8; i++)
            bench_read(REG_SCRATCH);
        wait_cycles(200);
        taken = u_host.accepted - accepted_start;
        if (taken != 6)
            fail($sformatf("%0d register reads accepted with the response port held, expected 6 (one answer presented, four queued, one read held)",
                           taken));
        hold_responses(0);
        wait_idle("register read queue");
    endtask

    // A W1C write behind an unsampled ERROR read may be taken, but is held
    // with the read after it until the ERROR answer reaches the output register
    task automatic registers_read_then_write();
        longint accepted_start;
        longint taken;

        bench_write(random_unmapped(), 32'h0);
        wait_idle("unmapped write");
        hold_responses(1);
        accepted_start = u_host.accepted;
        bench_read(REG_ID);
        bench_read(REG_ERROR);
        bench_write(REG_ERROR, 32'h4);
        bench_read(REG_ERROR);
        wait_cycles(150);
        taken = u_host.accepted - accepted_start;
        if (taken < 2)
            fail($sformatf("only %0d of two register reads accepted with the response port held", taken));
        else if (taken > 3)
            fail("request behind the ERROR write accepted before the earlier ERROR read was sampled");
        hold_responses(0);
        wait_idle("read then write");

        for (int i = 0; i < 8; i++) begin
            bench_write(REG_SCRATCH, $urandom);
            bench_read(REG_SCRATCH);
            bench_read(REG_SCRATCH);
            bench_write(REG_SCRATCH, $urandom);
        end
        wait_idle("write then read");
        registers_write_release();
    endtask

    // Back-to-back reads, a write and a read of the written value, for every
    // depth of the read queue. The monitor times each release. The write is
    // always presented before the last read's answer can reach the output
    // register, so every one of them is held.
    task automatic registers_write_release();
        longint held_start = releases_held;
        longint once_start = releases_at_once;
        int     gap        = u_host.gap_percent;

        u_host.gap_percent = 0;
        for (int reads = 1; reads <= 6; reads++) begin
            hold_responses(1);
            for (int i = 0; i < reads; i++)
                bench_read(REG_SCRATCH);
            bench_write(REG_SCRATCH, $urandom);
            bench_read(REG_SCRATCH);
            wait_cycles(40);
            hold_responses(0);
            wait_idle("reads then a write");

            for (int i = 0; i < reads; i++)
                bench_read(i % 2 ? REG_ID : REG_SCRATCH);
            bench_write(REG_SCRATCH, $urandom);
            bench_read(REG_SCRATCH);
            wait_idle("reads then a write, port open");
        end
        u_host.gap_percent = gap;

        $display("toadfish_gemv_tb: 12 register writes after reads, %0d released behind an answer, %0d at once",
                 releases_held - held_start, releases_at_once - once_start);
        if (releases_held - held_start != 12)
            fail($sformatf("%0d of 12 register writes after reads were held", releases_held - held_start));
    endtask

    // ----------------------------------------------------------------------
    // READ_ONLY
    // ----------------------------------------------------------------------

    logic [15:0] read_only_registers [4] = '{REG_ID, REG_STATUS, REG_JOBS_DONE, REG_BEATS};
    logic [15:0] unmapped_writes     [6] = '{16'h0007, 16'h0100, 16'h0102, 16'h0105, 16'h8003, 16'hFFFF};

    task automatic registers_read_only_writes();
        // Each value written differs from the register's own in every bit
        bench_write(REG_ERROR, 32'hF);
        foreach (read_only_registers[i]) begin
            bench_write(read_only_registers[i], ~model_value(read_only_registers[i]));
            bench_read(read_only_registers[i]);
            bench_read(REG_ERROR);
            bench_write(REG_ERROR, 32'h8);
            bench_read(REG_ERROR);
        end
        wait_idle("read-only writes");

        // Writes to ERROR and to unmapped addresses
        bench_write(REG_ERROR, 32'h0);
        bench_read(REG_ERROR);
        bench_write(REG_ERROR, 32'hFFFF_FFFF);
        bench_read(REG_ERROR);
        foreach (unmapped_writes[i]) begin
            bench_write(unmapped_writes[i], 32'hFFFF_FFFF);
            bench_read(REG_ERROR);
            bench_write(REG_ERROR, 32'h4);
        end
        bench_read(REG_ERROR);
        wait_idle("ERROR and unmapped writes");

        // W1C of READ_ONLY alone and with the other bits
        bench_write(REG_BEATS, 32'h0);
        bench_write(16'h0107, 32'h0);
        bench_read(REG_ERROR);
        bench_write(REG_ERROR, 32'h8);
        bench_read(REG_ERROR);
        bench_write(REG_JOBS_DONE, 32'hFFFF_FFFF);
        bench_read(REG_ERROR);
        bench_write(REG_ERROR, 32'h7);
        bench_read(REG_ERROR);
        bench_write(16'h4000, 32'h0);
        bench_read(REG_ERROR);
        bench_write(REG_ERROR, 32'hC);
        bench_read(REG_ERROR);
        bench_write(REG_STATUS, 32'h0000_00FF);
        bench_write(REG_ERROR, 32'hFFFF_FFFF);
        bench_read(REG_ERROR);
        wait_idle("READ_ONLY clears");
    endtask

    // A read-only write held behind ERROR reads. The last of those answers is
    // sampled on the release edge, the edge before the write takes effect,
    // and must not show READ_ONLY. A clear taken on the edge at which the
    // write takes effect must leave the bit clear, which it would not if the
    // flag were set on a later edge, because a set and a clear in one cycle
    // leave the bit set.
    task automatic registers_read_only_edge();
        longint      held      = 0;
        longint      on_edge   = 0;
        longint      held_start;
        longint      on_start;
        int          gap       = u_host.gap_percent;
        logic [15:0] addr;

        u_host.gap_percent = 0;
        for (int reads = 1; reads <= 6; reads++) begin
            addr = read_only_registers[reads % 4];
            bench_write(16'h0007, 32'h0);
            wait_idle("UNMAPPED before the held reads");

            held_start = releases_held;
            on_start   = writes_on_release;
            hold_responses(1);
            for (int i = 0; i < reads; i++)
                bench_read(REG_ERROR);
            bench_write(addr, ~model_value(addr));
            bench_write(REG_ERROR, 32'h8);
            bench_read(REG_ERROR);
            wait_cycles(40);
            hold_responses(0);
            wait_idle("read-only write behind ERROR reads");
            held    += releases_held - held_start;
            on_edge += writes_on_release - on_start;

            bench_write(addr, 32'h0);
            bench_read(REG_ERROR);
            bench_write(REG_ERROR, 32'hC);
            bench_read(REG_ERROR);
            wait_idle("read-only write, port open");
        end
        u_host.gap_percent = gap;

        $display("toadfish_gemv_tb: 6 read-only writes behind ERROR reads, %0d held, %0d clears taken on their release edge",
                 held, on_edge);
        if (held != 6)
            fail($sformatf("%0d of 6 read-only writes behind ERROR reads were held", held));
        if (on_edge != 6)
            fail($sformatf("%0d of 6 ERROR clears were taken on the edge at which the read-only write before them took effect",
                           on_edge));
    endtask

    // A core reset with READ_ONLY set. The ERROR read pushed during the reset
    // is presented in the first cycle after it ends, and a read-only write
    // follows it.
    task automatic registers_read_only_reset();
        bench_write(REG_ID, 32'h0);
        bench_read(REG_ERROR);
        wait_idle("READ_ONLY before the core reset");

        refill_read_only = 1;
        apply_resets(1, 0, 0, -1);
        refill_read_only = 0;
        beats_total      = 0;
        @(posedge clk_core);
        if (!hreq_valid || hreq_kind != 2'd3 || hreq_addr != REG_ERROR)
            fail("no ERROR read presented in the first cycle after the core reset");
        model_error = 32'h8;
        wait_idle("READ_ONLY after the core reset");
        bench_write(REG_ERROR, 32'h8);
        bench_read(REG_ERROR);
        wait_idle("READ_ONLY clear after the core reset");
    endtask

    task automatic registers_read_only();
        registers_read_only_writes();
        registers_read_only_edge();
        registers_read_only_reset();
    endtask

    task automatic registers_random(input int operations);
        logic [15:0] addr;
        int          choice;

        u_sink.ready_percent = 60;
        u_host.gap_percent   = 20;
        for (int i = 0; i < operations; i++) begin
            choice = int'($urandom_range(0, 99));
            addr   = ($urandom_range(0, 4) == 0) ? random_unmapped() : 16'($urandom_range(0, 6));
            if (choice < 50) begin
                bench_read(addr);
            end else if (choice < 85) begin
                if (addr == REG_CONTROL)
                    bench_write(addr, 32'($urandom_range(0, 1)));
                else if (addr != REG_ERROR)
                    bench_write(addr, $urandom);
            end else if (choice < 92) begin
                // A clear must not meet an unmapped event in the same cycle
                wait_idle("ERROR clear");
                bench_write(REG_ERROR, $urandom);
            end else begin
                hold_responses(1);
                for (int k = 0; k < 6; k++)
                    bench_read(REG_ERROR);
                bench_write(REG_SCRATCH, $urandom);
                bench_read(REG_SCRATCH);
                wait_cycles(int'($urandom_range(20, 80)));
                hold_responses(0);
            end
        end
        bench_write(REG_CONTROL, 32'h0);
        wait_idle("random registers");
    endtask

    // Case traffic split at the first activation write after the first job
    function automatic int first_job_run_end();
        int  i = 0;
        bit  seen_job = 0;
        for (i = 0; i < request_count; i++) begin
            if (case_requests[i][529:528] == 2'd0)
                seen_job = 1;
            else if (seen_job && case_requests[i][529:528] == 2'd1)
                break;
        end
        return i;
    endfunction

    task automatic registers_pause();
        int     split = first_job_run_end();
        longint started;
        longint deadline;

        // Paused before any job starts
        bench_write(REG_CONTROL, 32'h1);
        wait_idle("PAUSE write");
        push_case_range(0, split, 0, 0);
        wait_cycles(3000);
        push_read_rule(SOURCE_STATUS, REG_STATUS);
        bench_read(REG_CONTROL);
        deadline = now_ps() + 20_000_000;
        while (answers.size() > 0 || !u_host.empty()) begin
            #10_000;
            if (now_ps() > deadline) begin
                fail("register reads not answered while PAUSE held the jobs");
                break;
            end
        end
        bench_write(REG_CONTROL, 32'h0);
        push_case_range(split, request_count, 0, 0);
        wait_idle("PAUSE released");

        // Paused while the first job runs
        started = u_memory0.issued;
        push_case_range(0, split, 0, 0);
        deadline = now_ps() + 20_000_000;
        while (u_memory0.issued == started && now_ps() < deadline)
            #1_000;
        bench_write(REG_CONTROL, 32'h1);
        wait_cycles(3000);
        deadline = now_ps() + 40_000_000;
        while (job_records.size() > 0 && job_records[0].read_end <= pause_limit && now_ps() < deadline)
            #10_000;
        if (job_records.size() > 0 && job_records[0].read_end <= pause_limit)
            fail($sformatf("job %0d started before PAUSE did not complete", job_records[0].job));
        bench_read(REG_CONTROL);
        bench_write(REG_CONTROL, 32'h0);
        push_case_range(split, request_count, 0, 0);
        wait_idle("PAUSE with a running job");
    endtask

    // A PAUSE write waits behind a register read that cannot be answered.
    // Jobs queued ahead of it must stop 8 mclk cycles after the write is
    // released, which the PAUSE monitor checks.
    task automatic pause_behind_read(input int long_job, input int short_job);
        push_case_range(0, job_request(0), 0, 0);
        wait_idle("activation lines");
        hold_responses(1);
        bench_read(REG_ID);
        bench_read(REG_ID);
        push_request(job_request(long_job));
        push_request(job_request(short_job));
        bench_write(REG_CONTROL, 32'h1);
        wait_cycles(3000);
        hold_responses(0);
        wait_cycles(200);
        bench_write(REG_CONTROL, 32'h0);
        wait_idle("PAUSE behind a held read");
    endtask

    task automatic run_registers();
        traffic_random();
        u_sink.ready_percent = 80;
        registers_reset_values();
        registers_read_queue();
        registers_read_then_write();
        registers_read_only();

        // Back to reset state, then the case with sampled reads mixed in
        bench_write(REG_SCRATCH, 32'h0);
        bench_write(REG_CONTROL, 32'h0);
        wait_idle("restore");
        bench_write(REG_ERROR, 32'hF);
        wait_idle("restore");
        error_invalid = 0;
        error_aborted = 0;
        push_case_range(0, request_count, 1, 20);
        wait_idle({"case ", case_name, " with sampled reads"});
        final_counters();

        wait_idle("ERROR clear");
        bench_write(REG_ERROR, 32'hF);
        model_error   = 0;
        model_control = 0;
        bench_write(REG_CONTROL, 32'h0);
        bench_write(REG_SCRATCH, $urandom);
        registers_random(300);

        registers_pause();
        final_counters();

        switch_case("full_queue");
        paused_job_before_activation_write();
        registers_queue_full();

        switch_case("basic");
        traffic_full_rate();
        pause_behind_read(3, 0);
    endtask

    // ----------------------------------------------------------------------
    // Full queue and held requests
    // ----------------------------------------------------------------------

    function automatic int one_row_job(input int k);
        return job_request(FULL_QUEUE_PAUSED + k);
    endfunction

    function automatic int short_job(input int k);
        return job_request(FULL_QUEUE_PAUSED + FULL_QUEUE_ONE_ROW + k);
    endfunction

    task automatic switch_case(input string name);
        if (!bench_idle())
            wait_idle({"case ", case_name});
        case_name = name;
        load_case(name);
        if (name == "full_queue" && job_count != FULL_QUEUE_PAUSED + FULL_QUEUE_ONE_ROW + FULL_QUEUE_SHORT) begin
            fail($sformatf("case full_queue holds %0d jobs, the testbench expects %0d", job_count,
                           FULL_QUEUE_PAUSED + FULL_QUEUE_ONE_ROW + FULL_QUEUE_SHORT));
            finish_run();
        end
    endtask

    // Every activation write of the case, the new line 10 included
    task automatic push_full_queue_lines();
        for (int i = 0; i < one_row_job(0); i++)
            if (case_requests[i][529:528] == 2'd1)
                push_request(i);
    endtask

    task automatic bound_port(input string label);
        port_label = label;
        port_wait  = 0;
        port_stuck = 0;
        port_bound = PORT_BOUND_CYCLES;
    endtask

    // A sequence that hangs, at the port or inside, fails here, and a core
    // reset clears the block so that the run can go on.
    task automatic finish_sequence(input string label, input longint limit_ns, output bit completed);
        longint deadline = now_ps() + limit_ns * 1000;

        while (!bench_idle() && !port_stuck && now_ps() < deadline)
            #5_000;
        port_bound = 0;
        completed  = bench_idle();
        if (!completed) begin
            if (!port_stuck)
                fail($sformatf("%s: not finished after %0d ns, %0d requests queued, %0d jobs and %0d register answers awaited, hreq_valid %0d hreq_ready %0d",
                               label, limit_ns, u_host.pending.size(), job_records.size(), answers.size(),
                               hreq_valid, hreq_ready));
            port_stuck = 0;
            apply_resets(1, 0, 0, -1);
            beats_total = 0;

            // An activation write held at the hang was dropped
            push_full_queue_lines();
            wait_idle({label, ", core reset after the hang"});
        end else begin
            port_stuck = 0;
            wait_cycles(40);
        end
    endtask

    // PAUSE holds a job whose activation line is written next. The write
    // waits for that job and the write that clears PAUSE waits behind it,
    // so the job must run. It reads the old line, the jobs after the write
    // the new one, and the case responses tell the two apart.
    task automatic paused_job_before_activation_write();
        string label       = "paused job ahead of an activation write";
        int    pause_write = job_request(0) - 1;
        bit    completed;

        if (case_requests[pause_write][529:528] != 2'd2 || case_requests[pause_write + 2][529:528] != 2'd1
            || case_responses[job_resp_start[0]][511:0] == case_responses[job_resp_start[1]][511:0])
            fail("case full_queue has no paused job ahead of a write that changes its results");

        traffic_full_rate();
        push_case_range(0, pause_write, 0, 0);
        wait_idle("activation lines");
        bound_port(label);
        push_case_range(pause_write, one_row_job(0), 1, 0);
        push_read_rule(SOURCE_STATUS, REG_STATUS);
        finish_sequence(label, 20_000, completed);
    endtask

    // More descriptors than the queue holds while PAUSE holds them all. The
    // port takes 64 to 67 before the first read, then the held descriptor
    // must let jobs run until the rest, and the write that clears PAUSE, are
    // taken.
    task automatic paused_overflow(input int count, input string label);
        bit completed;

        traffic_full_rate();
        bench_write(REG_CONTROL, 32'h1);
        bench_read(REG_CONTROL);
        wait_idle("PAUSE ahead of the full queue");

        full_point_start = jobs_accepted_total;
        full_point       = -1;
        bound_port(label);
        for (int k = 0; k < count; k++)
            push_request(one_row_job(k));
        bench_write(REG_CONTROL, 32'h0);
        bench_read(REG_CONTROL);
        push_read_rule(SOURCE_STATUS, REG_STATUS);
        finish_sequence(label, 20_000, completed);

        if (completed)
            $display("toadfish_gemv_tb: %s, %0d descriptors accepted before the first read", label, full_point);
        if (completed && (full_point < QUEUE_ROOM || full_point > QUEUE_ROOM + 3))
            fail($sformatf("%s: %0d descriptors accepted before the first read, the queue and its stages hold 64 to 67",
                           label, full_point));
        full_point_start = -1;
    endtask

    task automatic registers_queue_full();
        paused_overflow(68, "68 descriptors under PAUSE");

        // The full point must not move with the queue pointers
        for (int k = 0; k < 20; k++)
            push_request(one_row_job(k));
        wait_idle("jobs ahead of the second full queue");
        paused_overflow(72, "72 descriptors under PAUSE after 20 jobs");
        final_counters();
    endtask

    // 80 one-row jobs from power-up against a memory of 2 us latency. By
    // core edge 750, 32 jobs read at the limit of 64 outstanding reads, the
    // rest wait in the queue, one more is held for room and no beat has come
    // back. The memory reset must end every accepted job ABORTED, in queue
    // order, with no read for any of them afterwards, and the descriptors
    // taken after it run as usual.
    task automatic memory_reset_full_queue();
        string  label          = "memory reset of a full queue";
        longint accepted_start = jobs_accepted_total;
        longint aborted_start  = aborted_statuses;
        longint taken;
        bit     waiting;
        bit     completed;

        traffic_full_rate();
        u_memory0.latency_min_ps = 2_000_000;
        u_memory0.latency_max_ps = 2_000_000;
        u_memory1.latency_min_ps = 2_000_000;
        u_memory1.latency_max_ps = 2_000_000;
        push_full_queue_lines();
        for (int k = 0; k < FULL_QUEUE_ONE_ROW; k++)
            push_request(one_row_job(k));

        wait (core_edges >= 750);
        taken   = jobs_accepted_total - accepted_start;
        waiting = hreq_valid && !hreq_ready;
        $display("toadfish_gemv_tb: %s at core edge %0d, %0d of %0d descriptors accepted, %0d reads issued, %0d beats back",
                 label, core_edges, taken, FULL_QUEUE_ONE_ROW, issued_reads(0), delivered_beats());
        if (!waiting || delivered_beats() != 0 || taken >= FULL_QUEUE_ONE_ROW)
            fail($sformatf("%s missed its aim: descriptor waiting %0d, %0d beats back, %0d descriptors accepted",
                           label, waiting, delivered_beats(), taken));

        // The presented descriptor stays with the host, the rest follow it
        apply_resets(0, 1, 0, -1);
        for (longint k = taken + 1; k < FULL_QUEUE_ONE_ROW; k++)
            push_request(one_row_job(int'(k)));
        finish_sequence(label, 40_000, completed);
        if (!completed)
            return;

        if (aborted_statuses - aborted_start != taken)
            fail($sformatf("%s: %0d ABORTED statuses for the %0d jobs accepted before it", label,
                           aborted_statuses - aborted_start, taken));
        for (int port = 0; port < 2; port++)
            if (issued_reads(port) != accepted_reads)
                fail($sformatf("%s: %0d reads on mrq%0d after the reset, the %0d jobs accepted after it need %0d",
                               label, issued_reads(port), port, FULL_QUEUE_ONE_ROW - taken, accepted_reads));
        check_after_memory_reset();
    endtask

    // Jobs of one to three rows, each with one or two STATUS reads, against
    // a response port open half the time. The jobs back up into a full
    // queue with a descriptor held for room, and every answer must count
    // that descriptor.
    task automatic pending_with_full_queue();
        string  label      = "STATUS with a full queue";
        longint full_start = status_full;
        bit     completed;

        switch_case("full_queue");
        traffic_full_rate();
        u_sink.ready_percent     = 50;
        u_memory0.latency_min_ps = 60_000;
        u_memory0.latency_max_ps = 60_000;
        u_memory1.latency_min_ps = 60_000;
        u_memory1.latency_max_ps = 60_000;
        push_full_queue_lines();
        wait_idle("activation lines");

        bound_port(label);
        for (int i = 0; i < 320; i++) begin
            push_request(short_job(int'($urandom_range(0, FULL_QUEUE_SHORT - 1))));
            repeat ($urandom_range(1, 2))
                push_read_rule(SOURCE_STATUS, REG_STATUS);
        end
        finish_sequence(label, 60_000, completed);

        $display("toadfish_gemv_tb: %s, %0d STATUS answers sampled with 68 or more jobs pending", label,
                 status_full - full_start);
        if (completed && status_full - full_start < 20)
            fail($sformatf("%s: only %0d STATUS answers sampled with 68 or more jobs pending, the traffic missed its aim",
                           label, status_full - full_start));
    endtask

    // ----------------------------------------------------------------------
    // Resets in mid-traffic
    // ----------------------------------------------------------------------

    // Offsets from the swept job's acceptance: dense over its first cycles
    // (descriptor crossing), spread over its life, dense around its end.
    function automatic longint reset_offset(input int k, input int count, input longint window_ps);
        int     early  = count * 3 / 8;
        int     late   = count / 4;
        int     middle = count - early - late;
        longint jitter = longint'($urandom_range(0, 200));
        if (k < early)
            return longint'(k) * core_period_ps * 8 / 10 + jitter;
        if (k < early + middle)
            return window_ps * longint'(k - early + 1) / longint'(middle + 1) + jitter;
        return window_ps - 10 * core_period_ps + longint'(k - early - middle) * 14 * core_period_ps / longint'(late)
             + jitter;
    endfunction

    // Pushed while the reset is asserted, so a request waits for the first
    // cycle after it. A core reset leaves fresh registers, so the case runs
    // with its register reads.
    task automatic refill_after_reset(input bit core, input int k);
        if (k < 0 && refill_read_only) begin
            push_read_exact(REG_ERROR, 32'h0);
            push_write(REG_ID, ~ID_RESET);
            push_read_exact(REG_ERROR, 32'h8);
        end else if (k < 0) begin
            push_read_exact(REG_ID, ID_RESET);
        end else if (core) begin
            if (k % 2 == 1)
                push_read_exact(REG_ID, ID_RESET);
            push_case(1);
        end else begin
            push_case(0);
        end
    endtask

    task automatic check_after_memory_reset();
        logic [31:0] value = {29'd0, 1'b0, error_aborted, error_invalid};
        logic [31:0] mask  = error_unknown_invalid ? 32'hFFFF_FFFE : 32'hFFFF_FFFF;
        push_read_masked(REG_ERROR, value, mask);
        push_read_rule(SOURCE_JOBS_DONE, REG_JOBS_DONE);
        push_read_rule(SOURCE_STATUS, REG_STATUS);
        wait_idle("registers after the memory reset");
        push_write(REG_ERROR, 32'h7);
        error_invalid         = 0;
        error_aborted         = 0;
        error_unknown_invalid = 0;
        wait_idle("ERROR clear");
    endtask

    task automatic run_resets(input bit core, input bit mem, input int count);
        longint accepted_at;
        longint final_at;
        longint window_ps;
        longint accepted_start;
        longint offset_ps;
        longint finals_start;
        longint deadline;
        int     anchor = 0;

        traffic_random();
        junk_in_reset = 1;

        // The resets sweep the life of the first job of at least 24 read pairs
        while (anchor < job_count - 1 && job_reads[anchor] < 24)
            anchor++;

        // Calibration: that job's span without a reset
        accepted_start = jobs_accepted_total;
        finals_start = finals_total;
        push_case(0);
        while (jobs_accepted_total <= accepted_start + anchor)
            #100;
        accepted_at = now_ps();
        while (finals_total <= finals_start + anchor)
            #100;
        final_at  = now_ps();
        window_ps = final_at - accepted_at;
        if (window_ps < 20 * core_period_ps)
            window_ps = 20 * core_period_ps;
        wait_idle("calibration");
        $display("toadfish_gemv_tb: job %0d spans %0d ns, %0d resets follow", anchor, window_ps / 1000, count);

        for (int k = 0; k < count; k++) begin
            offset_ps = reset_offset(k, count, window_ps);
            accepted_start    = jobs_accepted_total;
            push_case(0);
            deadline = now_ps() + HANG_PS;
            while (jobs_accepted_total <= accepted_start + anchor && now_ps() < deadline)
                #100;

            // Every fourth reset meets a pipeline stalled by the response port
            u_sink.hold_low = k % 4 == 1;
            #(offset_ps);

            apply_resets(core, mem, mem && (k % 3 == 2), k);
            u_sink.hold_low = 0;
            wait_idle($sformatf("reset %0d", k));
            if (mem && !core)
                check_after_memory_reset();
            else
                final_counters_after_reset();
        end
    endtask

    task automatic final_counters_after_reset();
        push_read_rule(SOURCE_JOBS_DONE, REG_JOBS_DONE);
        push_read_rule(SOURCE_STATUS, REG_STATUS);
        wait_idle("counters after the reset");
    endtask

    // ==========================================================================
    // Main
    // ==========================================================================

    int seed       = 0;
    int iterations = 24;
    longint watchdog_ns = 2_000_000;

    initial begin : main
        if (!$value$plusargs("test=%s", test_name))
            test_name = "basic";
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.889;
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        if (!$value$plusargs("iterations=%d", iterations))
            iterations = 24;

        case (test_name)
            "stall":                                   case_name = "short_jobs";
            "registers", "pause_held":                 case_name = "basic";
            "reset_core", "reset_mem", "reset_both":   case_name = "basic";
            default:                                   case_name = test_name;
        endcase
        void'($value$plusargs("case=%s", case_name));

        core_period_ps = longint'(period_ns * 1000.0 + 0.5);
        clocks_go = 1;
        load_case(case_name);
        power_up();

        case (test_name)
            "basic", "passes", "scales", "widest", "invalid":
                if (case_truncated)
                    run_truncated();
                else
                    run_case();
            "workload":   run_rate("workload");
            "short_jobs": run_rate("short jobs");
            "stall":      run_stall();
            "registers":  run_registers();
            "pause_held": begin
                traffic_full_rate();
                pause_behind_read(3, 0);
            end
            "reset_core": run_resets(1, 0, iterations);
            "reset_mem": begin
                switch_case("full_queue");
                memory_reset_full_queue();
                switch_case("basic");
                run_resets(0, 1, iterations);
            end
            "reset_both": run_resets(1, 1, iterations);
            default:      fail({"unknown test ", test_name});
        endcase

        wait_cycles(100);
        if (!case_truncated && (u_memory0.expected.size() != 0 || u_memory1.expected.size() != 0))
            fail("reads of the case were never requested");
        finish_run();
    end

    initial begin : watchdog
        void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
        #(watchdog_ns * 1000);
        fail($sformatf("watchdog: run not finished after %0d ns", watchdog_ns));
        finish_run();
    end

endmodule
