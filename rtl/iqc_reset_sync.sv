// Reset synchronizer with asynchronous assertion and two extra plain stages.
module iqc_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  // ASYNCHRONOUS ASSERTION
  logic [1:0] sync_q;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      sync_q <= 2'b00;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  // RELEASE STAGES
  logic [1:0] hold_q;

  always_ff @(posedge clk) begin
    hold_q <= {hold_q[0], sync_q[1]};
  end

  // Scan shift must not be disturbed by the functional resets.
  assign rst_n = hold_q[1] | test_mode;

endmodule
