// Acquisition output register and its word phase marker.
module brc_acq_pack (
  input  wire         clk_q,
  input  wire         rst_q_n,
  input  wire         output_valid,
  input  wire [95:0]  trig_data,  // clk_h, first pair of the word
  input  wire [95:0]  sum_data,   // clk_h, second pair of the word
  output reg  [191:0] acq_data,
  output reg          acq_phase
);

  reg running;

  // trig_data serves as the clk_h hold register of the word's first pair:
  // at a clk_q edge it still holds the pair summed one clk_h cycle earlier.
  always @(posedge clk_q) begin
    if (!rst_q_n) begin
      running   <= 1'b0;
      acq_phase <= 1'b0;
      acq_data  <= 192'd0;
    end else begin
      running   <= 1'b1;
      acq_phase <= running & ~acq_phase;
      acq_data  <= output_valid ? {sum_data, trig_data} : 192'd0;
    end
  end

endmodule
