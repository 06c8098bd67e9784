// Writes the loopback vectors into the capture banks on clk_obs and publishes the row pointer.
module iqc_capture_obs (
  input  logic         clk_obs,
  input  logic         rst_obs_n,
  input  logic         enable,
  input  logic [7:0]   delay,
  input  logic [191:0] lb_data,
  input  logic         lb_valid,

  output logic [7:0]   pointer,
  output logic         mark,
  output logic         write_enable,
  output logic [6:0]   write_row,
  output logic [191:0] write_data
);

  // SYNCHRONIZERS
  // The enable has one stage more than the delay, which is held before the enable rises.
  logic       enable_s;
  logic [7:0] delay_s;

  iqc_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_enable_sync (
    .clk   (clk_obs),
    .rst_n (1'b1),
    .d     (enable),
    .q     (enable_s)
  );

  iqc_sync #(
    .WIDTH  (8),
    .STAGES (2)
  ) u_delay_sync (
    .clk   (clk_obs),
    .rst_n (1'b1),
    .d     (delay),
    .q     (delay_s)
  );

  // SEQUENCER
  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    WRITE
  } state_t;

  state_t     state_q;
  logic       enable_seen_q;
  logic [8:0] hold_count_q;
  logic [7:0] rows_q;
  logic       start;

  // The edge detector starts high, so an enable already high when rst_obs_n
  // is released does not restart the capture and clear the pointer.
  assign start = rst_obs_n & enable_s & !enable_seen_q;
  assign write_enable = rst_obs_n & enable_s & (state_q == WRITE);

  always_ff @(posedge clk_obs) begin
    if (!rst_obs_n) begin
      state_q <= IDLE;
      enable_seen_q <= 1'b1;
    end else begin
      enable_seen_q <= enable_s;
      if (start) begin
        state_q <= HOLD;
      end else if (!enable_s) begin
        state_q <= IDLE;
      end else if (state_q == HOLD && hold_count_q == 9'd0) begin
        state_q <= WRITE;
      end else if (write_enable && rows_q == 8'd127) begin
        state_q <= IDLE;
      end
    end
  end

  always_ff @(posedge clk_obs) begin
    if (start) begin
      hold_count_q <= {1'b0, delay_s} + 9'd3;
    end else if (state_q == HOLD) begin
      hold_count_q <= hold_count_q - 9'd1;
    end
  end

  // INPUT REGISTER
  logic [191:0] lb_data_q;
  logic         lb_valid_q;

  always_ff @(posedge clk_obs) begin
    if (state_q != IDLE) begin
      lb_data_q <= lb_data;
      lb_valid_q <= lb_valid;
    end
  end

  // ROW POINTER AND INVALID MARK
  // Neither has a reset: only a start clears them.
  logic mark_q;

  always_ff @(posedge clk_obs) begin
    if (start) begin
      rows_q <= 8'd0;
      mark_q <= 1'b0;
    end else if (write_enable) begin
      rows_q <= rows_q + 8'd1;
      if (!lb_valid_q) begin
        mark_q <= 1'b1;
      end
    end
  end

  // The Gray pointer is published two cycles after the row count, so the
  // mark of a row crosses ahead of the pointer that covers the row.
  logic [7:0] gray_q;
  logic [7:0] pointer_q;

  always_ff @(posedge clk_obs) begin
    gray_q <= rows_q ^ (rows_q >> 1);
    pointer_q <= gray_q;
  end

  // OUTPUTS
  assign pointer = pointer_q;
  assign mark = mark_q;
  assign write_row = rows_q[6:0];
  assign write_data = lb_data_q;

endmodule
