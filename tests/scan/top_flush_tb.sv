`timescale 1ns/1ps

module scan_top_flush_tb;

  localparam int CHAINS = 24;
  localparam int LONGEST = 1200;  // longest chain the stitch may build

  // DUT
  // Functional clocks and resets stay idle. With test_mode high every domain runs on
  // scan_clk and every synchronized reset is held released.
  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [191:0] dac_data;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire irq;

  iqc_top dut (
    .clk_dsp(1'b0),
    .clk_obs(1'b0),
    .pclk(1'b0),
    .scan_clk(scan_clk),
    .rst_dsp_n(1'b1),
    .rst_obs_n(1'b1),
    .presetn(1'b1),
    .smp_data(192'b0),
    .smp_valid(1'b0),
    .smp_frame(1'b0),
    .dac_data(dac_data),
    .lb_data(192'b0),
    .lb_valid(1'b0),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .paddr(16'b0),
    .pwdata(32'b0),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .test_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 scan_clk = ~scan_clk;

  // FLUSH
  // The flops start unknown. Each cycle's scan_in and scan_out are taken just before the
  // rising edge. The run is long enough for the longest chain and 256 bits more.
  int flops;
  int cycles = LONGEST + 256;
  bit sent [CHAINS][$];
  logic seen [CHAINS][$];

  initial begin
    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "scan flush: +flops=N, the scan flop count of top and lanes, is missing");
    end
    repeat (2) @(posedge scan_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      scan_in = CHAINS'($urandom);
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain].push_back(scan_in[chain]);
        seen[chain].push_back(scan_out[chain]);
      end
    end
    check_chains();
    check_gates();
    $finish;
  end

  // CHAINS
  // A chain of L flops inverts at each QN and once more in the NOR at scan_out, so it
  // must give its pattern back L cycles later, inverted when L is even. A copy of the
  // other polarity is reported as such.
  task automatic check_chains();
    int total = 0;
    int broken = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = 0;
      bit polarity_wrong = 1'b0;
      for (int delay = 1; delay <= LONGEST && length == 0; delay++) begin
        for (int invert = 0; invert < 2 && length == 0; invert++) begin
          bit match = 1'b1;
          for (int cycle = delay; cycle < cycles && match; cycle++) begin
            match = seen[chain][cycle] === (sent[chain][cycle - delay] ^ 1'(invert));
          end
          if (match) begin
            length = delay;
            polarity_wrong = invert != (delay % 2 == 0);
          end
        end
      end
      if (length == 0) begin
        $error("scan flush: chain %0d gives back no delayed copy of its pattern", chain);
        broken++;
      end else if (polarity_wrong) begin
        $error("scan flush: chain %0d gives back its pattern after %0d cycles with the wrong polarity",
               chain, length);
        broken++;
      end else begin
        $display("scan flush: chain %0d shifts through %0d flops", chain, length);
        total += length;
      end
    end
    if (broken != 0) begin
      $fatal(1, "scan flush: FAIL, %0d of %0d chains broken", broken, CHAINS);
    end
    if (total != flops) begin
      $fatal(1, "scan flush: the chains hold %0d flops, the netlists %0d", total, flops);
    end
    $display("scan flush: PASS, %0d flops in %0d chains over %0d cycles", flops, CHAINS, cycles);
  endtask

  // OUTPUT GATES
  // Every scan_out must be low from the first edge after scan_en falls.
  task automatic check_gates();
    @(negedge scan_clk);
    scan_en = 1'b0;
    repeat (4) begin
      @(negedge scan_clk);
      #4;
      if (scan_out !== '0) begin
        $fatal(1, "scan flush: scan_out is %b with scan_en low", scan_out);
      end
    end
    $display("scan flush: every scan_out low with scan_en low");
  endtask

endmodule
