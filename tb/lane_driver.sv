// ==============================================================================
// lane_driver.sv                 One read-data lane of the memory controller
// ==============================================================================

module lane_driver (
    input  logic         rck,
    input  logic         rst_mem_n,
    output logic         valid,
    output logic [127:0] data
);
    timeunit 1ps;
    timeprecision 1ps;

    logic [127:0] words  [$];
    longint       due_ps [$];

    int     gap_percent   = 0;
    bit     junk_in_reset = 0;
    bit     record_times  = 0;
    longint delivered     = 0;
    longint delivery_ps [$];

    // ==========================================================================
    // Control from the memory model and the testbench
    // ==========================================================================

    task automatic push(input logic [127:0] word, input longint due);
        words.push_back(word);
        due_ps.push_back(due);
    endtask

    task automatic flush();
        words.delete();
        due_ps.delete();
        delivery_ps.delete();
        delivered = 0;
    endtask

    function automatic int waiting();
        return words.size();
    endfunction

    function automatic logic [127:0] noise();
        return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function automatic longint now_ps();
        return longint'($time);
    endfunction

    // ==========================================================================
    // Word delivery
    // ==========================================================================

    initial begin
        valid = 1'b0;
        data  = '0;
    end

    always @(posedge rck) begin
        // Count what the block samples on this edge
        if (valid && rst_mem_n) begin
            delivered++;
            if (record_times)
                delivery_ps.push_back(now_ps());
        end

        if (!rst_mem_n) begin
            valid <= junk_in_reset && ($urandom_range(0, 1) == 1);
            data  <= noise();
        end else if (words.size() > 0 && due_ps[0] <= now_ps()
                     && int'($urandom_range(0, 99)) >= gap_percent) begin
            valid <= 1'b1;
            data  <= words.pop_front();
            void'(due_ps.pop_front());
        end else begin
            valid <= 1'b0;
            data  <= noise();
        end
    end

endmodule
