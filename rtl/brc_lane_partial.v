// Partial product rows of a signed multiply, with the sign extension folded into a constant.
module brc_lane_partial #(
    parameter MULTIPLICAND_WIDTH = 18,
    parameter MULTIPLIER_WIDTH = 13,
    parameter WIDTH = 33
) (
    input  wire [MULTIPLICAND_WIDTH-1:0]     multiplicand,
    input  wire [MULTIPLIER_WIDTH-1:0]       multiplier,
    output wire [WIDTH*MULTIPLIER_WIDTH-1:0] row,           // one row per multiplier bit
    output wire [WIDTH-1:0]                  correction
);

    localparam M = MULTIPLICAND_WIDTH;
    localparam N = MULTIPLIER_WIDTH;
    localparam [WIDTH-1:0] ONE = 1;

    // Each row keeps only the multiplicand's width. The sign bit of every row is inverted,
    // and the last row, which has negative weight, is inverted except for its sign bit.
    // The correction, 2^(N-1) + 2^(M-1) - 2^(M+N-1), restores the exact sum.
    genvar j;
    generate
        for (j = 0; j < N; j = j + 1) begin : g_row
            wire [M-1:0] selected = multiplicand & {M{multiplier[j]}};
            wire [M-1:0] encoded;
            wire [WIDTH-1:0] extended = {{(WIDTH-M){1'b0}}, encoded};

            if (j == N - 1) begin : g_negative
                assign encoded = {selected[M-1], ~selected[M-2:0]};
            end else begin : g_positive
                assign encoded = {~selected[M-1], selected[M-2:0]};
            end

            assign row[WIDTH*j +: WIDTH] = extended << j;
        end
    endgenerate

    assign correction = (ONE << (N - 1)) + (ONE << (M - 1)) - (ONE << (M + N - 1));

endmodule
