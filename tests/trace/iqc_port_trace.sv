// Port trace of the bench's design. The functional outputs of iqc_top are sampled at each
// falling edge of the clock that times them: dac_data on clk_dsp, the APB outputs and irq on
// pclk. From the end of the bench's power-on reset on, a line is written to the file that
// +trace= names whenever a sampled value changes, with the count of that clock's falling
// edges since time zero. Two runs of the same bench on two designs that behave alike at
// these ports, cycle by cycle and in four states, write the same file.
//
// scan_out is left out: functional mode does not define it (the RTL ties it low and a
// netlist's chains carry flop values), and the scan flush checks test it. So is the time
// before the power-on reset ends, where a netlist's unreset flops and the RTL's differ in
// which values are unknown.
module iqc_port_trace;
  string path;
  int fd = 0;
  longint dsp_edges = 0;
  longint apb_edges = 0;
  logic [191:0] dac_seen = 'x;
  logic [34:0] apb_seen = 'x;
  logic [34:0] apb_now;
  bit started = 1'b0;

  initial begin
    if (!$value$plusargs("trace=%s", path)) $fatal(1, "iqc_port_trace: no +trace= file named");
    fd = $fopen(path, "w");
    if (fd == 0) $fatal(1, "iqc_port_trace: cannot write %s", path);
    $fdisplay(fd, "# port trace: dac_data by clk_dsp edge (D); prdata, pready, pslverr and irq by pclk edge (A)");
    wait (iqc_tb.reset_done);
    started = 1'b1;
  end

  always @(negedge iqc_tb.clk_dsp) begin
    dsp_edges++;
    if (started && iqc_tb.dac_data !== dac_seen) begin
      $fdisplay(fd, "D %0d %h", dsp_edges, iqc_tb.dac_data);
      dac_seen = iqc_tb.dac_data;
    end
  end

  always @(negedge iqc_tb.pclk) begin
    apb_edges++;
    apb_now = {iqc_tb.prdata, iqc_tb.pready, iqc_tb.pslverr, iqc_tb.irq};
    if (started && apb_now !== apb_seen) begin
      $fdisplay(fd, "A %0d %h %b %b %b", apb_edges, iqc_tb.prdata, iqc_tb.pready, iqc_tb.pslverr, iqc_tb.irq);
      apb_seen = apb_now;
    end
  end

  final begin
    if (fd != 0) begin
      $fdisplay(fd, "# end at %0d clk_dsp and %0d pclk falling edges", dsp_edges, apb_edges);
      $fclose(fd);
    end
  end
endmodule
