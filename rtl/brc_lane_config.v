// Configuration slave with the coefficient staging, set fetch and lane memories.
module brc_lane_config #(
    parameter SET_WIDTH = 218
) (
    input  wire                  clk_q,
    input  wire                  rst_q_n,
    input  wire                  scan_en,
    input  wire                  test_mode,
    input  wire                  cfg_sel,
    input  wire                  cfg_write,
    input  wire [9:0]            cfg_addr,
    input  wire [31:0]           cfg_wdata,
    output reg  [31:0]           cfg_rdata,
    output reg                   cfg_ready,
    input  wire                  ctl_switch,
    input  wire [5:0]            ctl_set,
    input  wire                  capture_write,
    input  wire [7:0]            capture_address,
    input  wire [63:0]           capture_word,
    output reg  [SET_WIDTH-1:0]  shadow
);

    // REQUEST DECODE
    // A fetch takes the coefficient memory in the cycle of ctl_switch and a capture write
    // takes the capture memory, so a request for the same memory waits for a free cycle.
    // Nothing is written while rst_q_n is low.
    reg read_pending;

    wire       waiting = cfg_sel & ~cfg_ready & ~read_pending;
    wire       capture_space = cfg_addr[9];
    wire [2:0] word = cfg_addr[2:0];
    wire       coef_access = waiting & ~capture_space & ~ctl_switch;
    wire       capture_access = waiting & capture_space & (cfg_write | ~capture_write);
    wire       coef_store = coef_access & cfg_write & (word == 3'd7);
    wire       coef_read = coef_access & ~cfg_write;
    wire       capture_read = capture_access & ~cfg_write;

    // STAGING REGISTER
    wire [223:0] staging;

    genvar w;
    generate
        for (w = 0; w < 7; w = w + 1) begin : g_stage
            wire       stage_clk;
            reg [31:0] stage_q;

            brc_clock_gate u_gate_stage (
                .clk         (clk_q),
                .enable      (rst_q_n & coef_access & cfg_write & (word == w)),
                .test_enable (scan_en),
                .gated_clk   (stage_clk)
            );

            always @(posedge stage_clk) begin
                stage_q <= cfg_wdata;
            end

            assign staging[32*w +: 32] = stage_q;
        end
    endgenerate

    // COEFFICIENT MEMORY
    wire [255:0] coef_data;

    brc_coef_ram u_coef_ram (
        .clk        (clk_q),
        .enable     (rst_q_n & (ctl_switch | coef_store | coef_read)),
        .write      (coef_store),
        .address    (ctl_switch ? ctl_set : cfg_addr[8:3]),
        .write_data ({cfg_wdata, staging}),
        .read_data  (coef_data),
        .test_mode  (test_mode)
    );

    // CAPTURE MEMORY
    wire [63:0] capture_data;

    brc_capture_ram u_capture_ram (
        .clk        (clk_q),
        .enable     (rst_q_n & (capture_write | capture_read)),
        .write      (capture_write),
        .address    (capture_write ? capture_address : cfg_addr[8:1]),
        .write_data (capture_word),
        .read_data  (capture_data),
        .test_mode  (test_mode)
    );

    // RESPONSE
    // Memory read data is valid only in the clk_q cycle after the read.
    wire [31:0] coef_word = coef_data[32*word +: 32];
    wire [31:0] capture_half = cfg_addr[0] ? capture_data[63:32] : capture_data[31:0];
    wire [31:0] read_word = capture_space ? capture_half : coef_word;

    always @(posedge clk_q) begin
        if (!rst_q_n) begin
            cfg_ready <= 1'b0;
            read_pending <= 1'b0;
            cfg_rdata <= 32'd0;
        end else begin
            cfg_ready <= ((coef_access | capture_access) & cfg_write) | read_pending;
            read_pending <= coef_read | capture_read;
            if (read_pending)
                cfg_rdata <= read_word;
            else
                cfg_rdata <= 32'd0;
        end
    end

    // SET FETCH
    reg fetch_pending;

    always @(posedge clk_q) begin
        if (!rst_q_n)
            fetch_pending <= 1'b0;
        else
            fetch_pending <= ctl_switch;
    end

    wire shadow_clk;

    brc_clock_gate u_gate_shadow (
        .clk         (clk_q),
        .enable      (fetch_pending),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    always @(posedge shadow_clk) begin
        shadow <= coef_data[SET_WIDTH-1:0];
    end

endmodule
