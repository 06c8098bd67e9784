`timescale 1ns/1ps

module iqc_tb_loopback (
  input  logic         clk_obs,
  output logic [191:0] lb_data,
  output logic         lb_valid
);

  // SOURCE MODES
  localparam int COUNT = 0;
  localparam int CONSTANT = 1;

  // CONTROL, SET BY THE BENCH
  int mode = COUNT;
  logic [191:0] constant_vector = '0;
  longint gap_at = -1;                     // count of the one cycle with lb_valid low

  // Count of the clk_obs cycle now driven. In COUNT mode every 64-bit bank word carries
  // {~count, count}, so one half-word of a capture row tells which cycle it came from.
  longint count = 0;
  longint gaps_sent = 0;

  initial begin
    lb_data = '0;
    lb_valid = 1'b0;
  end

  function automatic logic [191:0] count_vector(longint value);
    logic [31:0] low;
    low = 32'(value);
    return {3{~low, low}};
  endfunction

  always @(negedge clk_obs) begin
    count = count + 1;
    if (mode == CONSTANT) lb_data = constant_vector;
    else lb_data = count_vector(count);
    lb_valid = (count != gap_at);
    if (count == gap_at) gaps_sent = gaps_sent + 1;
  end

endmodule
