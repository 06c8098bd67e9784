// Miter of the calibration engine against its mutated copy, for mutant 7.
module iqc_miter_engine #(
  parameter int TAPS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fit_start,
  input  logic [4:0]  fit_set,
  input  logic [3:0]  mu_shift,
  input  logic [31:0] lb_gain,
  input  logic        cap_ok,
  input  logic        dc_gnt,
  input  logic [191:0] dc_rdata,
  input  logic        dc_rvalid,
  input  logic [191:0] lc_rdata,
  input  logic        lc_rvalid,
  input  logic        en_gnt,
  input  logic [63:0] en_rdata,
  input  logic        en_rvalid
);

  // RESET AT THE START
  // The first edge resets both copies. In the cycle after it the copies are assumed to hold
  // the same values in the registers that have no reset (pair_cycle), and from then on
  // everything is judged.
  logic started_q = 1'b0;
  logic paired_q = 1'b0;
  (* keep *) logic pair_cycle;
  logic rst_n_scope;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
    paired_q <= started_q;
  end

  assign pair_cycle = started_q & !paired_q;
  assign rst_n_scope = rst_n & started_q;

  // COPIES
  iqc_engine #(
    .TAPS (TAPS)
  ) gold (
    .clk       (clk),
    .rst_n     (rst_n_scope),
    .fit_start (fit_start),
    .fit_set   (fit_set),
    .mu_shift  (mu_shift),
    .lb_gain   (lb_gain),
    .cap_ok    (cap_ok),
    .dc_gnt    (dc_gnt),
    .dc_rdata  (dc_rdata),
    .dc_rvalid (dc_rvalid),
    .lc_rdata  (lc_rdata),
    .lc_rvalid (lc_rvalid),
    .en_gnt    (en_gnt),
    .en_rdata  (en_rdata),
    .en_rvalid (en_rvalid)
  );

  iqc_engine_mutant #(
    .TAPS (TAPS)
  ) gate (
    .clk       (clk),
    .rst_n     (rst_n_scope),
    .fit_start (fit_start),
    .fit_set   (fit_set),
    .mu_shift  (mu_shift),
    .lb_gain   (lb_gain),
    .cap_ok    (cap_ok),
    .dc_gnt    (dc_gnt),
    .dc_rdata  (dc_rdata),
    .dc_rvalid (dc_rvalid),
    .lc_rdata  (lc_rdata),
    .lc_rvalid (lc_rvalid),
    .en_gnt    (en_gnt),
    .en_rdata  (en_rdata),
    .en_rvalid (en_rvalid)
  );

  // PROPERTIES
  always_comb begin
    if (started_q) begin
      assert (gold.dc_req == gate.dc_req);
      assert (gold.dc_row == gate.dc_row);
      assert (gold.lc_req == gate.lc_req);
      assert (gold.lc_row == gate.lc_row);
      assert (gold.en_req == gate.en_req);
      assert (gold.en_we == gate.en_we);
      assert (gold.en_word == gate.en_word);
      assert (gold.en_wdata == gate.en_wdata);
      assert (gold.fit_busy == gate.fit_busy);
      assert (gold.fit_done == gate.fit_done);
      assert (gold.fit_err == gate.fit_err);
      assert (gold.lag == gate.lag);
    end
  end

  // TERM OF THE MUTANT
  // The mutant's term_q may be 1 where the original's is 0, in ERROR_WAIT after its first
  // cycle, in which sum_ready is low. These two lines, with every other register equal in
  // both copies (EQUAL_EXCEPT of the proof), close the induction.
  localparam logic [3:0] ERROR_WAIT = 4'd5;

  always_comb begin
    if (started_q) begin
      assert (gold.u_sequencer.term_q == gate.u_sequencer.term_q
              || (gold.u_sequencer.state_q == ERROR_WAIT && gold.u_sequencer.term_q == 4'd0
                  && gate.u_sequencer.term_q == 4'd1));
      assert (!(gold.u_sequencer.state_q == ERROR_WAIT && gate.u_sequencer.term_q == 4'd0) || !gold.sum_ready_q);
    end
  end

endmodule
