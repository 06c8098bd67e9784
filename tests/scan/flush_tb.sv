`timescale 1ns/1ps

module scan_flush_tb;

  // DUT
  logic clk_dsp = 1'b0;
  logic scan_en = 1'b1;
  logic [1:0] scan_in = 2'b00;
  wire [1:0] scan_out;
  wire [23:0] out_data;

  iqc_lane dut (
    .clk_dsp(clk_dsp),
    .rst_dsp_n(1'b1),
    .scan_en(scan_en),
    .tap_swap(1'b0),
    .tap_we(1'b0),
    .out_data(out_data),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tap_data(40'b0),
    .tap_index(3'b0),
    .win_data(144'b0)
  );

  always #5 clk_dsp = ~clk_dsp;

  // FLUSH
  // The flops start unknown. scan_out shows the last flop once the enable register holds
  // scan_en, one edge after it rises. Each cycle's scan_in and scan_out are taken just
  // before the rising edge.
  int flops;
  int cycles;
  bit sent [2][$];
  logic seen [2][$];

  initial begin
    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "scan flush: +flops=N, the netlist's scan flop count, is missing");
    end
    cycles = flops + 256;
    repeat (2) @(posedge clk_dsp);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_dsp);
      scan_in[0] = 1'($urandom_range(1));
      scan_in[1] = 1'($urandom_range(1));
      #4;
      for (int chain = 0; chain < 2; chain++) begin
        sent[chain].push_back(scan_in[chain]);
        seen[chain].push_back(scan_out[chain]);
      end
    end
    check();
    $finish;
  end

  // CHECK
  // Each chain must give back what it took, after as many cycles as it has flops. A
  // chain of L flops inverts at each QN and once more in the NOR at scan_out, so an even
  // chain gives its input back inverted.
  task automatic check();
    int total = 0;
    for (int chain = 0; chain < 2; chain++) begin
      int length = 0;
      for (int delay = 1; delay <= flops && length == 0; delay++) begin
        bit invert = delay % 2 == 0;
        bit match = 1'b1;
        for (int cycle = delay; cycle < cycles && match; cycle++) begin
          match = seen[chain][cycle] === (sent[chain][cycle - delay] ^ invert);
        end
        if (match) begin
          length = delay;
        end
      end
      if (length == 0) begin
        $fatal(1, "scan flush: chain %0d gives back no delayed copy of its pattern", chain);
      end
      $display("scan flush: chain %0d shifts through %0d flops", chain, length);
      total += length;
    end
    if (total != flops) begin
      $fatal(1, "scan flush: the chains hold %0d flops, the netlist %0d", total, flops);
    end
    $display("scan flush: PASS, %0d flops over %0d cycles", flops, cycles);
  endtask

endmodule
