// Complex 16 x 12 multiplier in two stages, with conjugate and rounding.
module iqc_engine_cmul #(
  parameter int SHIFT = 8,    // rounding shift of each real part
  parameter int WIDTH = 21    // result bits of each real part
) (
  input  logic                    clk,
  input  logic signed [15:0]      a_re,
  input  logic signed [15:0]      a_im,
  input  logic signed [11:0]      b_re,
  input  logic signed [11:0]      b_im,
  input  logic                    conj,        // a x conj(b), for the operands of the cycle before
  output logic signed [WIDTH-1:0] product_re,
  output logic signed [WIDTH-1:0] product_im
);

  localparam logic signed [29:0] HALF = 30'(1) <<< (SHIFT - 1);

  // HALVES OF B
  // The 12-bit operand is split into an unsigned lower and a signed upper half of six bits.
  // The first stage forms the eight half products, the second aligns, adds and rounds them.
  logic signed [21:0] b_re_low;
  logic signed [21:0] b_im_low;
  logic signed [21:0] b_re_high;
  logic signed [21:0] b_im_high;

  assign b_re_low = 22'({1'b0, b_re[5:0]});
  assign b_im_low = 22'({1'b0, b_im[5:0]});
  assign b_re_high = 22'(signed'(b_re[11:6]));
  assign b_im_high = 22'(signed'(b_im[11:6]));

  // STAGE 1
  logic signed [21:0] a_re_wide;
  logic signed [21:0] a_im_wide;
  logic signed [21:0] rr_low_q;     // a_re x b_re
  logic signed [21:0] ii_low_q;     // a_im x b_im
  logic signed [21:0] ri_low_q;     // a_re x b_im
  logic signed [21:0] ir_low_q;     // a_im x b_re
  logic signed [21:0] rr_high_q;
  logic signed [21:0] ii_high_q;
  logic signed [21:0] ri_high_q;
  logic signed [21:0] ir_high_q;

  assign a_re_wide = 22'(a_re);
  assign a_im_wide = 22'(a_im);

  always_ff @(posedge clk) begin
    rr_low_q <= a_re_wide * b_re_low;
    ii_low_q <= a_im_wide * b_im_low;
    ri_low_q <= a_re_wide * b_im_low;
    ir_low_q <= a_im_wide * b_re_low;
    rr_high_q <= a_re_wide * b_re_high;
    ii_high_q <= a_im_wide * b_im_high;
    ri_high_q <= a_re_wide * b_im_high;
    ir_high_q <= a_im_wide * b_re_high;
  end

  // STAGE 2
  logic signed [29:0] rr;
  logic signed [29:0] ii;
  logic signed [29:0] ri;
  logic signed [29:0] ir;
  logic signed [29:0] whole_re;
  logic signed [29:0] whole_im;

  assign rr = (30'(rr_high_q) <<< 6) + 30'(rr_low_q);
  assign ii = (30'(ii_high_q) <<< 6) + 30'(ii_low_q);
  assign ri = (30'(ri_high_q) <<< 6) + 30'(ri_low_q);
  assign ir = (30'(ir_high_q) <<< 6) + 30'(ir_low_q);
  assign whole_re = conj ? rr + ii + HALF : rr - ii + HALF;
  assign whole_im = conj ? ir - ri + HALF : ir + ri + HALF;

  always_ff @(posedge clk) begin
    product_re <= WIDTH'(whole_re >>> SHIFT);
    product_im <= WIDTH'(whole_im >>> SHIFT);
  end

endmodule
