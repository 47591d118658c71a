// ==============================================================================
// host_driver.sv                 Host request source with random gaps
// ==============================================================================

module host_driver (
    input  logic         clk,
    input  logic         hold,
    input  logic         hreq_ready,
    output logic         hreq_valid,
    output logic [1:0]   hreq_kind,
    output logic [15:0]  hreq_addr,
    output logic [511:0] hreq_data,
    output logic [31:0]  hreq_meta
);
    timeunit 1ps;
    timeprecision 1ps;

    // Queue entries are {meta, kind, addr, data}. The meta word travels beside
    // the request so that the testbench knows what it accepted.
    logic [561:0] pending [$];

    // While a reset is asserted the request stays queued behind a low valid,
    // so it shows in the first cycle after the reset ends.
    logic   presenting     = 1'b0;
    int     gap_percent    = 0;
    bit     drop_presented = 0;
    longint accepted       = 0;

    // ==========================================================================
    // Control from the testbench
    // ==========================================================================

    task automatic push(input logic [31:0] meta, input logic [529:0] request);
        pending.push_back({meta, request});
    endtask

    task automatic flush(input bit keep_presented);
        pending.delete();
        if (!keep_presented)
            drop_presented = 1;
    endtask

    function automatic bit empty();
        return pending.size() == 0 && !presenting;
    endfunction

    function automatic logic [511:0] noise();
        logic [511:0] value;
        for (int i = 0; i < 16; i++)
            value[32*i +: 32] = $urandom;
        return value;
    endfunction

    // ==========================================================================
    // Presentation
    // ==========================================================================

    assign hreq_valid = presenting && !hold;

    initial begin
        hreq_kind  = '0;
        hreq_addr  = '0;
        hreq_data  = '0;
        hreq_meta  = '0;
    end

    always @(posedge clk) begin
        logic         holding;
        logic [561:0] entry;
        logic [1:0]   kind;
        logic [15:0]  addr;
        logic [511:0] data;
        logic [511:0] junk;

        if (hreq_valid && hreq_ready)
            accepted++;
        holding = presenting && !(hreq_valid && hreq_ready) && !drop_presented;
        drop_presented = 0;

        if (!holding && pending.size() > 0 && int'($urandom_range(0, 99)) >= gap_percent) begin
            entry = pending.pop_front();
            kind  = entry[529:528];
            addr  = entry[527:512];
            data  = entry[511:0];
            junk  = noise();

            // Fields the block ignores carry random bits
            case (kind)
                2'd0: begin
                    addr = junk[15:0];
                    data[511:74] = junk[511:74];
                end
                2'd1: addr[15:8] = junk[15:8];
                2'd2: data[511:32] = junk[511:32];
                2'd3: data = junk;
            endcase

            presenting <= 1'b1;
            hreq_kind  <= kind;
            hreq_addr  <= addr;
            hreq_data  <= data;
            hreq_meta  <= entry[561:530];
        end else if (!holding) begin
            junk = noise();
            presenting <= 1'b0;
            hreq_kind  <= junk[1:0];
            hreq_addr  <= junk[31:16];
            hreq_data  <= noise();
            hreq_meta  <= '0;
        end
    end

endmodule
