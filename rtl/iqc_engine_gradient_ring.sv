// Ring of gradient sums, one saturating add from tail to head per term.
module iqc_engine_gradient_ring #(
  parameter int TAPS = 6
) (
  input  logic               clk,
  input  logic               shift,      // add the term to the tail and rotate
  input  logic               clear,      // first sample of a lane: the tail counts as zero
  input  logic signed [20:0] term_re,
  input  logic signed [20:0] term_im,
  output logic signed [27:0] head_re,
  output logic signed [27:0] head_im
);

  localparam int LENGTH = 2 * TAPS;

  function automatic logic signed [27:0] saturate(input logic signed [28:0] value);
    if (value[28] != value[27]) begin
      return {value[28], {27{~value[28]}}};
    end
    return value[27:0];
  endfunction

  // RING
  logic signed [27:0] ring_re_q [LENGTH];
  logic signed [27:0] ring_im_q [LENGTH];
  logic signed [27:0] tail_re;
  logic signed [27:0] tail_im;

  assign tail_re = clear ? '0 : ring_re_q[LENGTH-1];
  assign tail_im = clear ? '0 : ring_im_q[LENGTH-1];

  always_ff @(posedge clk) begin
    if (shift) begin
      ring_re_q[0] <= saturate(29'(tail_re) + 29'(term_re));
      ring_im_q[0] <= saturate(29'(tail_im) + 29'(term_im));
      for (int i = 1; i < LENGTH; i++) begin
        ring_re_q[i] <= ring_re_q[i-1];
        ring_im_q[i] <= ring_im_q[i-1];
      end
    end
  end

  assign head_re = ring_re_q[0];
  assign head_im = ring_im_q[0];

endmodule
