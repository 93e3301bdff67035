// Packing of two consecutive samples' products onto clk_h.
module brc_lane_pack (
    input  wire         clk_s,
    input  wire         clk_h,
    input  wire         rst_s_n,
    input  wire         rst_h_n,
    input  wire         scan_en,
    input  wire         odd_phase,
    input  wire [127:0] product,
    output reg  [255:0] prod_data
);

    // HOLD REGISTER
    // The first sample of a pair reaches the product register at an edge where clk_h rises,
    // so the hold register loads at the clk_s edge that follows it (odd phase). It also
    // loads throughout reset, so that the first clk_h word after reset holds the zero
    // products of the cleared coefficients and not an unknown value.
    wire hold_clk;

    brc_clock_gate u_gate_hold (
        .clk         (clk_s),
        .enable      (~odd_phase | ~rst_s_n),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    reg [127:0] hold;

    always @(posedge hold_clk) begin
        hold <= product;
    end

    // CLK_H OUTPUT REGISTER
    always @(posedge clk_h) begin
        if (!rst_h_n)
            prod_data <= 256'd0;
        else
            prod_data <= {product, hold};
    end

endmodule
