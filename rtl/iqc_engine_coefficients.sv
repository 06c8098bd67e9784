// Coefficients of the lane being fitted, with their gradient step.
module iqc_engine_coefficients #(
  parameter int TAPS = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [3:0]         mu,
  // BANK READ
  input  logic               load,
  input  logic [2:0]         load_tap,
  input  logic [63:0]        load_word,
  // OPERAND
  input  logic [3:0]         term,            // h_0, g_0, h_1, g_1 ..
  output logic [31:0]        coefficient,     // {re, im}
  // UPDATE
  input  logic               gradient_valid,  // final gradients, in coefficient order
  input  logic signed [27:0] gradient_re,
  input  logic signed [27:0] gradient_im,
  output logic               update_done,
  // BANK WRITE
  input  logic [2:0]         write_tap,
  output logic [63:0]        write_word
);

  localparam int COUNT = 2 * TAPS;
  localparam int INDEX_BITS = $clog2(COUNT);
  localparam logic [3:0] LAST_TERM = 4'(COUNT - 1);

  function automatic logic signed [15:0] saturate(input logic signed [26:0] value);
    if (value > 27'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -27'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // COEFFICIENTS
  // Entry 2j holds h_j and entry 2j+1 holds g_j.
  logic signed [15:0] coefficient_re_q [COUNT];
  logic signed [15:0] coefficient_im_q [COUNT];

  logic [INDEX_BITS-1:0] term_index;
  logic [INDEX_BITS-1:0] write_h_index;
  logic [INDEX_BITS-1:0] write_g_index;
  logic [INDEX_BITS-1:0] load_h_index;
  logic [INDEX_BITS-1:0] load_g_index;
  logic [INDEX_BITS-1:0] update_index;

  assign term_index = INDEX_BITS'(term);
  assign write_h_index = INDEX_BITS'({write_tap, 1'b0});
  assign write_g_index = INDEX_BITS'({write_tap, 1'b1});
  assign load_h_index = INDEX_BITS'({load_tap, 1'b0});
  assign load_g_index = INDEX_BITS'({load_tap, 1'b1});

  assign coefficient = {coefficient_re_q[term_index], coefficient_im_q[term_index]};
  assign write_word = {
    coefficient_re_q[write_h_index],
    coefficient_im_q[write_h_index],
    coefficient_re_q[write_g_index],
    coefficient_im_q[write_g_index]
  };

  // STEP
  // step = (gradient + 2^(2+mu)) >>> (3+mu)
  logic signed [28:0] rounded_re;
  logic signed [28:0] rounded_im;
  logic [4:0]         step_shift;
  logic signed [25:0] step_re_q;
  logic signed [25:0] step_im_q;
  logic               step_valid_q;

  assign rounded_re = 29'(gradient_re) + (29'sd4 <<< mu);
  assign rounded_im = 29'(gradient_im) + (29'sd4 <<< mu);
  assign step_shift = 5'd3 + 5'(mu);

  always_ff @(posedge clk) begin
    step_re_q <= 26'(rounded_re >>> step_shift);
    step_im_q <= 26'(rounded_im >>> step_shift);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid_q <= 1'b0;
    end else begin
      step_valid_q <= gradient_valid;
    end
  end

  // NEW COEFFICIENT
  logic [3:0] update_term_q;
  logic       update_done_q;

  assign update_index = INDEX_BITS'(update_term_q);

  always_ff @(posedge clk) begin
    if (load) begin
      coefficient_re_q[load_h_index] <= load_word[63:48];
      coefficient_im_q[load_h_index] <= load_word[47:32];
      coefficient_re_q[load_g_index] <= load_word[31:16];
      coefficient_im_q[load_g_index] <= load_word[15:0];
    end else if (step_valid_q) begin
      coefficient_re_q[update_index] <= saturate(27'(coefficient_re_q[update_index]) + 27'(step_re_q));
      coefficient_im_q[update_index] <= saturate(27'(coefficient_im_q[update_index]) + 27'(step_im_q));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_term_q <= '0;
      update_done_q <= 1'b0;
    end else begin
      update_done_q <= step_valid_q && update_term_q == LAST_TERM;
      if (step_valid_q) begin
        update_term_q <= (update_term_q == LAST_TERM) ? '0 : update_term_q + 4'd1;
      end
    end
  end

  assign update_done = update_done_q;

endmodule
