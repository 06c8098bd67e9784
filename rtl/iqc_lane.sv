// One lane of the precompensator, a widely-linear filter over a window of TAPS samples.
module iqc_lane #(
  parameter int TAPS = 6
) (
  input  logic               clk_dsp,
  input  logic               rst_dsp_n,
  input  logic [24*TAPS-1:0] win_data,
  output logic [23:0]        out_data,
  input  logic [39:0]        tap_data,
  input  logic [2:0]         tap_index,
  input  logic               tap_we,
  input  logic               tap_swap,
  input  logic               scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]         scan_in,    // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]         scan_out
);

  // Every product pair carries the bias of its Booth rows, sum of 2^(12+2i) for i = 0
  // to 4, so that all rows stay non-negative. The biases come off in the final add.
  localparam int PRODUCTS = 2 * TAPS;                   // products per channel
  localparam longint PRODUCT_BIAS = 64'h155000;
  localparam longint PRODUCT_LARGEST = 64'h100000;      // -512 x -2048
  localparam longint DC_LARGEST = 64'h80000;            // -2048 << 8
  localparam int TREE_ROWS = 2 * PRODUCTS;
  localparam int TREE_WIDTH = $clog2(PRODUCTS * (PRODUCT_LARGEST + PRODUCT_BIAS) + 1);
  localparam int TOTAL_WIDTH = $clog2(PRODUCTS * PRODUCT_LARGEST + DC_LARGEST) + 1;
  localparam logic [TOTAL_WIDTH-1:0] TOTAL_BIAS = TOTAL_WIDTH'(PRODUCTS * PRODUCT_BIAS);
  localparam int KEPT_WIDTH = TOTAL_WIDTH - 7;
  localparam int SCALED_WIDTH = TOTAL_WIDTH - 8;

  // The tree of TAPS 4 has one level less, and its sum word never reaches the top bit.
  localparam int TREE_SUM_TOP = TAPS == 4 ? TREE_WIDTH - 2 : TREE_WIDTH - 1;

  // INPUT REGISTERS
  // The reset is registered like every other input, so the lane resets one cycle after
  // its port.
  logic               rst_dsp_n_q;
  logic [24*TAPS-1:0] win_q;
  logic [39:0]        tap_data_q;
  logic [2:0]         tap_index_q;
  logic               tap_we_q;
  logic               tap_swap_q;

  always_ff @(posedge clk_dsp) begin
    rst_dsp_n_q <= rst_dsp_n;
    win_q <= win_data;
    tap_data_q <= tap_data;
    tap_index_q <= tap_index;
  end

  always_ff @(posedge clk_dsp) begin
    if (!rst_dsp_n_q) begin
      tap_we_q <= 1'b0;
      tap_swap_q <= 1'b0;
    end else begin
      tap_we_q <= tap_we;
      tap_swap_q <= tap_swap;
    end
  end

  // TAP SETS
  logic [40*TAPS-1:0] coefficients;
  logic [23:0]        dc;

  iqc_lane_tap_sets #(
    .TAPS (TAPS)
  ) u_tap_sets (
    .clk          (clk_dsp),
    .rst_n        (rst_dsp_n_q),
    .scan_en      (scan_en),
    .tap_data     (tap_data_q),
    .tap_index    (tap_index_q),
    .tap_we       (tap_we_q),
    .tap_swap     (tap_swap_q),
    .coefficients (coefficients),
    .dc           (dc)
  );

  // PRODUCTS
  // Channel 0 is I (a, b) and channel 1 is Q (c, d). Product 2j multiplies the I sample
  // of window sample j, product 2j+1 its Q sample.
  logic [20:0] product_sum [2][PRODUCTS];
  logic [20:4] product_carry [2][PRODUCTS];
  logic [20:0] product_sum_q [2][PRODUCTS];
  logic [20:4] product_carry_q [2][PRODUCTS];

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel_products
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      for (genvar part = 0; part < 2; part++) begin : g_part
        localparam int FIELD = 2 * channel + part;

        iqc_lane_product u_product (
          .coefficient (coefficients[40*tap+30-10*FIELD +: 10]),
          .sample      (win_q[24*tap+12-12*part +: 12]),
          .sum         (product_sum[channel][2*tap+part]),
          .carry       (product_carry[channel][2*tap+part])
        );
      end
    end
  end

  always_ff @(posedge clk_dsp) begin
    for (int channel = 0; channel < 2; channel++) begin
      for (int product = 0; product < PRODUCTS; product++) begin
        product_sum_q[channel][product] <= product_sum[channel][product];
        product_carry_q[channel][product] <= product_carry[channel][product];
      end
    end
  end

  // COMPRESSOR TREE
  // The sum words go in first and the carry words after them. That order leaves the
  // tree's carry word zero below bit 4, so bits 3 to 0 of its sum word cannot reach the
  // rounded result and are not registered.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TREE_WIDTH-1:0]   tree_sum [2];
  logic [TREE_WIDTH-1:0]   tree_carry [2];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TREE_SUM_TOP:4]   tree_sum_q [2];
  logic [TREE_WIDTH-1:4]   tree_carry_q [2];

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel_tree
    logic [TREE_ROWS*TREE_WIDTH-1:0] tree_rows;

    for (genvar product = 0; product < PRODUCTS; product++) begin : g_rows
      assign tree_rows[product*TREE_WIDTH +: TREE_WIDTH] = TREE_WIDTH'(product_sum_q[channel][product]);
      assign tree_rows[(PRODUCTS+product)*TREE_WIDTH +: TREE_WIDTH] = TREE_WIDTH'({product_carry_q[channel][product], 4'b0});
    end

    iqc_lane_compressor #(
      .ROWS  (TREE_ROWS),
      .WIDTH (TREE_WIDTH)
    ) u_tree (
      .rows  (tree_rows),
      .sum   (tree_sum[channel]),
      .carry (tree_carry[channel])
    );
  end

  always_ff @(posedge clk_dsp) begin
    for (int channel = 0; channel < 2; channel++) begin
      tree_sum_q[channel] <= tree_sum[channel][TREE_SUM_TOP:4];
      tree_carry_q[channel] <= tree_carry[channel][TREE_WIDTH-1:4];
    end
  end

  // CARRY-PROPAGATE ADD AND DC OFFSET
  // The total is exact modulo 2^TOTAL_WIDTH and fits it as a signed value. Its bits
  // below 2^7 cannot reach the rounded result, so only bits 7 and up are kept.
  logic [TOTAL_WIDTH-1:0] dc_offset [2];
  logic [KEPT_WIDTH-1:0]  total_q [2];

  assign dc_offset[0] = {{(TOTAL_WIDTH-20){dc[23]}}, dc[23:12], 8'b0};
  assign dc_offset[1] = {{(TOTAL_WIDTH-20){dc[11]}}, dc[11:0], 8'b0};

  always_ff @(posedge clk_dsp) begin
    for (int channel = 0; channel < 2; channel++) begin
      total_q[channel] <= KEPT_WIDTH'((TOTAL_WIDTH'({tree_sum_q[channel], 4'b0}) + TOTAL_WIDTH'({tree_carry_q[channel], 4'b0}) + dc_offset[channel] - TOTAL_BIAS) >> 7);
    end
  end

  // ROUND AND SATURATE
  logic [11:0] clipped [2];

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel_output
    logic [SCALED_WIDTH-1:0] scaled;
    logic                    overflow;

    assign scaled = SCALED_WIDTH'((total_q[channel] + KEPT_WIDTH'(1)) >> 1);   // +128, then >>> 8
    assign overflow = scaled[SCALED_WIDTH-1:11] != {(SCALED_WIDTH-11){scaled[SCALED_WIDTH-1]}};
    assign clipped[channel] = overflow ? {scaled[SCALED_WIDTH-1], {11{!scaled[SCALED_WIDTH-1]}}} : scaled[11:0];
  end

  always_ff @(posedge clk_dsp) begin
    out_data <= {clipped[0], clipped[1]};
  end

  // SCAN
  assign scan_out = '0;

endmodule
