// Lane of Metope-BRC, correcting one band with a Farrow filter and weighting it four ways.
module brc_lane #(
    parameter TAPS = 5
) (
    input  wire         clk_s,
    input  wire         clk_h,
    input  wire         clk_q,
    input  wire         rst_s_n,
    input  wire         rst_h_n,
    input  wire         rst_q_n,
    input  wire [11:0]  smp_data,
    input  wire         smp_ovr,
    output wire [255:0] prod_data,
    input  wire         cfg_sel,
    input  wire         cfg_write,
    input  wire [9:0]   cfg_addr,
    input  wire [31:0]  cfg_wdata,
    output wire [31:0]  cfg_rdata,
    output wire         cfg_ready,
    input  wire         ctl_frame,
    input  wire         ctl_switch,
    input  wire [5:0]   ctl_set,
    input  wire         ctl_capture,
    output wire         ctl_capture_busy,
    output wire         ctl_ovr,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out
);

    localparam HALF = TAPS / 2;
    localparam EVEN_COUNT = TAPS - HALF;
    localparam TAP_COUNT = 2 * EVEN_COUNT + HALF;
    localparam SET_WIDTH = 74 + 18 * TAP_COUNT;

    // Chains are stitched after placement.
    assign scan_out = 4'b0000;

    // CLK_S PHASE
    wire [1:0] phase;

    brc_lane_phase u_phase (
        .clk_s   (clk_s),
        .rst_s_n (rst_s_n),
        .phase   (phase)
    );

    // INPUT AND PRE-ADD, E+1
    wire [13*EVEN_COUNT-1:0] pre_even;
    wire [13*HALF-1:0]       pre_odd;
    wire [47:0]              recent_data;
    wire [3:0]               recent_ovr;

    brc_lane_input #(
        .TAPS (TAPS)
    ) u_input (
        .clk_s       (clk_s),
        .smp_data    (smp_data),
        .smp_ovr     (smp_ovr),
        .pre_even    (pre_even),
        .pre_odd     (pre_odd),
        .recent_data (recent_data),
        .recent_ovr  (recent_ovr)
    );

    // ACTIVE COEFFICIENTS
    wire [SET_WIDTH-1:0]    shadow;
    wire [18*TAP_COUNT-1:0] tap;
    wire [9:0]              mu_first;
    wire [9:0]              mu_second;
    wire [63:0]             weight;

    brc_lane_coef #(
        .TAP_COUNT (TAP_COUNT)
    ) u_coef (
        .clk_s     (clk_s),
        .rst_s_n   (rst_s_n),
        .scan_en   (scan_en),
        .phase     (phase),
        .ctl_frame (ctl_frame),
        .shadow    (shadow),
        .tap       (tap),
        .mu_first  (mu_first),
        .mu_second (mu_second),
        .weight    (weight)
    );

    // BRANCHES, E+4
    wire [17:0] branch0;
    wire [17:0] branch1;
    wire [17:0] branch2;

    brc_lane_branch #(
        .COUNT (EVEN_COUNT)
    ) u_branch0 (
        .clk_s   (clk_s),
        .operand (pre_even),
        .tap     (tap[0 +: 18*EVEN_COUNT]),
        .value   (branch0)
    );

    brc_lane_branch #(
        .COUNT (HALF)
    ) u_branch1 (
        .clk_s   (clk_s),
        .operand (pre_odd),
        .tap     (tap[18*EVEN_COUNT +: 18*HALF]),
        .value   (branch1)
    );

    brc_lane_branch #(
        .COUNT (EVEN_COUNT)
    ) u_branch2 (
        .clk_s   (clk_s),
        .operand (pre_even),
        .tap     (tap[18*(EVEN_COUNT+HALF) +: 18*EVEN_COUNT]),
        .value   (branch2)
    );

    // HORNER STEP 1, E+7
    wire [17:0] horner_a;

    brc_lane_horner #(
        .SHIFT (9),
        .WIDTH (18)
    ) u_horner_first (
        .clk_s        (clk_s),
        .multiplicand (branch2),
        .addend       (branch1),
        .mu           (mu_first),
        .result       (horner_a)
    );

    // v_0 waits for the Horner step 1 result, three cycles.
    reg [17:0] branch0_d1;
    reg [17:0] branch0_d2;
    reg [17:0] branch0_d3;

    always @(posedge clk_s) begin
        branch0_d1 <= branch0;
        branch0_d2 <= branch0_d1;
        branch0_d3 <= branch0_d2;
    end

    // HORNER STEP 2, E+10
    wire [15:0] corrected;

    brc_lane_horner #(
        .SHIFT (11),
        .WIDTH (16)
    ) u_horner_second (
        .clk_s        (clk_s),
        .multiplicand (horner_a),
        .addend       (branch0_d3),
        .mu           (mu_second),
        .result       (corrected)
    );

    // WEIGHTS, E+12
    wire [127:0] product;
    wire [127:0] product_next;

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : g_weight
            brc_lane_weight u_weight (
                .clk_s   (clk_s),
                .sample  (corrected),
                .weight       (weight[16*j +: 16]),
                .product_next (product_next[32*j +: 32]),
                .product      (product[32*j +: 32])
            );
        end
    endgenerate

    // PACKING, E+14 ON CLK_H
    brc_lane_pack u_pack (
        .clk_s     (clk_s),
        .clk_h     (clk_h),
        .rst_s_n   (rst_s_n),
        .rst_h_n   (rst_h_n),
        .scan_en   (scan_en),
        .odd_phase (phase[0]),
        .product      (product),
        .product_next (product_next),
        .prod_data    (prod_data)
    );

    // CAPTURE
    wire        capture_write;
    wire [7:0]  capture_address;
    wire [63:0] capture_word;

    brc_lane_capture u_capture (
        .clk_s            (clk_s),
        .rst_s_n          (rst_s_n),
        .phase            (phase),
        .clk_q            (clk_q),
        .rst_q_n          (rst_q_n),
        .scan_en          (scan_en),
        .ctl_capture      (ctl_capture),
        .recent_data      (recent_data),
        .recent_ovr       (recent_ovr),
        .capture_write    (capture_write),
        .capture_address  (capture_address),
        .capture_word     (capture_word),
        .ctl_capture_busy (ctl_capture_busy),
        .ctl_ovr          (ctl_ovr)
    );

    // CONFIGURATION AND MEMORIES
    brc_lane_config #(
        .SET_WIDTH (SET_WIDTH)
    ) u_config (
        .clk_q           (clk_q),
        .rst_q_n         (rst_q_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .cfg_sel         (cfg_sel),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_rdata       (cfg_rdata),
        .cfg_ready       (cfg_ready),
        .ctl_switch      (ctl_switch),
        .ctl_set         (ctl_set),
        .capture_write   (capture_write),
        .capture_address (capture_address),
        .capture_word    (capture_word),
        .shadow          (shadow)
    );

endmodule
