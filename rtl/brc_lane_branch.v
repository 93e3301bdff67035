// One Farrow branch, multiplying the pre-added samples by its stored taps.
module brc_lane_branch #(
    parameter COUNT = 2
) (
    input  wire                  clk_s,
    input  wire [13*COUNT-1:0]   operand,
    input  wire [18*COUNT-1:0]   tap,
    output reg  [17:0]           value
);

    // Sums are kept modulo 2^33, which holds every branch sum exactly.
    localparam WIDTH = 33;
    localparam ROWS = 13 * COUNT;
    // Stage 1 stops after five carry-save levels and registers what is left.
    localparam HELD = (COUNT == 3) ? 6 : (COUNT == 2) ? 4 : 3;

    // STAGE 1, PARTIAL PRODUCTS
    // The taps are read in this stage only. Each pre-added sample selects rows of its tap.
    wire [WIDTH*ROWS-1:0]  row;
    wire [WIDTH*COUNT-1:0] correction;

    genvar i;
    generate
        for (i = 0; i < COUNT; i = i + 1) begin : g_tap
            brc_lane_partial #(
                .MULTIPLICAND_WIDTH (18),
                .MULTIPLIER_WIDTH   (13),
                .WIDTH              (WIDTH)
            ) u_partial (
                .multiplicand (tap[18*i +: 18]),
                .multiplier   (operand[13*i +: 13]),
                .row          (row[WIDTH*13*i +: WIDTH*13]),
                .correction   (correction[WIDTH*i +: WIDTH])
            );
        end
    endgenerate

    // Rounding constant 2^12 and the sign corrections of every tap, folded at synthesis.
    reg [WIDTH-1:0] constant;
    integer k;

    always @(*) begin
        constant = 33'd4096;
        for (k = 0; k < COUNT; k = k + 1)
            constant = constant + correction[WIDTH*k +: WIDTH];
    end

    wire [WIDTH*HELD-1:0] first_sum;

    brc_lane_csa_tree #(
        .WIDTH   (WIDTH),
        .COUNT   (ROWS + 1),
        .OUTPUTS (HELD)
    ) u_first_tree (
        .operand ({constant, row}),
        .result  (first_sum)
    );

    reg [WIDTH*HELD-1:0] first_q;

    always @(posedge clk_s) begin
        first_q <= first_sum;
    end

    // STAGE 2, CARRY-SAVE SUM
    wire [2*WIDTH-1:0] second_sum;

    brc_lane_csa_tree #(
        .WIDTH   (WIDTH),
        .COUNT   (HELD),
        .OUTPUTS (2)
    ) u_second_tree (
        .operand (first_q),
        .result  (second_sum)
    );

    reg [2*WIDTH-1:0] second_q;

    always @(posedge clk_s) begin
        second_q <= second_sum;
    end

    // STAGE 3, ROUND AND SATURATE
    wire [WIDTH-1:0] total = second_q[WIDTH-1:0] + second_q[2*WIDTH-1:WIDTH];
    wire [2:0]       upper = total[32:30];

    always @(posedge clk_s) begin
        if (upper == 3'b000 || upper == 3'b111)
            value <= total[30:13];
        else
            value <= {total[32], {17{~total[32]}}};
    end

endmodule
