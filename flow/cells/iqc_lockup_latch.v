// Lockup latch wrapper bound to the kit's low-transparent latch for synthesis.
module iqc_lockup_latch (
  input  clk,
  input  d,
  output q
);

  DLLx1_ASAP7_75t_R u_latch (
    .CLK (clk),
    .D   (d),
    .Q   (q)
  );

endmodule
