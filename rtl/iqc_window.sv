// Input, vector, history and window registers that feed the eight lanes.
module iqc_window #(
  parameter int TAPS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [191:0]          smp_data,
  input  logic                  smp_valid,
  input  logic                  smp_frame,
  output logic [8*24*TAPS-1:0]  lane_win,
  output logic                  frame_in
);

  localparam int HIST = TAPS / 2;
  localparam int AHEAD = TAPS - 1 - HIST;
  localparam int SPAN = HIST + 8 + AHEAD;

  // INPUT REGISTER
  logic [191:0] in_q;
  logic         frame_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_q <= '0;
      frame_q <= 1'b0;
    end else begin
      in_q <= smp_valid ? smp_data : '0;
      frame_q <= smp_frame;
    end
  end

  assign frame_in = frame_q;

  // VECTOR AND HISTORY REGISTERS
  logic [191:0]       vec_q;
  logic [24*HIST-1:0] hist_q;   // newest samples of the vector before vec_q

  always_ff @(posedge clk) begin
    vec_q <= in_q;
    hist_q <= vec_q[191 -: 24*HIST];
  end

  // WINDOW REGISTERS
  logic [24*SPAN-1:0] stream;   // oldest sample in the low bits

  assign stream = {in_q[24*AHEAD-1:0], vec_q, hist_q};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      lane_win[k*24*TAPS +: 24*TAPS] <= stream[24*k +: 24*TAPS];
    end
  end

endmodule
