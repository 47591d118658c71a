// ============================================================================
// host_rx.sv : host request register and ordering
// ============================================================================

module host_rx (
    input  logic            clk,
    input  logic            reset,

    // Host request port
    input  logic            hreq_valid,
    output logic            hreq_ready,
    input  logic [1:0]      hreq_kind,
    input  logic [15:0]     hreq_addr,
    input  logic [511:0]    hreq_data,

    // Job queue
    output logic            job_push,
    output logic [73:0]     job_descriptor,
    output logic            job_aborted,
    input  logic            job_full,
    output logic            job_accepted,
    output logic [6:0]      accepted_gray,

    // Activation memory
    output logic            act_write,
    output logic [7:0]      act_line,
    output logic [511:0]    act_data,
    input  logic            stream_idle,
    output logic            act_held,

    // Registers and read answers
    output logic            reg_write,
    output logic            reg_read,
    output logic [15:0]     reg_address,
    output logic [31:0]     reg_write_data,
    input  logic            reg_read_full,
    input  logic            reg_reads_pending,

    input  logic            stream_ready,
    input  logic            port_open
);

    localparam logic [1:0] KIND_JOB        = 2'd0;
    localparam logic [1:0] KIND_ACTIVATION = 2'd1;
    localparam logic [1:0] KIND_REG_WRITE  = 2'd2;
    localparam logic [1:0] KIND_REG_READ   = 2'd3;

    logic           request_valid;
    logic [1:0]     request_kind;
    logic [15:0]    request_address;
    logic [511:0]   request_data;

    logic           accept;
    logic           issue;
    logic           request_free;
    logic [3:0]     held_kind;
    logic           held_blocked;

    // ========================================================================
    // Request register
    // ========================================================================

    assign accept       = hreq_valid && hreq_ready;
    assign request_free = !request_valid || issue;

    // The payload follows the port until a request is held here
    always_ff @(posedge clk) begin
        if (request_free) begin
            request_kind    <= hreq_kind;
            request_address <= hreq_addr;
            request_data    <= hreq_data;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= accept || !request_free;
        end
    end

    // ========================================================================
    // Issue in acceptance order
    // ========================================================================

    // A job accepted as stream_ready falls waits here until the drain or
    // abort has ended, so the queue never takes a push during an abort walk.
    assign job_push  = request_valid && (request_kind == KIND_JOB) && !job_full && stream_ready;
    assign act_write = request_valid && (request_kind == KIND_ACTIVATION) && stream_idle;
    assign reg_write = request_valid && (request_kind == KIND_REG_WRITE) && !reg_reads_pending;
    assign reg_read  = request_valid && (request_kind == KIND_REG_READ) && !reg_read_full;
    assign issue     = job_push || act_write || reg_write || reg_read;

    assign job_descriptor = request_data[73:0];
    assign act_line       = request_address[7:0];
    assign act_data       = request_data;
    assign reg_address    = request_address;
    assign reg_write_data = request_data[31:0];

    // A job held here while the stream stops for a memory reset misses the
    // abort walk. It enters the queue afterwards, marked to end ABORTED
    // without a read.
    always_ff @(posedge clk) begin
        if (reset) begin
            job_aborted <= 1'b0;
        end else if (request_free) begin
            job_aborted <= 1'b0;
        end else if (!stream_ready && (request_kind == KIND_JOB)) begin
            job_aborted <= 1'b1;
        end
    end

    // ========================================================================
    // Levels for PENDING and PAUSE
    // ========================================================================

    // PENDING counts a descriptor from its acceptance, so a descriptor held
    // for queue room is counted too
    always_ff @(posedge clk) begin
        if (reset) begin
            job_accepted <= 1'b0;
        end else begin
            job_accepted <= accept && (hreq_kind == KIND_JOB);
        end
    end

    // Descriptors accepted, in step with the queue's write pointer, so that
    // req_issue can tell when a descriptor waits on a job held by PAUSE
    logic [6:0] accepted_count;
    logic [6:0] accepted_count_next;

    assign accepted_count_next = accepted_count + 7'd1;

    always_ff @(posedge clk) begin
        if (reset) begin
            accepted_count <= '0;
            accepted_gray  <= '0;
        end else if (job_accepted) begin
            accepted_count <= accepted_count_next;
            accepted_gray  <= accepted_count_next ^ (accepted_count_next >> 1);
        end
    end

    // PAUSE passes every job ahead of a held activation write. The level is
    // a copy of the port flop, kept apart so that its route to the mclk
    // synchronizer does not load hreq_ready.
    (* keep *)
    always_ff @(posedge clk) begin
        if (reset) begin
            act_held <= 1'b0;
        end else if (request_free) begin
            act_held <= accept && (hreq_kind == KIND_ACTIVATION);
        end
    end

    // ========================================================================
    // Ready
    // ========================================================================

    // The port has its own copy of the request state, one flop per kind, so
    // that hreq_ready stays off the payload enable net. job_full,
    // reg_read_full and stream_idle already count an issue in the previous
    // cycle, so the held request leaves and the next one enters on one edge.
    always_ff @(posedge clk) begin
        if (reset) begin
            held_kind <= 4'd0;
        end else if (request_free) begin
            held_kind <= accept ? (4'd1 << hreq_kind) : 4'd0;
        end
    end

    assign held_blocked = (held_kind[KIND_JOB] && job_full)
                          || (held_kind[KIND_ACTIVATION] && !stream_idle)
                          || (held_kind[KIND_REG_WRITE] && reg_reads_pending)
                          || (held_kind[KIND_REG_READ] && reg_read_full);

    // port_open is low whenever stream_ready is low or the core is in reset,
    // and comes from copies of the reset flops, so a held job is never
    // blocked by stream_ready alone while the port is open.
    assign hreq_ready = port_open && !held_blocked;

    // ========================================================================
    // Checks
    // ========================================================================

    always_ff @(posedge clk) begin
        if ((reset === 1'b0) && ((^{accept, request_valid, issue}) !== 1'bx)) begin
            assert (!(accept && request_valid && !issue))
                else $error("host_rx: request accepted over a held request");
        end
        if ((reset === 1'b0) && ((^{request_valid, held_kind}) !== 1'bx) && ((^request_kind) !== 1'bx || !request_valid)) begin
            assert (held_kind == (request_valid ? (4'd1 << request_kind) : 4'd0))
                else $error("host_rx: port copy of the held request out of step");
        end
        if ((reset === 1'b0) && ((^{hreq_ready, stream_ready, request_free}) !== 1'bx)) begin
            assert (!(hreq_ready && !(stream_ready && request_free)))
                else $error("host_rx: hreq_ready high while the request register cannot take a request");
        end
    end

endmodule
