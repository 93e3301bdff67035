// Frame timing, coefficient switch and capture control.
module brc_frame_ctrl (
  input  wire        clk_q,
  input  wire        rst_q_n,
  input  wire        scan_en,
  input  wire        switch_write,
  input  wire [23:0] switch_set,
  input  wire        capture_write,
  input  wire [3:0]  lane_capture_busy,
  output reg         ctl_frame,
  output reg         ctl_switch,
  output reg  [23:0] ctl_set,
  output reg         ctl_capture,
  output wire        switch_pending,
  output reg         capture_busy,
  output reg         capture_done,
  output reg  [23:0] active_set,
  output reg  [31:0] frame_count,
  output reg         output_valid
);

  // Ticks before the clk_q edges R + 32 + 4k, with tick = k mod 256. The
  // initial fetch is launched at R + 40, frame starts at F_k = R + 64 + 1024k,
  // the fetch window at F_k + 512 and the outputs open at F_0 + 16.
  localparam [7:0] TICK_FETCH_SET0 = 8'd2;
  localparam [7:0] TICK_FRAME      = 8'd8;
  localparam [7:0] TICK_OPEN       = 8'd12;
  localparam [7:0] TICK_WINDOW     = 8'd136;

  reg  [7:0] tick;
  reg        requested;
  reg        fetched;
  reg        capture_armed;
  reg        capture_draining;
  wire       set_clk;
  wire       active_clk;
  wire       frame_clk;

  // FRAME TIMING
  wire frame_start = (tick == TICK_FRAME);
  wire window      = (tick == TICK_WINDOW);
  wire first_fetch = ~output_valid & (tick == TICK_FETCH_SET0);

  always @(posedge clk_q) begin
    if (!rst_q_n) begin
      tick         <= 8'd0;
      ctl_frame    <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      tick      <= tick + 8'd1;
      ctl_frame <= frame_start;
      if (tick == TICK_OPEN)
        output_valid <= 1'b1;
    end
  end

  // SWITCH REQUEST
  // A SWITCH write at the window edge itself is left for the next window.
  wire fetch = window & requested;

  always @(posedge clk_q) begin
    if (!rst_q_n) begin
      requested  <= 1'b0;
      fetched    <= 1'b0;
      ctl_switch <= 1'b0;
    end else begin
      ctl_switch <= fetch | first_fetch;
      if (switch_write)
        requested <= 1'b1;
      else if (window)
        requested <= 1'b0;
      if (fetch)
        fetched <= 1'b1;
      else if (frame_start)
        fetched <= 1'b0;
    end
  end

  assign switch_pending = requested | fetched;

  // FETCHED AND APPLIED SETS
  brc_clock_gate u_gate_set (
    .clk         (clk_q),
    .enable      (~rst_q_n | fetch),
    .test_enable (scan_en),
    .gated_clk   (set_clk)
  );

  always @(posedge set_clk) begin
    if (!rst_q_n)
      ctl_set <= 24'd0;
    else
      ctl_set <= switch_set;
  end

  brc_clock_gate u_gate_active (
    .clk         (clk_q),
    .enable      (~rst_q_n | (frame_start & fetched)),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always @(posedge active_clk) begin
    if (!rst_q_n)
      active_set <= 24'd0;
    else
      active_set <= ctl_set;
  end

  // FRAME COUNTER
  brc_clock_gate u_gate_frame (
    .clk         (clk_q),
    .enable      (~rst_q_n | frame_start),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always @(posedge frame_clk) begin
    if (!rst_q_n)
      frame_count <= 32'd0;
    else
      frame_count <= frame_count + 32'd1;
  end

  // CAPTURE
  // An arming write takes the next frame that starts after it. Busy ends
  // when the captured frame is over and the lanes have written their last
  // word.
  wire arm    = capture_write & ~capture_busy;
  wire finish = capture_draining & ~(|lane_capture_busy);

  always @(posedge clk_q) begin
    if (!rst_q_n) begin
      capture_armed    <= 1'b0;
      capture_draining <= 1'b0;
      capture_busy     <= 1'b0;
      capture_done     <= 1'b0;
      ctl_capture      <= 1'b0;
    end else begin
      if (arm)
        capture_armed <= 1'b1;
      else if (frame_start)
        capture_armed <= 1'b0;
      if (frame_start)
        ctl_capture <= capture_armed;
      if (frame_start & ctl_capture)
        capture_draining <= 1'b1;
      else if (finish)
        capture_draining <= 1'b0;
      if (arm)
        capture_busy <= 1'b1;
      else if (finish)
        capture_busy <= 1'b0;
      if (arm)
        capture_done <= 1'b0;
      else if (finish)
        capture_done <= 1'b1;
    end
  end

endmodule
