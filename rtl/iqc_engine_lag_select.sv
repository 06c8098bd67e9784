// Correlation metric and choice of the lag with the largest one.
module iqc_engine_lag_select (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               strobe,     // the sum is the correlation of the next lag
  input  logic signed [27:0] sum_re,
  input  logic signed [27:0] sum_im,
  output logic signed [5:0]  lag,
  output logic               done        // pulse: lag holds the new result
);

  localparam logic signed [5:0] LOWEST_LAG = -6'sd12;
  localparam logic signed [5:0] HIGHEST_LAG = 6'sd12;

  // METRIC
  logic [27:0] magnitude_re;
  logic [27:0] magnitude_im;
  logic [28:0] metric_q;
  logic        metric_valid_q;

  assign magnitude_re = sum_re[27] ? 28'(-sum_re) : 28'(sum_re);
  assign magnitude_im = sum_im[27] ? 28'(-sum_im) : 28'(sum_im);

  always_ff @(posedge clk) begin
    metric_q <= 29'(magnitude_re) + 29'(magnitude_im);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      metric_valid_q <= 1'b0;
    end else begin
      metric_valid_q <= strobe;
    end
  end

  // BEST LAG
  // Lags arrive from lowest to highest, and only a strictly larger metric replaces the
  // best, so a tie keeps the lower lag.
  logic [28:0]       best_metric_q;
  logic signed [5:0] best_lag_q;
  logic signed [5:0] candidate_q;
  logic              better;
  logic signed [5:0] final_lag;
  logic signed [5:0] lag_q;
  logic              done_q;

  assign better = metric_q > best_metric_q;
  assign final_lag = better ? candidate_q : best_lag_q;

  always_ff @(posedge clk) begin
    if (start) begin
      best_metric_q <= '0;
      best_lag_q <= LOWEST_LAG;
      candidate_q <= LOWEST_LAG;
    end else if (metric_valid_q) begin
      candidate_q <= candidate_q + 6'sd1;
      if (better) begin
        best_metric_q <= metric_q;
        best_lag_q <= candidate_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lag_q <= '0;
      done_q <= 1'b0;
    end else begin
      done_q <= metric_valid_q && candidate_q == HIGHEST_LAG;
      if (metric_valid_q && candidate_q == HIGHEST_LAG) begin
        lag_q <= final_lag;
      end
    end
  end

  assign lag = lag_q;
  assign done = done_q;

endmodule
