module wps_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  // static select: test_mode changes only while both clocks are stopped
  assign clk_out = test_mode ? clk_test : clk_func;

endmodule
