// Exact product of the corrected sample and one recombination weight.
module brc_lane_weight (
    input  wire        clk_s,
    input  wire [15:0] sample,
    input  wire [15:0] weight,
    output reg  [31:0] product
);

    // BYTE PRODUCTS
    wire signed [15:0] value = sample;
    wire signed [8:0]  weight_low = {1'b0, weight[7:0]};
    wire signed [7:0]  weight_high = weight[15:8];

    reg signed [23:0] low_q;
    reg signed [23:0] high_q;

    always @(posedge clk_s) begin
        low_q <= value * weight_low;
        high_q <= value * weight_high;
    end

    // SUM
    always @(posedge clk_s) begin
        product <= low_q + (high_q <<< 8);
    end

endmodule
