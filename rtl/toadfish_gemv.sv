// ============================================================================
// toadfish_gemv.sv : near-memory INT8 matrix-vector engine, top level
// ============================================================================

module toadfish_gemv #(
    parameter int MAC_COLUMNS = 64
) (
    // clocks and resets
    input  logic           clk_core,
    input  logic           rst_core_n,
    input  logic           mclk,
    input  logic           rst_mem_n,
    input  logic           rck0,
    input  logic           rck1,
    input  logic           rck2,
    input  logic           rck3,

    // host requests
    input  logic           hreq_valid,
    output logic           hreq_ready,
    input  logic [1:0]     hreq_kind,
    input  logic [15:0]    hreq_addr,
    input  logic [511:0]   hreq_data,

    // host responses
    output logic           hrsp_valid,
    input  logic           hrsp_ready,
    output logic [1:0]     hrsp_kind,
    output logic [7:0]     hrsp_tag,
    output logic           hrsp_last,
    output logic [511:0]   hrsp_data,

    // memory requests
    output logic           mrq0_valid,
    input  logic           mrq0_ready,
    output logic [31:0]    mrq0_addr,
    output logic           mrq1_valid,
    input  logic           mrq1_ready,
    output logic [31:0]    mrq1_addr,

    // read-data lanes
    input  logic           lane0_valid,
    input  logic [127:0]   lane0_data,
    input  logic           lane1_valid,
    input  logic [127:0]   lane1_data,
    input  logic           lane2_valid,
    input  logic [127:0]   lane2_data,
    input  logic           lane3_valid,
    input  logic [127:0]   lane3_data,

    // scan
    input  logic           scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [9:0]     scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [9:0]     scan_out
);

    // ========================================================================
    // Resets
    // ========================================================================

    logic       core_reset;
    logic       core_reset_mclk;
    logic       mem_reset_mclk;
    logic       mem_reset_core;
    logic [3:0] mem_reset_lane;
    logic       core_reset_early;
    logic       mem_reset_core_early;

    // Only the core clock copies drive the host port
    // verilator lint_off PINCONNECTEMPTY
    reset_sync u_reset_core_core (
        .clk           (clk_core),
        .async_reset_n (rst_core_n),
        .reset         (core_reset),
        .reset_early   (core_reset_early)
    );

    reset_sync u_reset_core_mclk (
        .clk           (mclk),
        .async_reset_n (rst_core_n),
        .reset         (core_reset_mclk),
        .reset_early   ()
    );

    reset_sync u_reset_mem_mclk (
        .clk           (mclk),
        .async_reset_n (rst_mem_n),
        .reset         (mem_reset_mclk),
        .reset_early   ()
    );

    reset_sync u_reset_mem_core (
        .clk           (clk_core),
        .async_reset_n (rst_mem_n),
        .reset         (mem_reset_core),
        .reset_early   (mem_reset_core_early)
    );

    reset_sync u_reset_mem_lane0 (
        .clk           (rck0),
        .async_reset_n (rst_mem_n),
        .reset         (mem_reset_lane[0]),
        .reset_early   ()
    );

    reset_sync u_reset_mem_lane1 (
        .clk           (rck1),
        .async_reset_n (rst_mem_n),
        .reset         (mem_reset_lane[1]),
        .reset_early   ()
    );

    reset_sync u_reset_mem_lane2 (
        .clk           (rck2),
        .async_reset_n (rst_mem_n),
        .reset         (mem_reset_lane[2]),
        .reset_early   ()
    );

    reset_sync u_reset_mem_lane3 (
        .clk           (rck3),
        .async_reset_n (rst_mem_n),
        .reset         (mem_reset_lane[3]),
        .reset_early   ()
    );
    // verilator lint_on PINCONNECTEMPTY

    // ========================================================================
    // Scan
    // ========================================================================

    // Chains are stitched after synthesis
    assign scan_out = '0;

    // ========================================================================
    // Host request path
    // ========================================================================

    logic           job_push;
    logic [73:0]    job_descriptor;
    logic           job_aborted;
    logic           job_full;
    logic           job_accepted;
    logic [6:0]     accepted_gray;
    logic           act_write;
    logic [7:0]     act_line;
    logic [511:0]   act_data;
    logic           stream_idle;
    logic           act_held;
    logic           stream_ready;
    logic           port_open;
    logic           reg_write;
    logic           reg_read;
    logic [15:0]    reg_address;
    logic [31:0]    reg_write_data;
    logic           reg_read_full;
    logic           reg_reads_pending;
    logic           drain_busy;
    logic           abort_busy;

    assign stream_ready = !drain_busy && !abort_busy && !mem_reset_core;

    // hreq_ready takes the early reset copies rather than the distributed
    // resets, whose nets are buffered to every unit
    assign port_open = !drain_busy && !abort_busy && !core_reset_early && !mem_reset_core_early;

    host_rx u_host_rx (
        .clk               (clk_core),
        .reset             (core_reset),
        .hreq_valid        (hreq_valid),
        .hreq_ready        (hreq_ready),
        .hreq_kind         (hreq_kind),
        .hreq_addr         (hreq_addr),
        .hreq_data         (hreq_data),
        .job_push          (job_push),
        .job_descriptor    (job_descriptor),
        .job_aborted       (job_aborted),
        .job_full          (job_full),
        .job_accepted      (job_accepted),
        .accepted_gray     (accepted_gray),
        .act_write         (act_write),
        .act_line          (act_line),
        .act_data          (act_data),
        .stream_idle       (stream_idle),
        .act_held          (act_held),
        .reg_write         (reg_write),
        .reg_read          (reg_read),
        .reg_address       (reg_address),
        .reg_write_data    (reg_write_data),
        .reg_read_full     (reg_read_full),
        .reg_reads_pending (reg_reads_pending),
        .stream_ready      (stream_ready),
        .port_open         (port_open)
    );

    // ========================================================================
    // Registers
    // ========================================================================

    logic           pause;
    logic           response_last_left;
    logic           beat_taken;
    logic           event_invalid;
    logic           event_aborted;
    logic [15:0]    csr_read_address;
    logic           csr_read_strobe;
    logic [31:0]    csr_read_data;

    csr #(
        .MAC_COLUMNS (MAC_COLUMNS)
    ) u_csr (
        .clk                (clk_core),
        .reset              (core_reset),
        .reg_write          (reg_write),
        .reg_address        (reg_address),
        .reg_write_data     (reg_write_data),
        .read_address       (csr_read_address),
        .read_strobe        (csr_read_strobe),
        .read_data          (csr_read_data),
        .pause              (pause),
        .job_accepted       (job_accepted),
        .response_last_left (response_last_left),
        .beat_taken         (beat_taken),
        .event_invalid      (event_invalid),
        .event_aborted      (event_aborted)
    );

    // ========================================================================
    // Job queue
    // ========================================================================

    logic           descriptor_valid;
    logic [43:0]    descriptor;
    logic           descriptor_pop;
    logic           memory_valid;
    logic [57:0]    memory_descriptor;
    logic           memory_pop;
    logic [6:0]     memory_pointer;

    job_queue u_job_queue (
        .clk               (clk_core),
        .reset             (core_reset),
        .job_push          (job_push),
        .job_descriptor    (job_descriptor),
        .job_aborted       (job_aborted),
        .job_full          (job_full),
        .descriptor_valid  (descriptor_valid),
        .descriptor        (descriptor),
        .descriptor_pop    (descriptor_pop),
        .memory_clk        (mclk),
        .memory_reset      (core_reset_mclk),
        .memory_restart    (mem_reset_mclk),
        .memory_valid      (memory_valid),
        .memory_descriptor (memory_descriptor),
        .memory_pop        (memory_pop),
        .memory_pointer    (memory_pointer)
    );

    // ========================================================================
    // Read requests
    // ========================================================================

    logic [6:0] freed_gray;
    logic [6:0] issued_gray;
    logic       issue_idle;
    logic       issue_running;

    req_issue u_req_issue (
        .clk               (mclk),
        .core_reset        (core_reset_mclk),
        .mem_reset         (mem_reset_mclk),
        .memory_valid      (memory_valid),
        .memory_descriptor (memory_descriptor),
        .memory_pop        (memory_pop),
        .memory_pointer    (memory_pointer),
        .pause             (pause),
        .act_held          (act_held),
        .accepted_gray     (accepted_gray),
        .freed_gray        (freed_gray),
        .issued_gray       (issued_gray),
        .issue_idle        (issue_idle),
        .issue_running     (issue_running),
        .mrq0_valid        (mrq0_valid),
        .mrq0_ready        (mrq0_ready),
        .mrq0_addr         (mrq0_addr),
        .mrq1_valid        (mrq1_valid),
        .mrq1_ready        (mrq1_ready),
        .mrq1_addr         (mrq1_addr)
    );

    // ========================================================================
    // Read-data lanes
    // ========================================================================

    logic [3:0]     lane_write_enable;
    logic [27:0]    lane_write_address;
    logic [511:0]   lane_write_data;
    logic [31:0]    lane_write_gray;
    logic [3:0]     release_band;
    logic [27:0]    read_address_band;
    logic [511:0]   beat_data;

    lane_rx u_lane_rx0 (
        .clk           (rck0),
        .reset         (mem_reset_lane[0]),
        .lane_valid    (lane0_valid),
        .lane_data     (lane0_data),
        .write_enable  (lane_write_enable[0]),
        .write_address (lane_write_address[6:0]),
        .write_data    (lane_write_data[127:0]),
        .write_gray    (lane_write_gray[7:0])
    );

    lane_rx u_lane_rx1 (
        .clk           (rck1),
        .reset         (mem_reset_lane[1]),
        .lane_valid    (lane1_valid),
        .lane_data     (lane1_data),
        .write_enable  (lane_write_enable[1]),
        .write_address (lane_write_address[13:7]),
        .write_data    (lane_write_data[255:128]),
        .write_gray    (lane_write_gray[15:8])
    );

    lane_rx u_lane_rx2 (
        .clk           (rck2),
        .reset         (mem_reset_lane[2]),
        .lane_valid    (lane2_valid),
        .lane_data     (lane2_data),
        .write_enable  (lane_write_enable[2]),
        .write_address (lane_write_address[20:14]),
        .write_data    (lane_write_data[383:256]),
        .write_gray    (lane_write_gray[23:16])
    );

    lane_rx u_lane_rx3 (
        .clk           (rck3),
        .reset         (mem_reset_lane[3]),
        .lane_valid    (lane3_valid),
        .lane_data     (lane3_data),
        .write_enable  (lane_write_enable[3]),
        .write_address (lane_write_address[27:21]),
        .write_data    (lane_write_data[511:384]),
        .write_gray    (lane_write_gray[31:24])
    );

    lane_buffer u_lane_buffer0 (
        .write_clk     (rck0),
        .write_enable  (lane_write_enable[0]),
        .write_address (lane_write_address[6:0]),
        .write_data    (lane_write_data[127:0]),
        .read_clk      (clk_core),
        .read_enable   (release_band[0]),
        .read_address  (read_address_band[6:0]),
        .read_data     (beat_data[127:0])
    );

    lane_buffer u_lane_buffer1 (
        .write_clk     (rck1),
        .write_enable  (lane_write_enable[1]),
        .write_address (lane_write_address[13:7]),
        .write_data    (lane_write_data[255:128]),
        .read_clk      (clk_core),
        .read_enable   (release_band[1]),
        .read_address  (read_address_band[13:7]),
        .read_data     (beat_data[255:128])
    );

    lane_buffer u_lane_buffer2 (
        .write_clk     (rck2),
        .write_enable  (lane_write_enable[2]),
        .write_address (lane_write_address[20:14]),
        .write_data    (lane_write_data[383:256]),
        .read_clk      (clk_core),
        .read_enable   (release_band[2]),
        .read_address  (read_address_band[20:14]),
        .read_data     (beat_data[383:256])
    );

    lane_buffer u_lane_buffer3 (
        .write_clk     (rck3),
        .write_enable  (lane_write_enable[3]),
        .write_address (lane_write_address[27:21]),
        .write_data    (lane_write_data[511:384]),
        .read_clk      (clk_core),
        .read_enable   (release_band[3]),
        .read_address  (read_address_band[27:21]),
        .read_data     (beat_data[511:384])
    );

    // ========================================================================
    // Release
    // ========================================================================

    logic [3:0] permit_band;
    logic       permit_master;
    logic       release_master;

    beat_release u_release (
        .clk               (clk_core),
        .core_reset        (core_reset),
        .mem_reset         (mem_reset_core),
        .write_gray        (lane_write_gray),
        .permit_band       (permit_band),
        .permit_master     (permit_master),
        .release_band      (release_band),
        .release_master    (release_master),
        .read_address_band (read_address_band),
        .beat_taken        (beat_taken),
        .drain_busy        (drain_busy),
        .freed_gray        (freed_gray),
        .issued_gray       (issued_gray),
        .issue_idle        (issue_idle),
        .issue_running     (issue_running)
    );

    // ========================================================================
    // Sequencer and activations
    // ========================================================================

    logic [31:0]    act_address_band;
    logic [511:0]   act_read_data;
    logic           beat_valid;
    logic           beat_first;
    logic           beat_last;
    logic [9:0]     beat_row;
    logic [15:0]    beat_scale;
    logic [1:0]     beat_pass;
    logic [7:0]     beat_tag;
    logic           beat_job_last;
    logic           beat_marker;
    logic [1:0]     beat_code;
    logic           response_reserve;
    logic           response_room;
    logic           response_last_ok;
    logic           job_last_release;

    sequencer u_sequencer (
        .clk              (clk_core),
        .core_reset       (core_reset),
        .mem_reset_core   (mem_reset_core),
        .descriptor_valid (descriptor_valid),
        .descriptor       (descriptor),
        .descriptor_pop   (descriptor_pop),
        .job_push         (job_push),
        .stream_idle      (stream_idle),
        .abort_busy       (abort_busy),
        .release_master   (release_master),
        .permit_band      (permit_band),
        .permit_master    (permit_master),
        .act_address_band (act_address_band),
        .beat_data        (beat_data),
        .beat_valid       (beat_valid),
        .beat_first       (beat_first),
        .beat_last        (beat_last),
        .beat_row         (beat_row),
        .beat_scale       (beat_scale),
        .beat_pass        (beat_pass),
        .beat_tag         (beat_tag),
        .beat_job_last    (beat_job_last),
        .beat_marker      (beat_marker),
        .beat_code        (beat_code),
        .response_reserve (response_reserve),
        .response_room    (response_room),
        .response_last_ok (response_last_ok),
        .event_invalid    (event_invalid),
        .event_aborted    (event_aborted),
        .job_last_release (job_last_release)
    );

    act_mem u_act_mem (
        .clk              (clk_core),
        .release_band     (release_band),
        .act_address_band (act_address_band),
        .act_write        (act_write),
        .act_line         (act_line),
        .act_data         (act_data),
        .act_read_data    (act_read_data)
    );

    // ========================================================================
    // Datapath
    // ========================================================================

    logic [16*MAC_COLUMNS-1:0]  products;
    logic                       product_valid;
    logic                       product_first;
    logic                       product_last;
    logic [9:0]                 product_row;
    logic [15:0]                product_scale;
    logic [1:0]                 product_pass;
    logic [7:0]                 product_tag;
    logic                       product_job_last;
    logic                       product_marker;
    logic [1:0]                 product_code;
    logic [31:0]                sum;

    mac_array #(
        .MAC_COLUMNS (MAC_COLUMNS)
    ) u_mac_array (
        .clk              (clk_core),
        .test_enable      (scan_en),
        .weights          (beat_data[8*MAC_COLUMNS-1:0]),
        .activations      (act_read_data[8*MAC_COLUMNS-1:0]),
        .beat_valid       (beat_valid),
        .beat_first       (beat_first),
        .beat_last        (beat_last),
        .beat_row         (beat_row),
        .beat_scale       (beat_scale),
        .beat_pass        (beat_pass),
        .beat_tag         (beat_tag),
        .beat_job_last    (beat_job_last),
        .beat_marker      (beat_marker),
        .beat_code        (beat_code),
        .products         (products),
        .product_valid    (product_valid),
        .product_first    (product_first),
        .product_last     (product_last),
        .product_row      (product_row),
        .product_scale    (product_scale),
        .product_pass     (product_pass),
        .product_tag      (product_tag),
        .product_job_last (product_job_last),
        .product_marker   (product_marker),
        .product_code     (product_code)
    );

    adder_tree #(
        .MAC_COLUMNS (MAC_COLUMNS)
    ) u_adder_tree (
        .clk           (clk_core),
        .test_enable   (scan_en),
        .product_valid (product_valid),
        .products      (products),
        .sum           (sum)
    );

    logic           row_end;
    logic [31:0]    row_sum;
    logic [15:0]    row_scale;
    logic [1:0]     row_pass;
    logic [7:0]     row_tag;
    logic           row_job_last;
    logic           row_marker;
    logic [1:0]     row_code;

    row_acc u_row_acc (
        .clk              (clk_core),
        .reset            (core_reset),
        .test_enable      (scan_en),
        .product_valid    (product_valid),
        .product_first    (product_first),
        .product_last     (product_last),
        .product_row      (product_row),
        .product_scale    (product_scale),
        .product_pass     (product_pass),
        .product_tag      (product_tag),
        .product_job_last (product_job_last),
        .product_marker   (product_marker),
        .product_code     (product_code),
        .sum              (sum),
        .row_end          (row_end),
        .row_sum          (row_sum),
        .row_scale        (row_scale),
        .row_pass         (row_pass),
        .row_tag          (row_tag),
        .row_job_last     (row_job_last),
        .row_marker       (row_marker),
        .row_code         (row_code)
    );

    logic           result_valid;
    logic [31:0]    result_value;
    logic [7:0]     result_tag;
    logic           result_job_last;
    logic [1:0]     result_pass;
    logic           result_marker;
    logic [1:0]     result_code;

    scaler u_scaler (
        .clk             (clk_core),
        .test_enable     (scan_en),
        .row_end         (row_end),
        .row_sum         (row_sum),
        .row_scale       (row_scale),
        .row_pass        (row_pass),
        .row_tag         (row_tag),
        .row_job_last    (row_job_last),
        .row_marker      (row_marker),
        .row_code        (row_code),
        .result_valid    (result_valid),
        .result_value    (result_value),
        .result_tag      (result_tag),
        .result_job_last (result_job_last),
        .result_pass     (result_pass),
        .result_marker   (result_marker),
        .result_code     (result_code)
    );

    // ========================================================================
    // Responses
    // ========================================================================

    rsp_pack u_rsp_pack (
        .clk                (clk_core),
        .reset              (core_reset),
        .test_enable        (scan_en),
        .result_valid       (result_valid),
        .result_value       (result_value),
        .result_tag         (result_tag),
        .result_job_last    (result_job_last),
        .result_pass        (result_pass),
        .result_marker      (result_marker),
        .result_code        (result_code),
        .response_reserve   (response_reserve),
        .response_room      (response_room),
        .response_last_ok   (response_last_ok),
        .job_last_release   (job_last_release),
        .reg_read           (reg_read),
        .reg_address        (reg_address),
        .reg_read_full      (reg_read_full),
        .reg_reads_pending  (reg_reads_pending),
        .read_address       (csr_read_address),
        .read_strobe        (csr_read_strobe),
        .read_data          (csr_read_data),
        .hrsp_valid         (hrsp_valid),
        .hrsp_ready         (hrsp_ready),
        .hrsp_kind          (hrsp_kind),
        .hrsp_tag           (hrsp_tag),
        .hrsp_last          (hrsp_last),
        .hrsp_data          (hrsp_data),
        .response_last_left (response_last_left)
    );

endmodule
