// Packing of two consecutive samples' products onto clk_h.
module brc_lane_pack (
    input  wire         clk_s,
    input  wire         clk_h,
    input  wire         rst_s_n,
    input  wire         rst_h_n,
    input  wire         scan_en,
    input  wire         odd_phase,
    input  wire [127:0] product,
    input  wire [127:0] product_next,
    output reg  [255:0] prod_data
);

    // HOLD REGISTERS
    // The first sample of a pair reaches the product register at an edge where clk_h rises,
    // and the second one at the following clk_s edge (odd phase). Both hold registers load
    // at that odd edge, the first from the product register and the second from the sum that
    // the product register takes, so the clk_h register never samples a clk_s register that
    // changes at its own edge. They also load throughout reset, so that the first clk_h word
    // after reset holds the zero products of the cleared coefficients and not an unknown value.
    wire hold_clk;

    brc_clock_gate u_gate_hold (
        .clk         (clk_s),
        .enable      (~odd_phase | ~rst_s_n),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    reg [127:0] hold_first;
    reg [127:0] hold_second;

    always @(posedge hold_clk) begin
        hold_first <= product;
        hold_second <= product_next;
    end

    // CLK_H OUTPUT REGISTER
    always @(posedge clk_h) begin
        if (!rst_h_n)
            prod_data <= 256'd0;
        else
            prod_data <= {hold_second, hold_first};
    end

endmodule
