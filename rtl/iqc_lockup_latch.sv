// Lockup latch between scan segments, transparent while clk is low.
module iqc_lockup_latch (
  input  logic clk,
  input  logic d,
  output logic q
);

  // LATCH
  always_latch begin
    if (!clk) begin
      q = d;
    end
  end

endmodule
