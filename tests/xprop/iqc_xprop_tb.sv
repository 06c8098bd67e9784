`timescale 1ns/1ps

module iqc_xprop_tb;

  // PORTS
  logic         clk_dsp = 1'b0;
  logic         clk_obs = 1'b0;
  logic         pclk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_dsp_n = 1'b1;
  logic         rst_obs_n = 1'b1;
  logic         presetn = 1'b1;
  logic         smp_valid = 1'b0;
  logic         smp_frame = 1'b0;
  logic         lb_valid = 1'b0;
  wire  [191:0] dac_data;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  wire          irq;
  wire  [23:0]  scan_out;

  // Every data input is unknown for the whole run. The APB stays idle, as no access can
  // be made without an address, and the scan inputs are held low as in functional mode.
  iqc_top dut (
    .clk_dsp   (clk_dsp),
    .clk_obs   (clk_obs),
    .pclk      (pclk),
    .scan_clk  (scan_clk),
    .rst_dsp_n (rst_dsp_n),
    .rst_obs_n (rst_obs_n),
    .presetn   (presetn),
    .smp_data  (192'bx),
    .smp_valid (smp_valid),
    .smp_frame (smp_frame),
    .dac_data  (dac_data),
    .lb_data   (192'bx),
    .lb_valid  (lb_valid),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .paddr     (16'bx),
    .pwdata    (32'bx),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .irq       (irq),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (24'b0),
    .scan_out  (scan_out)
  );

  // CLOCKS
  // clk_obs runs a little slower than clk_dsp and out of phase, so the two drift apart.
  always #0.4706 clk_dsp = ~clk_dsp;
  initial begin
    #0.2;
    forever #0.4707 clk_obs = ~clk_obs;
  end
  always #5 pclk = ~pclk;
  initial begin
    #1.3;
    forever #5 scan_clk = ~scan_clk;
  end

  // VALID AND FRAME
  always @(negedge clk_dsp) begin
    smp_valid <= 1'($urandom_range(1));
    smp_frame <= $urandom_range(63) == 0;
  end
  always @(negedge clk_obs) begin
    lb_valid <= 1'($urandom_range(1));
  end

  // RESETS
  // Each reset is asserted for ten pclk cycles and released, unless +never names it.
  string never;
  initial begin
    if (!$value$plusargs("never=%s", never)) begin
      never = "";
    end
    #2;
    rst_dsp_n = never == "rst_dsp_n";
    rst_obs_n = never == "rst_obs_n";
    presetn = never == "presetn";
    #100;
    rst_dsp_n = 1'b1;
    rst_obs_n = 1'b1;
    #3;
    presetn = 1'b1;
  end

  // CHECKS
  // From the last release on, for 300 pclk cycles, each control output is sampled at
  // every falling clk_dsp edge. prdata must be known at all times, since it reads zero
  // outside a read's last cycle. Unknown lane windows and DAC samples are only counted,
  // to show how far the unknown inputs reach.
  int samples;
  int unknown_window;
  int unknown_dac;
  int unknown [string];
  time first [string];

  task automatic judge(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        first[name] = $time;
      end
      unknown[name]++;
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #105;
    repeat (300 * 10) begin
      @(negedge clk_dsp);
      samples++;
      unknown_window += int'($isunknown(dut.u_window.lane_win));
      unknown_dac += int'($isunknown(dac_data));
      judge("pready", 32'(pready));
      judge("pslverr", 32'(pslverr));
      judge("irq", 32'(irq));
      judge("scan_out", 32'(scan_out));
      judge("prdata", prdata);
    end
    if (unknown.size() == 0) begin
      $display("XPROP PASS: %0d samples of pready, pslverr, irq, scan_out and prdata, none unknown (lane windows unknown in %0d, dac_data in %0d)%s",
               samples, unknown_window, unknown_dac, never == "" ? "" : {", ", never, " never asserted"});
    end else begin
      foreach (unknown[name]) begin
        $display("XPROP unknown %s in %0d of %0d samples, first at %0t", name, unknown[name], samples, first[name]);
      end
      $error("XPROP FAIL: %0d control outputs unknown after reset%s", unknown.size(),
             never == "" ? "" : {", ", never, " never asserted"});
    end
    $finish;
  end

endmodule
