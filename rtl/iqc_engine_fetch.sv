// Capture reads for the lag search and for the loopback windows of the fit.
module iqc_engine_fetch #(
  parameter int TAPS = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              lag_start,      // read the correlation pairs of every lag
  input  logic              window_start,   // read the first window of the fit
  input  logic              window_take,    // the held window has been taken
  input  logic signed [5:0] lag,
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
  // SAMPLES
  output logic              sample_valid,
  output logic              sample_first,   // first pair of a lag, or tap 0 of a window
  output logic              sample_last,    // last pair of a lag, or the last tap of a window
  output logic [2:0]        sample_tap,
  output logic [23:0]       d_sample,
  output logic [23:0]       u_sample
);

  localparam int HIST = TAPS / 2;
  localparam logic [9:0] FIRST_SAMPLE = 10'd16;     // vector 2, lane 0
  localparam logic [9:0] LAST_PAIR = 10'd139;
  localparam logic [6:0] LAST_WINDOW = 7'd123;
  localparam logic [2:0] LAST_LANE = 3'd7;
  localparam logic [2:0] LAST_TAP = 3'(TAPS - 1);
  localparam logic signed [4:0] LOWEST_LAG = -5'sd12;
  localparam logic signed [4:0] HIGHEST_LAG = 5'sd12;

  typedef enum logic [1:0] {
    IDLE,
    LAG_PAIRS,
    WINDOW,
    HOLD
  } state_t;

  // READ POSITION
  // d_index is the DAC-input sample n, u_index the loopback sample read with it.
  state_t            state_q;
  logic              dc_req_q;
  logic              lc_req_q;
  logic [9:0]        d_index_q;
  logic [9:0]        u_index_q;
  logic signed [4:0] lag_count_q;
  logic [2:0]        tap_q;
  logic [6:0]        window_q;
  logic [2:0]        lane_q;

  assign dc_req = dc_req_q;
  assign dc_row = d_index_q[9:3];
  assign lc_req = lc_req_q;
  assign lc_row = u_index_q[9:3];

  // ACCEPT
  // A refused DAC-capture read repeats both reads, and the loop-capture data of the
  // refused cycle is dropped on return.
  logic accept;
  logic request_first;
  logic request_last;

  assign accept = lc_req_q & (~dc_req_q | dc_gnt);
  assign request_first = (state_q == LAG_PAIRS) ? (d_index_q == FIRST_SAMPLE) : (tap_q == '0);
  assign request_last = (state_q == LAG_PAIRS) ? (d_index_q == LAST_PAIR) : (tap_q == LAST_TAP);

  // NEXT POSITION
  logic signed [4:0] next_lag_count;
  logic [9:0]        window_offset;
  logic [2:0]        next_lane;
  logic [9:0]        next_d_index;

  assign next_lag_count = lag_count_q + 5'sd1;
  assign window_offset = 10'(lag) - 10'(HIST);
  assign next_lane = lane_q + 3'd1;
  assign next_d_index = (window_q == LAST_WINDOW) ? FIRST_SAMPLE + 10'(next_lane) : d_index_q + 10'd8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      dc_req_q <= 1'b0;
      lc_req_q <= 1'b0;
      lag_count_q <= '0;
      d_index_q <= '0;
      u_index_q <= '0;
      tap_q <= '0;
      window_q <= '0;
      lane_q <= '0;
    end else if (lag_start) begin
      state_q <= LAG_PAIRS;
      dc_req_q <= 1'b1;
      lc_req_q <= 1'b1;
      lag_count_q <= LOWEST_LAG;
      d_index_q <= FIRST_SAMPLE;
      u_index_q <= FIRST_SAMPLE + 10'(LOWEST_LAG);
    end else if (window_start) begin
      state_q <= WINDOW;
      dc_req_q <= 1'b1;
      lc_req_q <= 1'b1;
      lane_q <= '0;
      window_q <= '0;
      tap_q <= '0;
      d_index_q <= FIRST_SAMPLE;
      u_index_q <= FIRST_SAMPLE + window_offset;
    end else begin
      case (state_q)
        LAG_PAIRS: begin
          if (accept) begin
            if (d_index_q != LAST_PAIR) begin
              d_index_q <= d_index_q + 10'd1;
              u_index_q <= u_index_q + 10'd1;
            end else if (lag_count_q != HIGHEST_LAG) begin
              lag_count_q <= next_lag_count;
              d_index_q <= FIRST_SAMPLE;
              u_index_q <= FIRST_SAMPLE + 10'(next_lag_count);
            end else begin
              state_q <= IDLE;
              dc_req_q <= 1'b0;
              lc_req_q <= 1'b0;
            end
          end
        end
        WINDOW: begin
          if (accept) begin
            dc_req_q <= 1'b0;
            if (tap_q == LAST_TAP) begin
              state_q <= HOLD;
              lc_req_q <= 1'b0;
            end else begin
              tap_q <= tap_q + 3'd1;
              u_index_q <= u_index_q + 10'd1;
            end
          end
        end
        HOLD: begin
          if (window_take) begin
            if (lane_q == LAST_LANE && window_q == LAST_WINDOW) begin
              state_q <= IDLE;
            end else begin
              state_q <= WINDOW;
              dc_req_q <= 1'b1;
              lc_req_q <= 1'b1;
              tap_q <= '0;
              d_index_q <= next_d_index;
              u_index_q <= next_d_index + window_offset;
              if (window_q == LAST_WINDOW) begin
                window_q <= '0;
                lane_q <= next_lane;
              end else begin
                window_q <= window_q + 7'd1;
              end
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // RETURN
  // Read data comes two cycles after the request, so the position travels alongside.
  logic       pending_valid_q;
  logic       pending_first_q;
  logic       pending_last_q;
  logic [2:0] pending_tap_q;
  logic [2:0] pending_d_select_q;
  logic [2:0] pending_u_select_q;
  logic       return_valid_q;
  logic       return_first_q;
  logic       return_last_q;
  logic [2:0] return_tap_q;
  logic [2:0] return_d_select_q;
  logic [2:0] return_u_select_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid_q <= 1'b0;
      return_valid_q <= 1'b0;
    end else begin
      pending_valid_q <= accept;
      return_valid_q <= pending_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    pending_first_q <= request_first;
    pending_last_q <= request_last;
    pending_tap_q <= tap_q;
    pending_d_select_q <= d_index_q[2:0];
    pending_u_select_q <= u_index_q[2:0];
    return_first_q <= pending_first_q;
    return_last_q <= pending_last_q;
    return_tap_q <= pending_tap_q;
    return_d_select_q <= pending_d_select_q;
    return_u_select_q <= pending_u_select_q;
  end

  // SAMPLE SELECT
  logic sample_valid_q;
  logic sample_first_q;
  logic sample_last_q;
  logic [2:0] sample_tap_q;
  logic [23:0] d_sample_q;
  logic [23:0] u_sample_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
    end else begin
      sample_valid_q <= return_valid_q & lc_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    sample_first_q <= return_first_q;
    sample_last_q <= return_last_q;
    sample_tap_q <= return_tap_q;
    if (dc_rvalid) begin
      d_sample_q <= dc_rdata[24*return_d_select_q +: 24];
    end
    if (lc_rvalid) begin
      u_sample_q <= lc_rdata[24*return_u_select_q +: 24];
    end
  end

  assign sample_valid = sample_valid_q;
  assign sample_first = sample_first_q;
  assign sample_last = sample_last_q;
  assign sample_tap = sample_tap_q;
  assign d_sample = d_sample_q;
  assign u_sample = u_sample_q;

endmodule
