// I/Q and interleave mismatch precompensator with its calibration engine and APB access.
module iqc_top #(
  parameter int TAPS = 6,
  parameter int SCAN_CHAINS = 24
) (
  input  logic                   clk_dsp,
  input  logic                   clk_obs,
  input  logic                   pclk,
  input  logic                   scan_clk,
  input  logic                   rst_dsp_n,
  input  logic                   rst_obs_n,
  input  logic                   presetn,

  input  logic [191:0]           smp_data,
  input  logic                   smp_valid,
  input  logic                   smp_frame,
  output logic [191:0]           dac_data,

  input  logic [191:0]           lb_data,
  input  logic                   lb_valid,

  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  input  logic [15:0]            paddr,
  input  logic [31:0]            pwdata,
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr,
  output logic                   irq,

  input  logic                   test_mode,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,    // the top's own chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // CLOCKS
  logic dsp_clk;
  logic obs_clk;
  logic apb_clk;

  iqc_clock_mux u_clock_mux_dsp (
    .clk_func  (clk_dsp),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk       (dsp_clk)
  );

  iqc_clock_mux u_clock_mux_obs (
    .clk_func  (clk_obs),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk       (obs_clk)
  );

  iqc_clock_mux u_clock_mux_apb (
    .clk_func  (pclk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk       (apb_clk)
  );

  // RESETS
  logic dsp_rst_n;
  logic obs_rst_n;
  logic apb_rst_n;

  iqc_reset_sync u_reset_sync_dsp (
    .clk         (dsp_clk),
    .rst_async_n (rst_dsp_n),
    .test_mode   (test_mode),
    .rst_n       (dsp_rst_n)
  );

  iqc_reset_sync u_reset_sync_obs (
    .clk         (obs_clk),
    .rst_async_n (rst_obs_n),
    .test_mode   (test_mode),
    .rst_n       (obs_rst_n)
  );

  iqc_reset_sync u_reset_sync_apb (
    .clk         (apb_clk),
    .rst_async_n (presetn),
    .test_mode   (test_mode),
    .rst_n       (apb_rst_n)
  );

  // WINDOWS
  logic [8*24*TAPS-1:0] lane_win;
  logic                 frame_in;

  iqc_window #(
    .TAPS (TAPS)
  ) u_window (
    .clk       (dsp_clk),
    .rst_n     (dsp_rst_n),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .smp_frame (smp_frame),
    .lane_win  (lane_win),
    .frame_in  (frame_in)
  );

  // LANES
  // The lanes take no parameter, since the hardened lane is one abstract with its own
  // TAPS. A different TAPS here shows as a width mismatch on win_data.
  logic [191:0] lane_out;
  logic [39:0]  tap_data;
  logic [2:0]   tap_index;
  logic [7:0]   tap_we;
  logic         tap_swap;

  iqc_lane u_lane_0 (
    .clk_dsp   (dsp_clk),
    .rst_dsp_n (dsp_rst_n),
    .win_data  (lane_win[0*24*TAPS +: 24*TAPS]),
    .out_data  (lane_out[0*24 +: 24]),
    .tap_data  (tap_data),
    .tap_index (tap_index),
    .tap_we    (tap_we[0]),
    .tap_swap  (tap_swap),
    .scan_en   (scan_en),
    .scan_in   (scan_in[0*2 +: 2]),
    .scan_out  (scan_out[0*2 +: 2])
  );

  iqc_lane u_lane_1 (
    .clk_dsp   (dsp_clk),
    .rst_dsp_n (dsp_rst_n),
    .win_data  (lane_win[1*24*TAPS +: 24*TAPS]),
    .out_data  (lane_out[1*24 +: 24]),
    .tap_data  (tap_data),
    .tap_index (tap_index),
    .tap_we    (tap_we[1]),
    .tap_swap  (tap_swap),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1*2 +: 2]),
    .scan_out  (scan_out[1*2 +: 2])
  );

  iqc_lane u_lane_2 (
    .clk_dsp   (dsp_clk),
    .rst_dsp_n (dsp_rst_n),
    .win_data  (lane_win[2*24*TAPS +: 24*TAPS]),
    .out_data  (lane_out[2*24 +: 24]),
    .tap_data  (tap_data),
    .tap_index (tap_index),
    .tap_we    (tap_we[2]),
    .tap_swap  (tap_swap),
    .scan_en   (scan_en),
    .scan_in   (scan_in[2*2 +: 2]),
    .scan_out  (scan_out[2*2 +: 2])
  );

  iqc_lane u_lane_3 (
    .clk_dsp   (dsp_clk),
    .rst_dsp_n (dsp_rst_n),
    .win_data  (lane_win[3*24*TAPS +: 24*TAPS]),
    .out_data  (lane_out[3*24 +: 24]),
    .tap_data  (tap_data),
    .tap_index (tap_index),
    .tap_we    (tap_we[3]),
    .tap_swap  (tap_swap),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3*2 +: 2]),
    .scan_out  (scan_out[3*2 +: 2])
  );

  iqc_lane u_lane_4 (
    .clk_dsp   (dsp_clk),
    .rst_dsp_n (dsp_rst_n),
    .win_data  (lane_win[4*24*TAPS +: 24*TAPS]),
    .out_data  (lane_out[4*24 +: 24]),
    .tap_data  (tap_data),
    .tap_index (tap_index),
    .tap_we    (tap_we[4]),
    .tap_swap  (tap_swap),
    .scan_en   (scan_en),
    .scan_in   (scan_in[4*2 +: 2]),
    .scan_out  (scan_out[4*2 +: 2])
  );

  iqc_lane u_lane_5 (
    .clk_dsp   (dsp_clk),
    .rst_dsp_n (dsp_rst_n),
    .win_data  (lane_win[5*24*TAPS +: 24*TAPS]),
    .out_data  (lane_out[5*24 +: 24]),
    .tap_data  (tap_data),
    .tap_index (tap_index),
    .tap_we    (tap_we[5]),
    .tap_swap  (tap_swap),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5*2 +: 2]),
    .scan_out  (scan_out[5*2 +: 2])
  );

  iqc_lane u_lane_6 (
    .clk_dsp   (dsp_clk),
    .rst_dsp_n (dsp_rst_n),
    .win_data  (lane_win[6*24*TAPS +: 24*TAPS]),
    .out_data  (lane_out[6*24 +: 24]),
    .tap_data  (tap_data),
    .tap_index (tap_index),
    .tap_we    (tap_we[6]),
    .tap_swap  (tap_swap),
    .scan_en   (scan_en),
    .scan_in   (scan_in[6*2 +: 2]),
    .scan_out  (scan_out[6*2 +: 2])
  );

  iqc_lane u_lane_7 (
    .clk_dsp   (dsp_clk),
    .rst_dsp_n (dsp_rst_n),
    .win_data  (lane_win[7*24*TAPS +: 24*TAPS]),
    .out_data  (lane_out[7*24 +: 24]),
    .tap_data  (tap_data),
    .tap_index (tap_index),
    .tap_we    (tap_we[7]),
    .tap_swap  (tap_swap),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7*2 +: 2]),
    .scan_out  (scan_out[7*2 +: 2])
  );

  assign scan_out[SCAN_CHAINS-1:16] = '0;

  // DAC OUTPUT REGISTER
  // The lanes clear their tap sets a cycle after the top's reset, and products already in
  // their pipeline drain for four more cycles. The output stays zero until that is done,
  // since a reset pulse of a few cycles would otherwise show old samples after release.
  logic [191:0] dac_q;
  logic [2:0]   flush_q;

  always_ff @(posedge dsp_clk) begin
    if (!dsp_rst_n) begin
      flush_q <= 3'd6;
    end else if (flush_q != 3'd0) begin
      flush_q <= flush_q - 3'd1;
    end
  end

  always_ff @(posedge dsp_clk) begin
    if (!dsp_rst_n || flush_q != 3'd0) begin
      dac_q <= '0;
    end else begin
      dac_q <= lane_out;
    end
  end

  assign dac_data = dac_q;

  // APB BRIDGE
  logic        bridge_req;
  logic        bridge_flush_req;
  logic [15:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_write;
  logic        bridge_ack;
  logic        bridge_flush_ack;
  logic [31:0] bridge_rdata;
  logic        bridge_err;

  iqc_apb_slave u_apb_slave (
    .pclk          (apb_clk),
    .presetn_sync  (apb_rst_n),
    .rst_dsp_n_raw (rst_dsp_n),
    .test_mode     (test_mode),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .req           (bridge_req),
    .flush_req     (bridge_flush_req),
    .hold_addr     (bridge_addr),
    .hold_wdata    (bridge_wdata),
    .hold_write    (bridge_write),
    .ack           (bridge_ack),
    .flush_ack     (bridge_flush_ack),
    .ack_rdata     (bridge_rdata),
    .ack_err       (bridge_err)
  );

  // REGISTERS
  logic                load_start;
  logic [4:0]          load_set;
  logic                cap_start;
  logic [7:0]          lb_delay;
  logic                fit_start;
  logic [4:0]          fit_set;
  logic [3:0]          mu_shift;
  logic [31:0]         lb_gain;
  logic [8*24-1:0]     dc_words;
  logic                load_busy;
  logic                swap_pending;
  logic                load_done;
  logic                load_err;
  logic                cap_busy;
  logic                cap_complete;
  logic                cap_invalid;
  logic                cap_done;
  logic                fit_busy;
  logic                fit_done;
  logic                fit_err;
  logic [5:0]          lag;
  logic                irq_dsp;

  logic                tb_ap_req;
  logic                tb_ap_we;
  logic [10:0]         tb_ap_word;
  logic [63:0]         tb_ap_wdata;
  logic                tb_ap_gnt;
  logic [63:0]         tb_ap_rdata;
  logic                tb_ap_rvalid;

  logic                dc_ap_req;
  logic [6:0]          dc_ap_row;
  logic [1:0]          dc_ap_bank;
  logic                dc_ap_gnt;
  logic [63:0]         dc_ap_rdata;
  logic                dc_ap_rvalid;

  logic                lc_ap_req;
  logic [6:0]          lc_ap_row;
  logic [1:0]          lc_ap_bank;
  logic                lc_ap_gnt;
  logic [63:0]         lc_ap_rdata;
  logic                lc_ap_rvalid;

  iqc_regs #(
    .TAPS (TAPS)
  ) u_regs (
    .clk          (dsp_clk),
    .rst_n        (dsp_rst_n),
    .req          (bridge_req),
    .flush_req    (bridge_flush_req),
    .hold_addr    (bridge_addr),
    .hold_wdata   (bridge_wdata),
    .hold_write   (bridge_write),
    .ack          (bridge_ack),
    .flush_ack    (bridge_flush_ack),
    .ack_rdata    (bridge_rdata),
    .ack_err      (bridge_err),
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
    .cap_done     (cap_done),
    .fit_busy     (fit_busy),
    .fit_done     (fit_done),
    .fit_err      (fit_err),
    .lag          (lag),
    .ap_req       (tb_ap_req),
    .ap_we        (tb_ap_we),
    .ap_word      (tb_ap_word),
    .ap_wdata     (tb_ap_wdata),
    .ap_gnt       (tb_ap_gnt),
    .ap_rdata     (tb_ap_rdata),
    .ap_rvalid    (tb_ap_rvalid),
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
    .irq_dsp      (irq_dsp)
  );

  // INTERRUPT
  logic irq_apb;
  logic irq_q;

  iqc_sync u_irq_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (irq_dsp),
    .q     (irq_apb)
  );

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_apb;
    end
  end

  assign irq = irq_q;

  // TAP BANKS AND LOADER
  logic                ld_req;
  logic [10:0]         ld_word;
  logic [TAPS*64-1:0]  ld_rdata;
  logic                ld_rvalid;

  logic                tb_en_req;
  logic                tb_en_we;
  logic [10:0]         tb_en_word;
  logic [63:0]         tb_en_wdata;
  logic                tb_en_gnt;
  logic [63:0]         tb_en_rdata;
  logic                tb_en_rvalid;

  iqc_tap_banks #(
    .TAPS (TAPS)
  ) u_tap_banks (
    .clk       (dsp_clk),
    .rst_n     (dsp_rst_n),
    .ld_req    (ld_req),
    .ld_word   (ld_word),
    .ld_rdata  (ld_rdata),
    .ld_rvalid (ld_rvalid),
    .en_req    (tb_en_req),
    .en_we     (tb_en_we),
    .en_word   (tb_en_word),
    .en_wdata  (tb_en_wdata),
    .en_gnt    (tb_en_gnt),
    .en_rdata  (tb_en_rdata),
    .en_rvalid (tb_en_rvalid),
    .ap_req    (tb_ap_req),
    .ap_we     (tb_ap_we),
    .ap_word   (tb_ap_word),
    .ap_wdata  (tb_ap_wdata),
    .ap_gnt    (tb_ap_gnt),
    .ap_rdata  (tb_ap_rdata),
    .ap_rvalid (tb_ap_rvalid)
  );

  iqc_tap_loader #(
    .TAPS (TAPS)
  ) u_tap_loader (
    .clk          (dsp_clk),
    .rst_n        (dsp_rst_n),
    .load_start   (load_start),
    .load_set     (load_set),
    .dc_words     (dc_words),
    .frame_in     (frame_in),
    .ld_req       (ld_req),
    .ld_word      (ld_word),
    .ld_rdata     (ld_rdata),
    .ld_rvalid    (ld_rvalid),
    .tap_data     (tap_data),
    .tap_index    (tap_index),
    .tap_we       (tap_we),
    .tap_swap     (tap_swap),
    .load_busy    (load_busy),
    .swap_pending (swap_pending),
    .load_done    (load_done),
    .load_err     (load_err)
  );

  // CAPTURES
  logic                dc_en_req;
  logic [6:0]          dc_en_row;
  logic                dc_en_gnt;
  logic [191:0]        dc_en_rdata;
  logic                dc_en_rvalid;
  logic                dac_cap_busy;
  logic                dac_cap_done;

  logic                lc_en_req;
  logic [6:0]          lc_en_row;
  logic [191:0]        lc_en_rdata;
  logic                lc_en_rvalid;
  logic                lb_cap_busy;
  logic                lb_cap_complete;
  logic                lb_cap_invalid;

  iqc_dac_capture u_dac_capture (
    .clk       (dsp_clk),
    .rst_n     (dsp_rst_n),
    .cap_start (cap_start),
    .dac_vec   (dac_q),
    .en_req    (dc_en_req),
    .en_row    (dc_en_row),
    .en_gnt    (dc_en_gnt),
    .en_rdata  (dc_en_rdata),
    .en_rvalid (dc_en_rvalid),
    .ap_req    (dc_ap_req),
    .ap_row    (dc_ap_row),
    .ap_bank   (dc_ap_bank),
    .ap_gnt    (dc_ap_gnt),
    .ap_rdata  (dc_ap_rdata),
    .ap_rvalid (dc_ap_rvalid),
    .busy      (dac_cap_busy),
    .done      (dac_cap_done)
  );

  iqc_lb_capture u_lb_capture (
    .clk           (dsp_clk),
    .rst_n         (dsp_rst_n),
    .clk_obs       (obs_clk),
    .rst_obs_n     (obs_rst_n),
    .rst_obs_raw_n (rst_obs_n),
    .test_mode     (test_mode),
    .lb_data       (lb_data),
    .lb_valid      (lb_valid),
    .cap_start     (cap_start),
    .lb_delay      (lb_delay),
    .en_req        (lc_en_req),
    .en_row        (lc_en_row),
    .en_rdata      (lc_en_rdata),
    .en_rvalid     (lc_en_rvalid),
    .ap_req        (lc_ap_req),
    .ap_row        (lc_ap_row),
    .ap_bank       (lc_ap_bank),
    .ap_gnt        (lc_ap_gnt),
    .ap_rdata      (lc_ap_rdata),
    .ap_rvalid     (lc_ap_rvalid),
    .busy          (lb_cap_busy),
    .complete      (lb_cap_complete),
    .invalid       (lb_cap_invalid)
  );

  // CAPTURE STATUS
  logic cap_complete_q;

  assign cap_busy = dac_cap_busy | lb_cap_busy;
  assign cap_complete = dac_cap_done & lb_cap_complete;
  assign cap_invalid = lb_cap_invalid;

  always_ff @(posedge dsp_clk) begin
    if (!dsp_rst_n) begin
      cap_complete_q <= 1'b0;
    end else begin
      cap_complete_q <= cap_complete;
    end
  end

  assign cap_done = cap_complete & !cap_complete_q;

  // ENGINE
  logic cap_ok;

  assign cap_ok = cap_complete & !cap_invalid & !cap_busy;

  iqc_engine #(
    .TAPS (TAPS)
  ) u_engine (
    .clk       (dsp_clk),
    .rst_n     (dsp_rst_n),
    .fit_start (fit_start),
    .fit_set   (fit_set),
    .mu_shift  (mu_shift),
    .lb_gain   (lb_gain),
    .cap_ok    (cap_ok),
    .dc_req    (dc_en_req),
    .dc_row    (dc_en_row),
    .dc_gnt    (dc_en_gnt),
    .dc_rdata  (dc_en_rdata),
    .dc_rvalid (dc_en_rvalid),
    .lc_req    (lc_en_req),
    .lc_row    (lc_en_row),
    .lc_rdata  (lc_en_rdata),
    .lc_rvalid (lc_en_rvalid),
    .en_req    (tb_en_req),
    .en_we     (tb_en_we),
    .en_word   (tb_en_word),
    .en_wdata  (tb_en_wdata),
    .en_gnt    (tb_en_gnt),
    .en_rdata  (tb_en_rdata),
    .en_rvalid (tb_en_rvalid),
    .fit_busy  (fit_busy),
    .fit_done  (fit_done),
    .fit_err   (fit_err),
    .lag       (lag)
  );

endmodule
