// One Farrow branch, multiplying the pre-added samples by its stored taps.
module brc_lane_branch #(
    parameter COUNT = 2
) (
    input  wire                  clk_s,
    input  wire [13*COUNT-1:0]   operand,
    input  wire [18*COUNT-1:0]   tap,
    output reg  [17:0]           value
);

    // TAP PRODUCTS
    // Each 18-bit tap is split into an unsigned low half and a signed high half.
    wire [22*COUNT-1:0] low_product;
    wire [22*COUNT-1:0] high_product;

    genvar i;
    generate
        for (i = 0; i < COUNT; i = i + 1) begin : g_tap
            wire signed [12:0] sample = operand[13*i +: 13];
            wire signed [9:0]  tap_low = {1'b0, tap[18*i +: 9]};
            wire signed [8:0]  tap_high = tap[18*i+9 +: 9];
            reg signed [21:0]  low_q;
            reg signed [21:0]  high_q;

            always @(posedge clk_s) begin
                low_q <= sample * tap_low;
                high_q <= sample * tap_high;
            end

            assign low_product[22*i +: 22] = low_q;
            assign high_product[22*i +: 22] = high_q;
        end
    endgenerate

    // BRANCH SUM
    reg signed [32:0] total;
    reg signed [19:0] total_q;      // S + 2^12, without the 13 dropped bits
    integer j;

    always @(*) begin
        total = 33'sd4096;
        for (j = 0; j < COUNT; j = j + 1) begin
            total = total + $signed(low_product[22*j +: 22]);
            total = total + ($signed(high_product[22*j +: 22]) <<< 9);
        end
    end

    always @(posedge clk_s) begin
        total_q <= total[32:13];
    end

    // ROUND AND SATURATE
    wire in_range = (total_q[19:17] == 3'b000) | (total_q[19:17] == 3'b111);

    always @(posedge clk_s) begin
        if (in_range)
            value <= total_q[17:0];
        else
            value <= {total_q[19], {17{~total_q[19]}}};
    end

endmodule
