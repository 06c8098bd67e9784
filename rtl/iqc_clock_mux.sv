// Static clock select between the functional clock and the scan clock.
module iqc_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk
);

  // SELECT
  assign clk = test_mode ? clk_test : clk_func;

endmodule
