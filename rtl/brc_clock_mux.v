// Clock select of the clock generator, built from kit cells.
module brc_clock_mux (
  input  wire clk_func,
  input  wire clk_test,
  input  wire test_mode,
  output wire clk_out
);

  wire func_mode;

  // Kit cells so that the generated clock can be defined on u_mux/Y
  INVx2_ASAP7_75t_L u_select (
    .A (test_mode),
    .Y (func_mode)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk_func),
    .A2 (func_mode),
    .B1 (clk_test),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
