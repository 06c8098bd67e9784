// Radix-4 Booth product of a lane coefficient and a sample, left as a carry-save pair.
module iqc_lane_product (
  input  logic [9:0]  coefficient,
  input  logic [11:0] sample,
  output logic [20:0] sum,
  output logic [20:4] carry
);

  localparam int DIGITS = 5;
  localparam int PARTIAL_WIDTH = 13;
  localparam int PRODUCT_WIDTH = 22;
  localparam int ROWS = DIGITS + 1;

  // Each partial product is kept non-negative by flipping its sign bit, which adds
  // 2^12 at its weight. The pair therefore sums to the product plus 0x155000, and the
  // lane takes that bias off in its final add.

  logic [10:0]                   coefficient_padded;
  logic [12:0]                   sample_single;
  logic [12:0]                   sample_double;
  logic [DIGITS-1:0]             negative;
  logic [PARTIAL_WIDTH-1:0]      partial [DIGITS];
  logic [ROWS*PRODUCT_WIDTH-1:0] rows;
  logic                          low_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PRODUCT_WIDTH-1:0]      pair_sum;
  logic [PRODUCT_WIDTH-1:0]      pair_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  assign coefficient_padded = {coefficient, 1'b0};
  assign sample_single = {sample[11], sample};
  assign sample_double = {sample, 1'b0};

  // BOOTH DIGITS
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]  triple;
    logic        select_single;
    logic        select_double;
    logic [12:0] magnitude;

    assign triple = coefficient_padded[2*digit +: 3];
    assign select_single = triple[1] ^ triple[0];
    assign select_double = (triple[2] & !triple[1] & !triple[0]) | (!triple[2] & triple[1] & triple[0]);
    assign negative[digit] = triple[2];
    assign magnitude = ({13{select_single}} & sample_single) | ({13{select_double}} & sample_double);
    assign partial[digit] = magnitude ^ {13{negative[digit]}};
  end

  // PARTIAL PRODUCT ROWS
  // The increment that completes a negation sits in the free low bits of the next row.
  // Digit 0 takes its increment at once, a half adder on bit 0 whose carry fills the
  // free bit 1 of row 1. Column 0 then holds one bit, and the carry word stays zero
  // below bit 4.
  assign low_carry = partial[0][0] & negative[0];
  assign rows[0 +: PRODUCT_WIDTH] = PRODUCT_WIDTH'({!partial[0][12], partial[0][11:1], partial[0][0] ^ negative[0]});
  assign rows[PRODUCT_WIDTH +: PRODUCT_WIDTH] = PRODUCT_WIDTH'({!partial[1][12], partial[1][11:0], low_carry, 1'b0});

  for (genvar digit = 2; digit < DIGITS; digit++) begin : g_row
    logic [PARTIAL_WIDTH+1:0] row_bits;

    assign row_bits = {!partial[digit][12], partial[digit][11:0], 1'b0, negative[digit-1]};
    assign rows[digit*PRODUCT_WIDTH +: PRODUCT_WIDTH] = PRODUCT_WIDTH'(row_bits) << (2 * digit - 2);
  end

  assign rows[DIGITS*PRODUCT_WIDTH +: PRODUCT_WIDTH] = PRODUCT_WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2);

  // CARRY-SAVE REDUCTION
  iqc_lane_compressor #(
    .ROWS  (ROWS),
    .WIDTH (PRODUCT_WIDTH)
  ) u_compressor (
    .rows  (rows),
    .sum   (pair_sum),
    .carry (pair_carry)
  );

  // Columns 19 and 20 hold one bit each, so bit 21 of both words is always zero. It is
  // left out with the zero low bits of the carry.
  assign sum = pair_sum[20:0];
  assign carry = pair_carry[20:4];

endmodule
