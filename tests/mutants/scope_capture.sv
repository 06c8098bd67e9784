// Register block, DAC capture and capture status, wired as in iqc_top.
module iqc_scope_capture #(
  parameter int TAPS = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  // REGISTER BRIDGE
  input  logic               req,
  input  logic               flush_req,
  input  logic [15:0]        hold_addr,
  input  logic [31:0]        hold_wdata,
  input  logic               hold_write,
  output logic               ack,
  output logic               flush_ack,
  output logic [31:0]        ack_rdata,
  output logic               ack_err,
  // CONTROLS
  output logic               load_start,
  output logic [4:0]         load_set,
  output logic               cap_start,
  output logic [7:0]         lb_delay,
  output logic               fit_start,
  output logic [4:0]         fit_set,
  output logic [3:0]         mu_shift,
  output logic [31:0]        lb_gain,
  output logic [8*24-1:0]    dc_words,
  output logic               cap_ok,
  output logic               irq_dsp,
  // STATUS FROM THE REST OF THE TOP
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
  // TAP BANK AND LOOP CAPTURE WINDOWS
  output logic               ap_req,
  output logic               ap_we,
  output logic [10:0]        ap_word,
  output logic [63:0]        ap_wdata,
  input  logic               ap_gnt,
  input  logic [63:0]        ap_rdata,
  input  logic               ap_rvalid,
  output logic               lc_ap_req,
  output logic [6:0]         lc_ap_row,
  output logic [1:0]         lc_ap_bank,
  input  logic               lc_ap_gnt,
  input  logic [63:0]        lc_ap_rdata,
  input  logic               lc_ap_rvalid,
  // ENGINE SIDE OF THE DAC CAPTURE
  input  logic               en_req,
  input  logic [6:0]         en_row,
  output logic               en_gnt,
  output logic [191:0]       en_rdata,
  output logic               en_rvalid
);

  logic         cap_busy;
  logic         cap_complete;
  logic         cap_invalid;
  logic         cap_clipped;
  logic         cap_done;
  logic         dac_cap_busy;
  logic         dac_cap_done;
  logic         dc_ap_req;
  logic [6:0]   dc_ap_row;
  logic [1:0]   dc_ap_bank;
  logic         dc_ap_gnt;
  logic [63:0]  dc_ap_rdata;
  logic         dc_ap_rvalid;

  iqc_regs #(
    .TAPS (TAPS)
  ) u_regs (
    .clk          (clk),
    .rst_n        (rst_n),
    .req          (req),
    .flush_req    (flush_req),
    .hold_addr    (hold_addr),
    .hold_wdata   (hold_wdata),
    .hold_write   (hold_write),
    .ack          (ack),
    .flush_ack    (flush_ack),
    .ack_rdata    (ack_rdata),
    .ack_err      (ack_err),
    .load_start   (load_start),
    .load_set     (load_set),
    .cap_start    (cap_start),
    .lb_delay     (lb_delay),
    .fit_start    (fit_start),
    .fit_set      (fit_set),
    .mu_shift     (mu_shift),
    .lb_gain      (lb_gain),
    .dc_words     (dc_words),
    .load_busy    (load_busy),
    .swap_pending (swap_pending),
    .load_done    (load_done),
    .load_err     (load_err),
    .cap_busy     (cap_busy),
    .cap_complete (cap_complete),
    .cap_invalid  (cap_invalid),
    .cap_clipped  (cap_clipped),
    .cap_done     (cap_done),
    .fit_busy     (fit_busy),
    .fit_done     (fit_done),
    .fit_err      (fit_err),
    .lag          (lag),
    .ap_req       (ap_req),
    .ap_we        (ap_we),
    .ap_word      (ap_word),
    .ap_wdata     (ap_wdata),
    .ap_gnt       (ap_gnt),
    .ap_rdata     (ap_rdata),
    .ap_rvalid    (ap_rvalid),
    .dc_ap_req    (dc_ap_req),
    .dc_ap_row    (dc_ap_row),
    .dc_ap_bank   (dc_ap_bank),
    .dc_ap_gnt    (dc_ap_gnt),
    .dc_ap_rdata  (dc_ap_rdata),
    .dc_ap_rvalid (dc_ap_rvalid),
    .lc_ap_req    (lc_ap_req),
    .lc_ap_row    (lc_ap_row),
    .lc_ap_bank   (lc_ap_bank),
    .lc_ap_gnt    (lc_ap_gnt),
    .lc_ap_rdata  (lc_ap_rdata),
    .lc_ap_rvalid (lc_ap_rvalid),
    .clip_event   (clip_event),
    .irq_dsp      (irq_dsp)
  );

  iqc_dac_capture u_dac_capture (
    .clk       (clk),
    .rst_n     (rst_n),
    .cap_start (cap_start),
    .dac_vec   (dac_vec),
    .dac_clip  (|clip_event),
    .en_req    (en_req),
    .en_row    (en_row),
    .en_gnt    (en_gnt),
    .en_rdata  (en_rdata),
    .en_rvalid (en_rvalid),
    .ap_req    (dc_ap_req),
    .ap_row    (dc_ap_row),
    .ap_bank   (dc_ap_bank),
    .ap_gnt    (dc_ap_gnt),
    .ap_rdata  (dc_ap_rdata),
    .ap_rvalid (dc_ap_rvalid),
    .busy      (dac_cap_busy),
    .done      (dac_cap_done),
    .clipped   (cap_clipped)
  );

  // CAPTURE STATUS
  logic cap_complete_q;

  assign cap_busy = dac_cap_busy | lb_cap_busy;
  assign cap_complete = dac_cap_done & lb_cap_complete;
  assign cap_invalid = lb_cap_invalid | cap_clipped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_complete_q <= 1'b0;
    end else begin
      cap_complete_q <= cap_complete;
    end
  end

  assign cap_done = cap_complete & !cap_complete_q;
  assign cap_ok = cap_complete & !cap_invalid & !cap_busy;

endmodule
