// Gain scaling of the loopback window and the window buffers of the fit.
module iqc_engine_window #(
  parameter int TAPS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [31:0]           gain,           // {re, im}, Q2.14
  input  logic                  sample_valid,
  input  logic                  sample_first,
  input  logic                  sample_last,
  input  logic [2:0]            sample_tap,
  input  logic [23:0]           d_sample,
  input  logic [23:0]           u_sample,
  input  logic                  take,           // move the next window into the current one
  output logic                  ready,          // the next window is complete
  output logic [TAPS-1:0][23:0] window,         // v of the current window, {I, Q} per tap
  output logic [23:0]           target          // d of the current window
);

  function automatic logic [11:0] saturate(input logic signed [14:0] value);
    if (value > 15'sd2047) begin
      return 12'h7ff;
    end
    if (value < -15'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  // GAIN
  logic signed [14:0] scaled_re;
  logic signed [14:0] scaled_im;

  iqc_engine_cmul #(
    .SHIFT(14),
    .WIDTH(15)
  ) u_gain (
    .clk       (clk),
    .a_re      (gain[31:16]),
    .a_im      (gain[15:0]),
    .b_re      (u_sample[23:12]),
    .b_im      (u_sample[11:0]),
    .conj      (1'b0),
    .product_re(scaled_re),
    .product_im(scaled_im)
  );

  // TAP ALONG THE GAIN STAGES
  logic       product_valid_q;
  logic       product_last_q;
  logic [2:0] product_tap_q;
  logic       scaled_valid_q;
  logic       scaled_last_q;
  logic [2:0] scaled_tap_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
      scaled_valid_q <= 1'b0;
    end else begin
      product_valid_q <= sample_valid;
      scaled_valid_q <= product_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    product_last_q <= sample_last;
    product_tap_q <= sample_tap;
    scaled_last_q <= product_last_q;
    scaled_tap_q <= product_tap_q;
  end

  // NEXT WINDOW
  logic [TAPS-1:0][23:0] next_window_q;
  logic [23:0]           next_target_q;
  logic                  ready_q;

  always_ff @(posedge clk) begin
    if (scaled_valid_q) begin
      next_window_q[scaled_tap_q] <= {saturate(scaled_re), saturate(scaled_im)};
    end
    if (sample_valid && sample_first) begin
      next_target_q <= d_sample;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (take) begin
      ready_q <= 1'b0;
    end else if (scaled_valid_q && scaled_last_q) begin
      ready_q <= 1'b1;
    end
  end

  assign ready = ready_q;

  // CURRENT WINDOW
  logic [TAPS-1:0][23:0] window_q;
  logic [23:0]           target_q;

  always_ff @(posedge clk) begin
    if (take) begin
      window_q <= next_window_q;
      target_q <= next_target_q;
    end
  end

  assign window = window_q;
  assign target = target_q;

endmodule
