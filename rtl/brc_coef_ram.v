// Coefficient set memory, 64 words of 256 bits.
module brc_coef_ram (
    input  wire         clk,
    input  wire         enable,
    input  wire         write,
    input  wire [5:0]   address,
    input  wire [255:0] write_data,
    output wire [255:0] read_data,
    input  wire         test_mode
);

    // The macro stays disabled in test mode so that scan shifting leaves its contents alone.
    wire chip_enable = enable & ~test_mode;

    fakeram7_64x256 u_ram (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (chip_enable)
    );

endmodule
