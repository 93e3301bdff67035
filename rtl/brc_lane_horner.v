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

    // MU PRODUCTS
    // mu is split into an unsigned low half and a signed high half of five bits each.
    wire signed [17:0] value = multiplicand;
    wire signed [5:0]  mu_low = {1'b0, mu[4:0]};
    wire signed [4:0]  mu_high = mu[9:5];

    reg signed [22:0] low_q;
    reg signed [22:0] high_q;
    reg signed [17:0] addend_q;

    always @(posedge clk_s) begin
        low_q <= value * mu_low;
        high_q <= value * mu_high;
        addend_q <= addend;
    end

    // SUM
    localparam KEPT = 29 - SHIFT;

    wire signed [28:0] total = low_q + (high_q <<< 5) + (addend_q <<< 9) + (29'sd1 <<< (SHIFT - 1));
    reg  [KEPT-1:0]    total_q;

    always @(posedge clk_s) begin
        total_q <= total[28:SHIFT];
    end

    // ROUND AND SATURATE
    wire [KEPT-WIDTH:0] upper = total_q[KEPT-1:WIDTH-1];
    wire                in_range = (upper == {(KEPT-WIDTH+1){1'b0}}) | (upper == {(KEPT-WIDTH+1){1'b1}});

    always @(posedge clk_s) begin
        if (in_range)
            result <= total_q[WIDTH-1:0];
        else
            result <= {total_q[KEPT-1], {(WIDTH-1){~total_q[KEPT-1]}}};
    end

endmodule
