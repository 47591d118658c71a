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
    input  logic            job_full,

    // Activation memory
    output logic            act_write,
    output logic [7:0]      act_line,
    output logic [511:0]    act_data,
    input  logic            stream_idle,

    // Registers and read answers
    output logic            reg_write,
    output logic            reg_read,
    output logic [15:0]     reg_address,
    output logic [31:0]     reg_write_data,
    input  logic            reg_read_full,
    input  logic            reg_reads_pending,

    input  logic            stream_ready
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

    // ========================================================================
    // Ready
    // ========================================================================

    // Ready is decoded from registers only, never from the port. job_full,
    // reg_read_full and stream_idle already count an issue in the previous
    // cycle, so the held request leaves and the next one enters on one edge.
    assign hreq_ready = !reset && stream_ready && request_free;

    // ========================================================================
    // Checks
    // ========================================================================

    always_ff @(posedge clk) begin
        if ((reset === 1'b0) && ((^{accept, request_valid, issue}) !== 1'bx)) begin
            assert (!(accept && request_valid && !issue))
                else $error("host_rx: request accepted over a held request");
        end
    end

endmodule
