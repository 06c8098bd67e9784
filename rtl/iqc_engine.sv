// Calibration engine: lag search, loopback gain scaling and LMS fit of the tap words.
module iqc_engine #(
  parameter int TAPS = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              fit_start,
  input  logic [4:0]        fit_set,
  input  logic [3:0]        mu_shift,
  input  logic [31:0]       lb_gain,
  input  logic              cap_ok,
  // DAC CAPTURE
  output logic              dc_req,
  output logic [6:0]        dc_row,
  input  logic              dc_gnt,
  input  logic [191:0]      dc_rdata,
  input  logic              dc_rvalid,
  // LOOP CAPTURE
  output logic              lc_req,
  output logic [6:0]        lc_row,
  input  logic [191:0]      lc_rdata,
  input  logic              lc_rvalid,
  // TAP BANKS
  output logic              en_req,
  output logic              en_we,
  output logic [10:0]       en_word,
  output logic [63:0]       en_wdata,
  input  logic              en_gnt,
  input  logic [63:0]       en_rdata,
  input  logic              en_rvalid,
  // STATUS
  output logic              fit_busy,
  output logic              fit_done,
  output logic              fit_err,
  output logic signed [5:0] lag
);

  localparam logic [3:0] LAST_TERM = 4'(2 * TAPS - 1);

  // CONTROL
  logic       fit_accept;
  logic       lag_start;
  logic       lag_phase;
  logic       lag_done;
  logic       window_start;
  logic       window_ready;
  logic       window_take;
  logic       issue_coefficient;
  logic       issue_error;
  logic       issue_gradient;
  logic [3:0] term;
  logic       first_sample;
  logic       last_sample;
  logic       sum_ready_q;
  logic       update_done;
  logic       tap_load;
  logic [2:0] load_tap;
  logic [2:0] write_tap;

  iqc_engine_sequencer #(
    .TAPS(TAPS)
  ) u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .fit_start        (fit_start),
    .fit_set          (fit_set),
    .cap_ok           (cap_ok),
    .fit_busy         (fit_busy),
    .fit_done         (fit_done),
    .fit_err          (fit_err),
    .fit_accept       (fit_accept),
    .lag_start        (lag_start),
    .lag_phase        (lag_phase),
    .lag_done         (lag_done),
    .window_start     (window_start),
    .window_ready     (window_ready),
    .window_take      (window_take),
    .issue_coefficient(issue_coefficient),
    .issue_error      (issue_error),
    .issue_gradient   (issue_gradient),
    .term             (term),
    .first_sample     (first_sample),
    .last_sample      (last_sample),
    .sum_ready        (sum_ready_q),
    .update_done      (update_done),
    .en_req           (en_req),
    .en_we            (en_we),
    .en_word          (en_word),
    .en_gnt           (en_gnt),
    .en_rvalid        (en_rvalid),
    .tap_load         (tap_load),
    .load_tap         (load_tap),
    .write_tap        (write_tap)
  );

  // SETTINGS
  // Step and gain are held for the whole fit.
  logic [3:0]  mu_q;
  logic [31:0] gain_q;

  always_ff @(posedge clk) begin
    if (fit_accept) begin
      mu_q <= mu_shift;
      gain_q <= lb_gain;
    end
  end

  // CAPTURE READS
  logic        sample_valid;
  logic        sample_first;
  logic        sample_last;
  logic [2:0]  sample_tap;
  logic [23:0] d_sample;
  logic [23:0] u_sample;

  iqc_engine_fetch #(
    .TAPS(TAPS)
  ) u_fetch (
    .clk         (clk),
    .rst_n       (rst_n),
    .lag_start   (lag_start),
    .window_start(window_start),
    .window_take (window_take),
    .lag         (lag),
    .dc_req      (dc_req),
    .dc_row      (dc_row),
    .dc_gnt      (dc_gnt),
    .dc_rdata    (dc_rdata),
    .dc_rvalid   (dc_rvalid),
    .lc_req      (lc_req),
    .lc_row      (lc_row),
    .lc_rdata    (lc_rdata),
    .lc_rvalid   (lc_rvalid),
    .sample_valid(sample_valid),
    .sample_first(sample_first),
    .sample_last (sample_last),
    .sample_tap  (sample_tap),
    .d_sample    (d_sample),
    .u_sample    (u_sample)
  );

  // LOOPBACK WINDOWS
  logic [TAPS-1:0][23:0] window;
  logic [23:0]           target;

  iqc_engine_window #(
    .TAPS(TAPS)
  ) u_window (
    .clk         (clk),
    .rst_n       (rst_n),
    .gain        (gain_q),
    .sample_valid(sample_valid && !lag_phase),
    .sample_first(sample_first),
    .sample_last (sample_last),
    .sample_tap  (sample_tap),
    .d_sample    (d_sample),
    .u_sample    (u_sample),
    .take        (window_take),
    .ready       (window_ready),
    .window      (window),
    .target      (target)
  );

  // COEFFICIENTS
  logic [31:0]        coefficient;
  logic               gradient_ready_q;
  logic signed [27:0] head_re;
  logic signed [27:0] head_im;

  iqc_engine_coefficients #(
    .TAPS(TAPS)
  ) u_coefficients (
    .clk           (clk),
    .rst_n         (rst_n),
    .mu            (mu_q),
    .load          (tap_load),
    .load_tap      (load_tap),
    .load_word     (en_rdata),
    .term          (term),
    .coefficient   (coefficient),
    .gradient_valid(gradient_ready_q),
    .gradient_re   (head_re),
    .gradient_im   (head_im),
    .update_done   (update_done),
    .write_tap     (write_tap),
    .write_word    (en_wdata)
  );

  // ERROR
  // e = sat16(((d << 6) - y + 4) >>> 3), taken in the cycle the accumulator holds y.
  function automatic logic [15:0] error_part(
    input logic signed [11:0] target_part,
    input logic signed [27:0] sum_part
  );
    logic signed [28:0] difference;
    logic signed [25:0] scaled;
    difference = (29'(target_part) <<< 6) - 29'(sum_part) + 29'sd4;
    scaled = 26'(difference >>> 3);
    if (scaled > 26'sd32767) begin
      return 16'h7fff;
    end
    if (scaled < -26'sd32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

  logic signed [27:0] sum_re;
  logic signed [27:0] sum_im;
  logic [31:0]        error;

  assign error = {error_part(target[23:12], sum_re), error_part(target[11:0], sum_im)};

  // OPERANDS
  // The lag search multiplies (d << 4) by conj(u). The fit issues h_j x v_j and
  // g_j x conj(v_j) for y, then e x conj(v_j) and e x v_j for the gradients of h_j and g_j.
  // A gap in the correlation pairs issues a zero, so the sum is not disturbed.
  logic [31:0] operand_a_q;        // {re, im}, 16 bits each
  logic [23:0] operand_b_q;        // {re, im}, 12 bits each
  logic        operand_conj_q;
  logic [23:0] window_sample;

  assign window_sample = window[term[3:1]];

  always_ff @(posedge clk) begin
    if (lag_phase) begin
      operand_a_q <= sample_valid ? {d_sample[23:12], 4'b0, d_sample[11:0], 4'b0} : '0;
      operand_b_q <= u_sample;
      operand_conj_q <= 1'b1;
    end else if (issue_coefficient) begin
      operand_a_q <= coefficient;
      operand_b_q <= window_sample;
      operand_conj_q <= term[0];
    end else if (issue_error) begin
      operand_a_q <= error;
      operand_b_q <= window_sample;
      operand_conj_q <= 1'b1;
    end else if (issue_gradient) begin
      operand_b_q <= window_sample;
      operand_conj_q <= ~term[0];
    end
  end

  // TERM MARKS
  // Each issued operand carries where its term goes: the first term of a sum clears the
  // accumulator, the last marks the sum as complete, and gradient terms go to the ring.
  logic issue_clear;
  logic issue_last;
  logic issue_ring;
  logic operand_clear_q;
  logic operand_last_q;
  logic operand_ring_q;
  logic operand_ring_clear_q;
  logic operand_final_q;
  logic product_conj_q;
  logic product_clear_q;
  logic product_last_q;
  logic product_ring_q;
  logic product_ring_clear_q;
  logic product_final_q;
  logic term_clear_q;
  logic term_last_q;
  logic term_ring_q;
  logic term_ring_clear_q;
  logic term_final_q;

  assign issue_clear = lag_phase ? sample_valid && sample_first : issue_coefficient && term == '0;
  assign issue_last = lag_phase ? sample_valid && sample_last : issue_coefficient && term == LAST_TERM;
  assign issue_ring = issue_error || issue_gradient;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_clear_q <= 1'b0;
      operand_last_q <= 1'b0;
      operand_ring_q <= 1'b0;
      product_clear_q <= 1'b0;
      product_last_q <= 1'b0;
      product_ring_q <= 1'b0;
      term_clear_q <= 1'b0;
      term_last_q <= 1'b0;
      term_ring_q <= 1'b0;
      sum_ready_q <= 1'b0;
      gradient_ready_q <= 1'b0;
    end else begin
      operand_clear_q <= issue_clear;
      operand_last_q <= issue_last;
      operand_ring_q <= issue_ring;
      product_clear_q <= operand_clear_q;
      product_last_q <= operand_last_q;
      product_ring_q <= operand_ring_q;
      term_clear_q <= product_clear_q;
      term_last_q <= product_last_q;
      term_ring_q <= product_ring_q;
      sum_ready_q <= term_last_q;
      gradient_ready_q <= term_ring_q && term_final_q;
    end
  end

  always_ff @(posedge clk) begin
    product_conj_q <= operand_conj_q;
    operand_ring_clear_q <= first_sample;
    operand_final_q <= last_sample;
    product_ring_clear_q <= operand_ring_clear_q;
    product_final_q <= operand_final_q;
    term_ring_clear_q <= product_ring_clear_q;
    term_final_q <= product_final_q;
  end

  // MULTIPLY-ACCUMULATE
  logic signed [20:0] term_re;
  logic signed [20:0] term_im;

  iqc_engine_cmul #(
    .SHIFT(8),
    .WIDTH(21)
  ) u_multiply (
    .clk       (clk),
    .a_re      (operand_a_q[31:16]),
    .a_im      (operand_a_q[15:0]),
    .b_re      (operand_b_q[23:12]),
    .b_im      (operand_b_q[11:0]),
    .conj      (product_conj_q),
    .product_re(term_re),
    .product_im(term_im)
  );

  iqc_engine_accumulator u_accumulator (
    .clk    (clk),
    .clear  (term_clear_q),
    .term_re(term_re),
    .term_im(term_im),
    .sum_re (sum_re),
    .sum_im (sum_im)
  );

  iqc_engine_gradient_ring #(
    .TAPS(TAPS)
  ) u_gradient_ring (
    .clk    (clk),
    .shift  (term_ring_q),
    .clear  (term_ring_clear_q),
    .term_re(term_re),
    .term_im(term_im),
    .head_re(head_re),
    .head_im(head_im)
  );

  // LAG
  iqc_engine_lag_select u_lag_select (
    .clk   (clk),
    .rst_n (rst_n),
    .start (lag_start),
    .strobe(sum_ready_q && lag_phase),
    .sum_re(sum_re),
    .sum_im(sum_im),
    .lag   (lag),
    .done  (lag_done)
  );

endmodule
