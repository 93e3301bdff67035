// Capture word packing and over-range flag on clk_q.
module brc_lane_capture (
    input  wire        clk_s,
    input  wire        rst_s_n,
    input  wire [1:0]  phase,
    input  wire        clk_q,
    input  wire        rst_q_n,
    input  wire        scan_en,
    input  wire        ctl_capture,
    input  wire [47:0] recent_data,     // the clk_q cycle's samples, oldest in [11:0], the last at the port
    input  wire [3:0]  recent_ovr,
    output reg         capture_write,
    output reg  [7:0]  capture_address,
    output reg  [63:0] capture_word,
    output wire        ctl_capture_busy,
    output reg         ctl_ovr
);

    // GROUP REGISTER
    // The group loads on clk_s at the edge before each clk_q edge (phase 2 in the cycle before)
    // and holds across that clk_q edge, so the clk_q registers never sample a clk_s register
    // that changes at their own edge. It loads on every edge in reset to flush unknown values.
    wire group_clk;

    brc_clock_gate u_gate_group (
        .clk         (clk_s),
        .enable      ((phase == 2'd2) | ~rst_s_n),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
    );

    reg [47:0] group_data;
    reg [3:0]  group_ovr;

    always @(posedge group_clk) begin
        group_data <= recent_data;
        group_ovr <= recent_ovr;
    end

    // WORD PACKING
    wire word_clk;

    brc_clock_gate u_gate_word (
        .clk         (clk_q),
        .enable      (ctl_capture),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        capture_word <= {3'b000, group_ovr[3], group_data[47:36],
                         3'b000, group_ovr[2], group_data[35:24],
                         3'b000, group_ovr[1], group_data[23:12],
                         3'b000, group_ovr[0], group_data[11:0]};
    end

    // WRITE SEQUENCE
    // Every word packed while ctl_capture is high is written one clk_q cycle later, so the
    // last word of the frame is written at F+1028.
    always @(posedge clk_q) begin
        if (!rst_q_n) begin
            capture_write <= 1'b0;
            capture_address <= 8'd0;
        end else begin
            capture_write <= ctl_capture;
            if (capture_write)
                capture_address <= capture_address + 8'd1;
            else
                capture_address <= 8'd0;
        end
    end

    assign ctl_capture_busy = capture_write;

    // OVER-RANGE
    always @(posedge clk_q) begin
        if (!rst_q_n)
            ctl_ovr <= 1'b0;
        else
            ctl_ovr <= |group_ovr;
    end

endmodule
