// ============================================================================
// lane_buffer.sv : 128 lane words, written in rck, read in clk_core
// ============================================================================

module lane_buffer (
    input  logic            write_clk,
    input  logic            write_enable,
    input  logic [6:0]      write_address,
    input  logic [127:0]    write_data,

    input  logic            read_clk,
    input  logic            read_enable,
    input  logic [6:0]      read_address,
    output logic [127:0]    read_data
);

    sram_2clk_128x64 u_ram_low (
        .write_clk     (write_clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data[63:0]),
        .read_clk      (read_clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data[63:0])
    );

    sram_2clk_128x64 u_ram_high (
        .write_clk     (write_clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data[127:64]),
        .read_clk      (read_clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data[127:64])
    );

endmodule
