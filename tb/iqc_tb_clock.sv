`timescale 1ns/1ps

module iqc_tb_clock (
  output logic clk
);

  // SETTINGS, WRITTEN BY THE BENCH BEFORE RUNNING IS SET
  int period_ps = 1000;
  int phase_ps = 0;
  int jitter_ps = 0;                       // each half period moves by up to this much
  int stretch_ps = 0;                      // added once to the next low phase
  bit running = 1'b0;
  bit hold = 1'b0;                         // stops the clock low after the current period

  longint rises = 0;
  realtime last_rise = 0.0;

  initial begin
    clk = 1'b0;
    wait (running);
    #(phase_ps / 1000.0);
    forever begin
      int high_ps;
      int low_ps;
      high_ps = period_ps / 2;
      low_ps = period_ps - high_ps + stretch_ps;
      stretch_ps = 0;
      if (jitter_ps > 0) begin
        high_ps = high_ps + int'($urandom_range(2 * jitter_ps, 0)) - jitter_ps;
        low_ps = low_ps + int'($urandom_range(2 * jitter_ps, 0)) - jitter_ps;
      end
      if (hold) wait (!hold);
      clk = 1'b1;
      rises = rises + 1;
      last_rise = $realtime;
      #(high_ps / 1000.0);
      clk = 1'b0;
      #(low_ps / 1000.0);
    end
  end

endmodule
