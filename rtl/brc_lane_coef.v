// Active coefficient registers, loaded from the shadow set at every frame start.
module brc_lane_coef #(
    parameter TAP_COUNT = 8
) (
    input  wire                       clk_s,
    input  wire                       rst_s_n,
    input  wire                       scan_en,
    input  wire [1:0]                 phase,
    input  wire                       ctl_frame,
    input  wire [74+18*TAP_COUNT-1:0] shadow,
    output reg  [18*TAP_COUNT-1:0]    tap,
    output reg  [9:0]                 mu_first,
    output reg  [9:0]                 mu_second,
    output reg  [63:0]                weight
);

    // LOAD WAVE
    // ctl_frame comes from a clk_q register launched at the frame start F, so it is seen
    // in the first clk_s cycle after F. Each bank then loads at the edge where the frame's
    // first sample reaches the stage that reads it: taps at F+1, mu_first at F+4,
    // mu_second at F+7 and the weights at F+10.
    wire      load_tap = ctl_frame & (phase == 2'd0);
    reg [8:0] wave;

    always @(posedge clk_s) begin
        if (!rst_s_n)
            wave <= 9'd0;
        else
            wave <= {wave[7:0], load_tap};
    end

    wire load_mu_first = wave[2];
    wire load_mu_second = wave[5];
    wire load_weight = wave[8];

    // SET FIELDS
    wire [63:0]             set_weight = shadow[63:0];
    wire [9:0]              set_mu = {~shadow[73], shadow[72:64]};    // d - 512
    wire [18*TAP_COUNT-1:0] set_tap = shadow[74 +: 18*TAP_COUNT];

    // TAPS
    wire tap_clk;

    brc_clock_gate u_gate_tap (
        .clk         (clk_s),
        .enable      (load_tap | ~rst_s_n),
        .test_enable (scan_en),
        .gated_clk   (tap_clk)
    );

    always @(posedge tap_clk) begin
        if (!rst_s_n)
            tap <= {(18*TAP_COUNT){1'b0}};
        else
            tap <= set_tap;
    end

    // MU, HORNER STEP 1
    wire mu_first_clk;

    brc_clock_gate u_gate_mu_first (
        .clk         (clk_s),
        .enable      (load_mu_first | ~rst_s_n),
        .test_enable (scan_en),
        .gated_clk   (mu_first_clk)
    );

    always @(posedge mu_first_clk) begin
        if (!rst_s_n)
            mu_first <= 10'd0;
        else
            mu_first <= set_mu;
    end

    // MU, HORNER STEP 2
    wire mu_second_clk;

    brc_clock_gate u_gate_mu_second (
        .clk         (clk_s),
        .enable      (load_mu_second | ~rst_s_n),
        .test_enable (scan_en),
        .gated_clk   (mu_second_clk)
    );

    always @(posedge mu_second_clk) begin
        if (!rst_s_n)
            mu_second <= 10'd0;
        else
            mu_second <= set_mu;
    end

    // WEIGHTS
    wire weight_clk;

    brc_clock_gate u_gate_weight (
        .clk         (clk_s),
        .enable      (load_weight | ~rst_s_n),
        .test_enable (scan_en),
        .gated_clk   (weight_clk)
    );

    always @(posedge weight_clk) begin
        if (!rst_s_n)
            weight <= 64'd0;
        else
            weight <= set_weight;
    end

endmodule
