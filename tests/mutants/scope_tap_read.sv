// Fit sequencer in closed loop with the tap banks, wired as in iqc_top and iqc_engine.
module iqc_scope_tap_read #(
  parameter int TAPS = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  // SEQUENCER INPUTS FROM THE ENGINE AND THE REGISTERS
  input  logic               fit_start,
  input  logic [4:0]         fit_set,
  input  logic               cap_ok,
  input  logic               lag_done,
  input  logic               window_ready,
  input  logic               sum_ready,
  input  logic               update_done,
  // SEQUENCER OUTPUTS
  output logic               fit_busy,
  output logic               fit_done,
  output logic               fit_err,
  output logic               fit_accept,
  output logic               lag_start,
  output logic               lag_phase,
  output logic               window_start,
  output logic               window_take,
  output logic               issue_coefficient,
  output logic               issue_error,
  output logic               issue_gradient,
  output logic [3:0]         term,
  output logic               first_sample,
  output logic               last_sample,
  output logic               tap_load,
  output logic [2:0]         load_tap,
  output logic [2:0]         write_tap,
  // ENGINE SIDE OF THE BANKS
  input  logic [63:0]        en_wdata,
  output logic               en_req,
  output logic               en_we,
  output logic [10:0]        en_word,
  output logic               en_gnt,
  output logic [63:0]        en_rdata,
  output logic               en_rvalid,
  // LOADER AND APB SIDES OF THE BANKS
  input  logic               ld_req,
  input  logic [10:0]        ld_word,
  output logic [TAPS*64-1:0] ld_rdata,
  output logic               ld_rvalid,
  input  logic               ap_req,
  input  logic               ap_we,
  input  logic [10:0]        ap_word,
  input  logic [63:0]        ap_wdata,
  output logic               ap_gnt,
  output logic [63:0]        ap_rdata,
  output logic               ap_rvalid
);

  iqc_engine_sequencer #(
    .TAPS (TAPS)
  ) u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .fit_start         (fit_start),
    .fit_set           (fit_set),
    .cap_ok            (cap_ok),
    .fit_busy          (fit_busy),
    .fit_done          (fit_done),
    .fit_err           (fit_err),
    .fit_accept        (fit_accept),
    .lag_start         (lag_start),
    .lag_phase         (lag_phase),
    .lag_done          (lag_done),
    .window_start      (window_start),
    .window_ready      (window_ready),
    .window_take       (window_take),
    .issue_coefficient (issue_coefficient),
    .issue_error       (issue_error),
    .issue_gradient    (issue_gradient),
    .term              (term),
    .first_sample      (first_sample),
    .last_sample       (last_sample),
    .sum_ready         (sum_ready),
    .update_done       (update_done),
    .en_req            (en_req),
    .en_we             (en_we),
    .en_word           (en_word),
    .en_gnt            (en_gnt),
    .en_rvalid         (en_rvalid),
    .tap_load          (tap_load),
    .load_tap          (load_tap),
    .write_tap         (write_tap)
  );

  iqc_tap_banks #(
    .TAPS (TAPS)
  ) u_tap_banks (
    .clk       (clk),
    .rst_n     (rst_n),
    .ld_req    (ld_req),
    .ld_word   (ld_word),
    .ld_rdata  (ld_rdata),
    .ld_rvalid (ld_rvalid),
    .en_req    (en_req),
    .en_we     (en_we),
    .en_word   (en_word),
    .en_wdata  (en_wdata),
    .en_gnt    (en_gnt),
    .en_rdata  (en_rdata),
    .en_rvalid (en_rvalid),
    .ap_req    (ap_req),
    .ap_we     (ap_we),
    .ap_word   (ap_word),
    .ap_wdata  (ap_wdata),
    .ap_gnt    (ap_gnt),
    .ap_rdata  (ap_rdata),
    .ap_rvalid (ap_rvalid)
  );

endmodule
