// Divide-by-2 and divide-by-4 clocks from clk_s, with the scan bypass.
module brc_clock_gen (
  input  wire clk_s,
  input  wire phase_load,  // from the reset generator, one cycle before R+15
  input  wire test_mode,
  output wire clk_h,
  output wire clk_q
);

  reg divide_h;
  reg divide_q;

  // DIVIDERS
  // No reset, so the divided clocks keep running while rst_n is low.
  // Blocking assignments on purpose: the divided clocks then rise in the
  // same simulation step as clk_s, and their registers sample clk_s data as
  // the hardware does. Only the clock muxes read these two registers.
  /* verilator lint_off BLKSEQ */
  always @(posedge clk_s) begin
    divide_q = ~phase_load & ~(divide_q ^ divide_h);
    divide_h = ~phase_load & ~divide_h;
  end
  /* verilator lint_on BLKSEQ */

  // TEST BYPASS
  brc_clock_mux u_mux_h (
    .clk_func  (divide_h),
    .clk_test  (clk_s),
    .test_mode (test_mode),
    .clk_out   (clk_h)
  );

  brc_clock_mux u_mux_q (
    .clk_func  (divide_q),
    .clk_test  (clk_s),
    .test_mode (test_mode),
    .clk_out   (clk_q)
  );

endmodule
