// ============================================================================
// act_mem.sv : activation vector, eight single-port macros
// ============================================================================

module act_mem (
    input  logic            clk,

    // read, one band a lane
    input  logic [3:0]      release_band,
    input  logic [31:0]     act_address_band,

    // host line write
    input  logic            act_write,
    input  logic [7:0]      act_line,
    input  logic [511:0]    act_data,

    // macro outputs in C1
    output logic [511:0]    act_read_data
);

    // ========================================================================
    // Band ports
    // ========================================================================

    // Host writes come only while the stream is idle, but a pad beat can
    // still be released then. The write wins the port and the pad reads
    // garbage, which nothing uses.
    logic [3:0]     band_enable;
    logic [7:0]     band_address [4];

    for (genvar band = 0; band < 4; band++) begin : g_band
        assign band_enable[band]  = release_band[band] || act_write;
        assign band_address[band] = act_write ? act_line : act_address_band[8*band +: 8];
    end

    // ========================================================================
    // Macros, eight bytes of a line each
    // ========================================================================

    sram_sp_256x64 u_ram0 (
        .clk        (clk),
        .enable     (band_enable[0]),
        .write      (act_write),
        .address    (band_address[0]),
        .write_data (act_data[63:0]),
        .read_data  (act_read_data[63:0])
    );

    sram_sp_256x64 u_ram1 (
        .clk        (clk),
        .enable     (band_enable[0]),
        .write      (act_write),
        .address    (band_address[0]),
        .write_data (act_data[127:64]),
        .read_data  (act_read_data[127:64])
    );

    sram_sp_256x64 u_ram2 (
        .clk        (clk),
        .enable     (band_enable[1]),
        .write      (act_write),
        .address    (band_address[1]),
        .write_data (act_data[191:128]),
        .read_data  (act_read_data[191:128])
    );

    sram_sp_256x64 u_ram3 (
        .clk        (clk),
        .enable     (band_enable[1]),
        .write      (act_write),
        .address    (band_address[1]),
        .write_data (act_data[255:192]),
        .read_data  (act_read_data[255:192])
    );

    sram_sp_256x64 u_ram4 (
        .clk        (clk),
        .enable     (band_enable[2]),
        .write      (act_write),
        .address    (band_address[2]),
        .write_data (act_data[319:256]),
        .read_data  (act_read_data[319:256])
    );

    sram_sp_256x64 u_ram5 (
        .clk        (clk),
        .enable     (band_enable[2]),
        .write      (act_write),
        .address    (band_address[2]),
        .write_data (act_data[383:320]),
        .read_data  (act_read_data[383:320])
    );

    sram_sp_256x64 u_ram6 (
        .clk        (clk),
        .enable     (band_enable[3]),
        .write      (act_write),
        .address    (band_address[3]),
        .write_data (act_data[447:384]),
        .read_data  (act_read_data[447:384])
    );

    sram_sp_256x64 u_ram7 (
        .clk        (clk),
        .enable     (band_enable[3]),
        .write      (act_write),
        .address    (band_address[3]),
        .write_data (act_data[511:448]),
        .read_data  (act_read_data[511:448])
    );

endmodule
