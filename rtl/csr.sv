// ============================================================================
// csr.sv : control, status, counters and error flags
// ============================================================================

module csr #(
    parameter int MAC_COLUMNS = 64
) (
    input  logic            clk,
    input  logic            reset,

    // Register writes from host_rx
    input  logic            reg_write,
    input  logic [15:0]     reg_address,
    input  logic [31:0]     reg_write_data,

    // Read port, sampled by rsp_pack
    input  logic [15:0]     read_address,
    input  logic            read_strobe,
    output logic [31:0]     read_data,

    // Events
    input  logic            job_push,
    input  logic            response_last_left,
    input  logic            beat_taken,
    input  logic            event_invalid,
    input  logic            event_aborted,

    output logic            pause
);

    localparam logic [15:0] ADDRESS_ID        = 16'h0000;
    localparam logic [15:0] ADDRESS_CONTROL   = 16'h0001;
    localparam logic [15:0] ADDRESS_STATUS    = 16'h0002;
    localparam logic [15:0] ADDRESS_JOBS_DONE = 16'h0003;
    localparam logic [15:0] ADDRESS_ERROR     = 16'h0004;
    localparam logic [15:0] ADDRESS_BEATS     = 16'h0005;
    localparam logic [15:0] ADDRESS_SCRATCH   = 16'h0006;

    localparam logic [31:0] ID_VALUE          = {24'h544700, MAC_COLUMNS[7:0]};

    logic [7:0]     pending;
    logic [31:0]    jobs_done;
    logic [2:0]     error;
    logic [31:0]    beats;
    logic [31:0]    scratch;

    logic [7:0]     pending_next;
    logic [31:0]    jobs_done_next;
    logic [2:0]     error_next;
    logic [31:0]    beats_next;

    logic           write_unmapped;
    logic           read_unmapped;
    logic [2:0]     error_set;
    logic [2:0]     error_clear;

    // ========================================================================
    // Counters
    // ========================================================================

    always_comb begin
        case ({job_push, response_last_left})
            2'b10:   pending_next = pending + 8'd1;
            2'b01:   pending_next = pending - 8'd1;
            default: pending_next = pending;
        endcase
    end

    assign jobs_done_next = response_last_left ? jobs_done + 32'd1 : jobs_done;
    assign beats_next     = beat_taken ? beats + 32'd1 : beats;

    // ========================================================================
    // Error flags
    // ========================================================================

    assign write_unmapped = reg_write && (reg_address > ADDRESS_SCRATCH);
    assign read_unmapped  = read_strobe && (read_address > ADDRESS_SCRATCH);
    assign error_set      = {write_unmapped || read_unmapped, event_aborted, event_invalid};
    assign error_clear    = (reg_write && (reg_address == ADDRESS_ERROR)) ? reg_write_data[2:0] : 3'b000;
    assign error_next     = (error & ~error_clear) | error_set;

    // ========================================================================
    // Registers
    // ========================================================================

    always_ff @(posedge clk) begin
        if (reset) begin
            pause     <= 1'b0;
            pending   <= '0;
            jobs_done <= '0;
            error     <= '0;
            beats     <= '0;
            scratch   <= '0;
        end else begin
            pending   <= pending_next;
            jobs_done <= jobs_done_next;
            error     <= error_next;
            beats     <= beats_next;
            if (reg_write && (reg_address == ADDRESS_CONTROL)) begin
                pause <= reg_write_data[0];
            end
            if (reg_write && (reg_address == ADDRESS_SCRATCH)) begin
                scratch <= reg_write_data;
            end
        end
    end

    // ========================================================================
    // Read port
    // ========================================================================

    // An answer takes the values that the registers get on its sampling edge,
    // so a last response accepted on that edge and the events of that cycle
    // are counted. A register write never meets a sampled read.
    always_comb begin
        case (read_address)
            ADDRESS_ID:        read_data = ID_VALUE;
            ADDRESS_CONTROL:   read_data = {31'd0, pause};
            ADDRESS_STATUS:    read_data = {24'd0, pending_next};
            ADDRESS_JOBS_DONE: read_data = jobs_done_next;
            ADDRESS_ERROR:     read_data = {29'd0, error_next};
            ADDRESS_BEATS:     read_data = beats_next;
            ADDRESS_SCRATCH:   read_data = scratch;
            default:           read_data = 32'd0;
        endcase
    end

endmodule
