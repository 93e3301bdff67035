// Exact product of the corrected sample and one recombination weight.
module brc_lane_weight (
    input  wire        clk_s,
    input  wire [15:0] sample,
    input  wire [15:0] weight,
    output wire [31:0] product_next,   // the sum the product register takes at the coming edge
    output reg  [31:0] product
);

    // STAGE 1, PARTIAL PRODUCTS
    // The weight is read in this stage only.
    wire [32*16-1:0] row;
    wire [31:0]      correction;

    brc_lane_partial #(
        .MULTIPLICAND_WIDTH (16),
        .MULTIPLIER_WIDTH   (16),
        .WIDTH              (32)
    ) u_partial (
        .multiplicand (sample),
        .multiplier   (weight),
        .row          (row),
        .correction   (correction)
    );

    wire [32*3-1:0] first_sum;

    brc_lane_csa_tree #(
        .WIDTH   (32),
        .COUNT   (17),
        .OUTPUTS (3)
    ) u_tree (
        .operand ({correction, row}),
        .result  (first_sum)
    );

    reg [32*3-1:0] first_q;

    always @(posedge clk_s) begin
        first_q <= first_sum;
    end

    // STAGE 2, SUM
    assign product_next = first_q[31:0] + first_q[63:32] + first_q[95:64];

    always @(posedge clk_s) begin
        product <= product_next;
    end

endmodule
