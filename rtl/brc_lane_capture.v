// Capture word packing and over-range flag on clk_q.
module brc_lane_capture (
    input  wire        clk_q,
    input  wire        rst_q_n,
    input  wire        scan_en,
    input  wire        ctl_capture,
    input  wire [47:0] recent_data,     // samples of the last clk_q cycle, oldest in [11:0]
    input  wire [3:0]  recent_ovr,
    output reg         capture_write,
    output reg  [7:0]  capture_address,
    output reg  [63:0] capture_word,
    output wire        ctl_capture_busy,
    output reg         ctl_ovr
);

    // WORD PACKING
    wire word_clk;

    brc_clock_gate u_gate_word (
        .clk         (clk_q),
        .enable      (ctl_capture),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        capture_word <= {3'b000, recent_ovr[3], recent_data[47:36],
                         3'b000, recent_ovr[2], recent_data[35:24],
                         3'b000, recent_ovr[1], recent_data[23:12],
                         3'b000, recent_ovr[0], recent_data[11:0]};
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
            ctl_ovr <= |recent_ovr;
    end

endmodule
