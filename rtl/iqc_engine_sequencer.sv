// Fit control: phases, sample schedule and tap bank access of the calibration engine.
module iqc_engine_sequencer #(
  parameter int TAPS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  // FIT REQUEST
  input  logic        fit_start,
  input  logic [4:0]  fit_set,
  input  logic        cap_ok,
  output logic        fit_busy,
  output logic        fit_done,
  output logic        fit_err,
  output logic        fit_accept,          // latch the fit settings
  // PHASES
  output logic        lag_start,
  output logic        lag_phase,
  input  logic        lag_done,
  output logic        window_start,
  input  logic        window_ready,
  output logic        window_take,
  // MULTIPLY-ACCUMULATE ISSUE
  output logic        issue_coefficient,   // y term: coefficient x window sample
  output logic        issue_error,         // first gradient term, with the new error
  output logic        issue_gradient,      // further gradient terms
  output logic [3:0]  term,
  output logic        first_sample,
  output logic        last_sample,
  input  logic        sum_ready,           // the accumulator holds y
  input  logic        update_done,
  // TAP BANKS
  output logic        en_req,
  output logic        en_we,
  output logic [10:0] en_word,
  input  logic        en_gnt,
  input  logic        en_rvalid,
  output logic        tap_load,
  output logic [2:0]  load_tap,
  output logic [2:0]  write_tap
);

  localparam logic [3:0] LAST_TERM = 4'(2 * TAPS - 1);
  localparam logic [2:0] LAST_TAP = 3'(TAPS - 1);
  localparam logic [6:0] LAST_SAMPLE = 7'd123;
  localparam logic [2:0] LAST_LANE = 3'd7;
  localparam logic [10:0] SET_WORDS = 11'(8 * TAPS);
  localparam logic [10:0] LANE_WORDS = 11'(TAPS);

  typedef enum logic [3:0] {
    IDLE,
    LAG_SEARCH,
    TAP_READ,
    WINDOW_WAIT,
    SUM,
    ERROR_WAIT,
    GRADIENT,
    UPDATE,
    TAP_WRITE
  } state_t;

  // STATE
  state_t      state_q;
  logic        busy_q;
  logic        done_q;
  logic        error_q;
  logic        lag_start_q;
  logic        window_start_q;
  logic [2:0]  lane_q;
  logic [6:0]  sample_q;
  logic [3:0]  term_q;
  logic [10:0] lane_word_q;        // first tap word of the lane
  logic        en_req_q;
  logic        en_we_q;
  logic [10:0] en_word_q;
  logic [2:0]  request_tap_q;
  logic [2:0]  return_tap_q;

  // SAMPLE BOUNDARY
  // The next sample starts straight after the last gradient term if its window is ready.
  logic sample_end;
  logic lane_end;
  logic accept;

  assign sample_end = state_q == GRADIENT && term_q == LAST_TERM;
  assign lane_end = sample_end && sample_q == LAST_SAMPLE;
  assign window_take = window_ready && ((state_q == WINDOW_WAIT) || (sample_end && !lane_end));
  assign accept = state_q == IDLE && fit_start && cap_ok;

  // SCHEDULE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      busy_q <= 1'b0;
      done_q <= 1'b0;
      error_q <= 1'b0;
      lag_start_q <= 1'b0;
      window_start_q <= 1'b0;
      lane_q <= '0;
      sample_q <= '0;
      term_q <= '0;
      lane_word_q <= '0;
      en_req_q <= 1'b0;
      en_we_q <= 1'b0;
      en_word_q <= '0;
      request_tap_q <= '0;
      return_tap_q <= '0;
    end else begin
      done_q <= 1'b0;
      error_q <= fit_start && (busy_q || !cap_ok);
      lag_start_q <= accept;
      window_start_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (accept) begin
            state_q <= LAG_SEARCH;
            busy_q <= 1'b1;
            lane_word_q <= 11'(fit_set) * SET_WORDS;
          end
        end
        LAG_SEARCH: begin
          if (lag_done) begin
            state_q <= TAP_READ;
            window_start_q <= 1'b1;
            lane_q <= '0;
            en_req_q <= 1'b1;
            en_we_q <= 1'b0;
            en_word_q <= lane_word_q;
            request_tap_q <= '0;
            return_tap_q <= '0;
          end
        end
        TAP_READ: begin
          if (en_req_q && en_gnt) begin
            en_req_q <= request_tap_q != LAST_TAP;
            en_word_q <= en_word_q + 11'd1;
            request_tap_q <= request_tap_q + 3'd1;
          end
          if (en_rvalid) begin
            return_tap_q <= return_tap_q + 3'd1;
            if (return_tap_q == LAST_TAP) begin
              state_q <= WINDOW_WAIT;
              sample_q <= '0;
            end
          end
        end
        WINDOW_WAIT: begin
          if (window_ready) begin
            state_q <= SUM;
            term_q <= '0;
          end
        end
        SUM: begin
          if (term_q == LAST_TERM) begin
            state_q <= ERROR_WAIT;
            term_q <= '0;
          end else begin
            term_q <= term_q + 4'd1;
          end
        end
        ERROR_WAIT: begin
          // The error leaves the accumulator with the first gradient term.
          if (sum_ready) begin
            state_q <= GRADIENT;
            term_q <= 4'd1;
          end
        end
        GRADIENT: begin
          if (lane_end) begin
            state_q <= UPDATE;
          end else if (sample_end) begin
            if (window_ready) begin
              state_q <= SUM;
            end else begin
              state_q <= WINDOW_WAIT;
            end
            sample_q <= sample_q + 7'd1;
            term_q <= '0;
          end else begin
            term_q <= term_q + 4'd1;
          end
        end
        UPDATE: begin
          if (update_done) begin
            state_q <= TAP_WRITE;
            en_req_q <= 1'b1;
            en_we_q <= 1'b1;
            en_word_q <= lane_word_q;
            request_tap_q <= '0;
          end
        end
        TAP_WRITE: begin
          if (en_gnt && request_tap_q != LAST_TAP) begin
            en_word_q <= en_word_q + 11'd1;
            request_tap_q <= request_tap_q + 3'd1;
          end else if (en_gnt && lane_q == LAST_LANE) begin
            state_q <= IDLE;
            busy_q <= 1'b0;
            done_q <= 1'b1;
            en_req_q <= 1'b0;
          end else if (en_gnt) begin
            state_q <= TAP_READ;
            lane_q <= lane_q + 3'd1;
            lane_word_q <= lane_word_q + LANE_WORDS;
            en_we_q <= 1'b0;
            en_word_q <= lane_word_q + LANE_WORDS;
            request_tap_q <= '0;
            return_tap_q <= '0;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // OUTPUTS
  assign fit_busy = busy_q;
  assign fit_done = done_q;
  assign fit_err = error_q;
  assign fit_accept = accept;
  assign lag_start = lag_start_q;
  assign lag_phase = state_q == LAG_SEARCH;
  assign window_start = window_start_q;
  assign issue_coefficient = state_q == SUM;
  assign issue_error = state_q == ERROR_WAIT && sum_ready;
  assign issue_gradient = state_q == GRADIENT;
  assign term = term_q;
  assign first_sample = sample_q == '0;
  assign last_sample = sample_q == LAST_SAMPLE;
  assign en_req = en_req_q;
  assign en_we = en_we_q;
  assign en_word = en_word_q;
  assign tap_load = state_q == TAP_READ && en_rvalid;
  assign load_tap = return_tap_q;
  assign write_tap = request_tap_q;

endmodule
