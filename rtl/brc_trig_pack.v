// Trigger output register and its word phase marker.
module brc_trig_pack (
  input  wire        clk_h,
  input  wire        rst_h_n,
  input  wire        output_valid,  // clk_q, high from F_0 + 16
  input  wire [95:0] sum_data,
  output reg  [95:0] trig_data,
  output reg         trig_phase
);

  reg running;

  // The marker is 0 at R + 32 and then toggles, so it is 1 on the words
  // launched one clk_h cycle after a clk_q edge.
  always @(posedge clk_h) begin
    if (!rst_h_n) begin
      running    <= 1'b0;
      trig_phase <= 1'b0;
      trig_data  <= 96'd0;
    end else begin
      running    <= 1'b1;
      trig_phase <= running & ~trig_phase;
      trig_data  <= output_valid ? sum_data : 96'd0;
    end
  end

endmodule
