// One Horner step, value times mu plus an aligned addend, rounded and saturated.
module brc_lane_horner #(
    parameter SHIFT = 9,
    parameter WIDTH = 18
) (
    input  wire              clk_s,
    input  wire [17:0]       multiplicand,
    input  wire [17:0]       addend,
    input  wire [9:0]        mu,
    output reg  [WIDTH-1:0]  result
);

    // The sum v*mu + (addend << 9) is exact in 29 bits.
    localparam SUM_WIDTH = 29;
    localparam [SUM_WIDTH-1:0] ONE = 1;

    // STAGE 1, PARTIAL PRODUCTS
    // mu is read in this stage only. The addend enters as one more row with its sign bit
    // inverted, like the product rows.
    wire [SUM_WIDTH*10-1:0] row;
    wire [SUM_WIDTH-1:0]    correction;

    brc_lane_partial #(
        .MULTIPLICAND_WIDTH (18),
        .MULTIPLIER_WIDTH   (10),
        .WIDTH              (SUM_WIDTH)
    ) u_partial (
        .multiplicand (multiplicand),
        .multiplier   (mu),
        .row          (row),
        .correction   (correction)
    );

    wire [SUM_WIDTH-1:0] addend_row = {2'b00, ~addend[17], addend[16:0], 9'd0};
    wire [SUM_WIDTH-1:0] constant = correction + (ONE << (SHIFT - 1)) - (ONE << 26);
    wire [3*SUM_WIDTH-1:0] first_sum;

    brc_lane_csa_tree #(
        .WIDTH   (SUM_WIDTH),
        .COUNT   (12),
        .OUTPUTS (3)
    ) u_tree (
        .operand ({constant, addend_row, row}),
        .result  (first_sum)
    );

    reg [3*SUM_WIDTH-1:0] first_q;

    always @(posedge clk_s) begin
        first_q <= first_sum;
    end

    // STAGE 2, SUM
    localparam KEPT = SUM_WIDTH - SHIFT;

    wire [SUM_WIDTH-1:0] total = first_q[0 +: SUM_WIDTH] + first_q[SUM_WIDTH +: SUM_WIDTH] + first_q[2*SUM_WIDTH +: SUM_WIDTH];
    reg  [KEPT-1:0]      total_q;

    always @(posedge clk_s) begin
        total_q <= total[SUM_WIDTH-1:SHIFT];
    end

    // STAGE 3, SATURATE
    wire [KEPT-WIDTH:0] upper = total_q[KEPT-1:WIDTH-1];
    wire                in_range = (upper == {(KEPT-WIDTH+1){1'b0}}) | (upper == {(KEPT-WIDTH+1){1'b1}});

    always @(posedge clk_s) begin
        if (in_range)
            result <= total_q[WIDTH-1:0];
        else
            result <= {total_q[KEPT-1], {(WIDTH-1){~total_q[KEPT-1]}}};
    end

endmodule
