// Latch-based clock gate that passes the clock while enabled or while scan shifts.
module iqc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  logic enable_latched;

  // ENABLE LATCH
  always_latch begin
    if (!clk) begin
      enable_latched = enable || scan_en;
    end
  end

  // GATED CLOCK
  assign gclk = clk && enable_latched;

endmodule
