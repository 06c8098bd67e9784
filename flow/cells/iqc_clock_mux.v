// Clock mux wrapper bound to kit cells for synthesis, with the select decoded once.
module iqc_clock_mux (
  input  clk_func,
  input  clk_test,
  input  test_mode,
  output clk
);

  wire functional;

  INVx1_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (functional)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_test),
    .A2 (test_mode),
    .B1 (clk_func),
    .B2 (functional),
    .Y  (clk)
  );

endmodule
