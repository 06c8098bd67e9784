// Saturating 28-bit complex accumulator with clear.
module iqc_engine_accumulator (
  input  logic               clk,
  input  logic               clear,      // start a new sum with this term
  input  logic signed [20:0] term_re,
  input  logic signed [20:0] term_im,
  output logic signed [27:0] sum_re,
  output logic signed [27:0] sum_im
);

  function automatic logic signed [27:0] saturate(input logic signed [28:0] value);
    if (value[28] != value[27]) begin
      return {value[28], {27{~value[28]}}};
    end
    return value[27:0];
  endfunction

  // LOOP
  // The loop closes in one cycle, so it holds only the clear, the add and the saturation.
  logic signed [27:0] start_re;
  logic signed [27:0] start_im;

  assign start_re = clear ? '0 : sum_re;
  assign start_im = clear ? '0 : sum_im;

  always_ff @(posedge clk) begin
    sum_re <= saturate(29'(start_re) + 29'(term_re));
    sum_im <= saturate(29'(start_im) + 29'(term_im));
  end

endmodule
