// Release sequence of the sample-side domain resets after rst_n.
module brc_reset_gen (
  input  wire clk_s,
  input  wire clk_h,
  input  wire clk_q,
  input  wire rst_n,
  output reg  phase_load,
  output reg  [3:0] rst_s_n,   // one per lane
  output reg  rst_h_n,
  output reg  rst_q_n,
  output reg  sample_ready
);

  reg       rst_capture;
  reg [4:0] count;        // clk_s edges since R, held at 31
  reg       release_q;
  reg       release_h;

  // SEQUENCE COUNTER
  // After edge R + k the count is k, however short the rst_n pulse was.
  always @(posedge clk_s) begin
    rst_capture <= rst_n;
    if (!rst_capture)
      count <= 5'd0;
    else if (count != 5'd31)
      count <= count + 5'd1;
  end

  // RELEASE EDGES
  // On release each flag rises one clk_s edge ahead of the divided-clock edge
  // that takes it, so the crossing never sees data change on its own edge.
  always @(posedge clk_s) begin
    phase_load   <= rst_capture & (count == 5'd13);
    release_q    <= rst_capture & (count >= 5'd26);
    release_h    <= rst_capture & (count >= 5'd28);
    sample_ready <= rst_capture & (count == 5'd31);
  end

  // LANE RESETS
  // A register of its own for each lane, placed at the lane's pin, with keep
  // so that synthesis does not merge the four. From one register at the
  // column's north end the net to lanes 0 and 1 ran 126 um past lane 1's pin
  // and missed setup at SS.
  genvar lane;
  for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
    (* keep *)
    always @(posedge clk_s) begin
      rst_s_n[lane] <= rst_capture & (count >= 5'd30);
    end
  end

  // DOMAIN RESETS
  always @(posedge clk_h) begin
    rst_h_n <= release_h;
  end

  always @(posedge clk_q) begin
    rst_q_n <= release_q;
  end

endmodule
