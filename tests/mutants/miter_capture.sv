// Miter of the capture scope against its mutated copy, for mutant 103.
module iqc_miter_capture (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               req,
  input  logic               flush_req,
  input  logic [15:0]        hold_addr,
  input  logic [31:0]        hold_wdata,
  input  logic               hold_write,
  input  logic               load_busy,
  input  logic               swap_pending,
  input  logic               load_done,
  input  logic               load_err,
  input  logic               lb_cap_busy,
  input  logic               lb_cap_complete,
  input  logic               lb_cap_invalid,
  input  logic               fit_busy,
  input  logic               fit_done,
  input  logic               fit_err,
  input  logic [5:0]         lag,
  input  logic [7:0]         clip_event,
  input  logic [191:0]       dac_vec,
  input  logic               ap_gnt,
  input  logic [63:0]        ap_rdata,
  input  logic               ap_rvalid,
  input  logic               lc_ap_gnt,
  input  logic [63:0]        lc_ap_rdata,
  input  logic               lc_ap_rvalid,
  input  logic               en_req,
  input  logic [6:0]         en_row,
  input  logic [2:0][63:0]   bank_rdata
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
  iqc_scope_capture gold (
    .clk             (clk),
    .rst_n           (rst_n_scope),
    .req             (req),
    .flush_req       (flush_req),
    .hold_addr       (hold_addr),
    .hold_wdata      (hold_wdata),
    .hold_write      (hold_write),
    .load_busy       (load_busy),
    .swap_pending    (swap_pending),
    .load_done       (load_done),
    .load_err        (load_err),
    .lb_cap_busy     (lb_cap_busy),
    .lb_cap_complete (lb_cap_complete),
    .lb_cap_invalid  (lb_cap_invalid),
    .fit_busy        (fit_busy),
    .fit_done        (fit_done),
    .fit_err         (fit_err),
    .lag             (lag),
    .clip_event      (clip_event),
    .dac_vec         (dac_vec),
    .ap_gnt          (ap_gnt),
    .ap_rdata        (ap_rdata),
    .ap_rvalid       (ap_rvalid),
    .lc_ap_gnt       (lc_ap_gnt),
    .lc_ap_rdata     (lc_ap_rdata),
    .lc_ap_rvalid    (lc_ap_rvalid),
    .en_req          (en_req),
    .en_row          (en_row)
  );

  iqc_scope_capture_mutant gate (
    .clk             (clk),
    .rst_n           (rst_n_scope),
    .req             (req),
    .flush_req       (flush_req),
    .hold_addr       (hold_addr),
    .hold_wdata      (hold_wdata),
    .hold_write      (hold_write),
    .load_busy       (load_busy),
    .swap_pending    (swap_pending),
    .load_done       (load_done),
    .load_err        (load_err),
    .lb_cap_busy     (lb_cap_busy),
    .lb_cap_complete (lb_cap_complete),
    .lb_cap_invalid  (lb_cap_invalid),
    .fit_busy        (fit_busy),
    .fit_done        (fit_done),
    .fit_err         (fit_err),
    .lag             (lag),
    .clip_event      (clip_event),
    .dac_vec         (dac_vec),
    .ap_gnt          (ap_gnt),
    .ap_rdata        (ap_rdata),
    .ap_rvalid       (ap_rvalid),
    .lc_ap_gnt       (lc_ap_gnt),
    .lc_ap_rdata     (lc_ap_rdata),
    .lc_ap_rvalid    (lc_ap_rvalid),
    .en_req          (en_req),
    .en_row          (en_row)
  );

  // BANKS
  assign gold.u_dac_capture.gen_bank[0].u_bank.value = bank_rdata[0];
  assign gold.u_dac_capture.gen_bank[1].u_bank.value = bank_rdata[1];
  assign gold.u_dac_capture.gen_bank[2].u_bank.value = bank_rdata[2];
  assign gate.u_dac_capture.gen_bank[0].u_bank.value = bank_rdata[0];
  assign gate.u_dac_capture.gen_bank[1].u_bank.value = bank_rdata[1];
  assign gate.u_dac_capture.gen_bank[2].u_bank.value = bank_rdata[2];

  // A bank's pins agree when both copies do the same access, or neither accesses it.
  function automatic logic same_access(
    input logic ce_gold, input logic we_gold, input logic [6:0] addr_gold, input logic [63:0] wdata_gold,
    input logic ce_gate, input logic we_gate, input logic [6:0] addr_gate, input logic [63:0] wdata_gate
  );
    return ce_gold == ce_gate
        && (!ce_gold || (we_gold == we_gate && addr_gold == addr_gate && (!we_gold || wdata_gold == wdata_gate)));
  endfunction

  // PROPERTIES
  always_comb begin
    if (started_q) begin
      assert (same_access(gold.u_dac_capture.gen_bank[0].u_bank.ce, gold.u_dac_capture.gen_bank[0].u_bank.we,
                          gold.u_dac_capture.gen_bank[0].u_bank.addr, gold.u_dac_capture.gen_bank[0].u_bank.wdata,
                          gate.u_dac_capture.gen_bank[0].u_bank.ce, gate.u_dac_capture.gen_bank[0].u_bank.we,
                          gate.u_dac_capture.gen_bank[0].u_bank.addr, gate.u_dac_capture.gen_bank[0].u_bank.wdata));
      assert (same_access(gold.u_dac_capture.gen_bank[1].u_bank.ce, gold.u_dac_capture.gen_bank[1].u_bank.we,
                          gold.u_dac_capture.gen_bank[1].u_bank.addr, gold.u_dac_capture.gen_bank[1].u_bank.wdata,
                          gate.u_dac_capture.gen_bank[1].u_bank.ce, gate.u_dac_capture.gen_bank[1].u_bank.we,
                          gate.u_dac_capture.gen_bank[1].u_bank.addr, gate.u_dac_capture.gen_bank[1].u_bank.wdata));
      assert (same_access(gold.u_dac_capture.gen_bank[2].u_bank.ce, gold.u_dac_capture.gen_bank[2].u_bank.we,
                          gold.u_dac_capture.gen_bank[2].u_bank.addr, gold.u_dac_capture.gen_bank[2].u_bank.wdata,
                          gate.u_dac_capture.gen_bank[2].u_bank.ce, gate.u_dac_capture.gen_bank[2].u_bank.we,
                          gate.u_dac_capture.gen_bank[2].u_bank.addr, gate.u_dac_capture.gen_bank[2].u_bank.wdata));
      assert (gold.ack == gate.ack);
      assert (gold.flush_ack == gate.flush_ack);
      assert (gold.ack_rdata == gate.ack_rdata);
      assert (gold.ack_err == gate.ack_err);
      assert (gold.load_start == gate.load_start);
      assert (gold.load_set == gate.load_set);
      assert (gold.cap_start == gate.cap_start);
      assert (gold.lb_delay == gate.lb_delay);
      assert (gold.fit_start == gate.fit_start);
      assert (gold.fit_set == gate.fit_set);
      assert (gold.mu_shift == gate.mu_shift);
      assert (gold.lb_gain == gate.lb_gain);
      assert (gold.dc_words == gate.dc_words);
      assert (gold.cap_ok == gate.cap_ok);
      assert (gold.irq_dsp == gate.irq_dsp);
      assert (gold.ap_req == gate.ap_req);
      assert (gold.ap_we == gate.ap_we);
      assert (gold.ap_word == gate.ap_word);
      assert (gold.ap_wdata == gate.ap_wdata);
      assert (gold.lc_ap_req == gate.lc_ap_req);
      assert (gold.lc_ap_row == gate.lc_ap_row);
      assert (gold.lc_ap_bank == gate.lc_ap_bank);
      assert (gold.en_gnt == gate.en_gnt);
      assert (gold.en_rdata == gate.en_rdata);
      assert (gold.en_rvalid == gate.en_rvalid);
    end
  end

endmodule
