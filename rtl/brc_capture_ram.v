// Raw sample capture memory, 256 words of 64 bits.
module brc_capture_ram (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data,
    input  wire        test_mode
);

    // The macro stays disabled in test mode so that scan shifting leaves its contents alone.
    wire chip_enable = enable & ~test_mode;

    fakeram_256x64 u_ram (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (chip_enable)
    );

endmodule
