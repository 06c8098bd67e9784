# iqc_top at SS, constraints constraints/iqc_top.sdc, endpoints under 300 ps of setup slack
# group, worst slack ps, endpoints under the limit, worst path start, worst path end
u_regs.ack_rdata_q,3.3,34,u_tap_banks.ap_read_q[2]$_DFF_P_/QN,u_regs.ack_rdata_q[11]$_DFFE_PP_/D
u_engine.u_sequencer.lane_word_q,32.0,11,u_regs.fit_start_q$_DFF_P_/QN,u_engine.u_sequencer.lane_word_q[8]$_DFFE_PP_/D
u_lane_*/total_q,32.0,128,u_lane_3/tree_sum_q[0][4]$_DFF_P_/QN,u_lane_3/total_q[0][17]$_DFF_P_/D
u_regs.capture_row_q,33.5,5,u_regs.u_addr_sync.sync_q[1][4]$_DFF_P_/QN,u_regs.capture_row_q[4]$_DFFE_PP_/D
u_lane_*/tree_sum_q,38.9,320,u_lane_1/product_carry_q[1][4][7]$_DFF_P_/QN,u_lane_1/tree_sum_q[1][8]$_DFF_P_/D
u_engine.u_multiply.product_re,41.3,18,u_engine.u_multiply.rr_low_q[7]$_DFF_P_/QN,u_engine.u_multiply.product_re[18]$_DFF_P_/D
u_window.in_q$_SDFF_PP0_,43.0,192,smp_valid,u_window.in_q[162]$_SDFF_PP0_/D
u_engine.u_window.u_gain.ir_low_q,45.5,15,u_engine.u_fetch.u_sample_q[15]$_DFFE_PP_/QN,u_engine.u_window.u_gain.ir_low_q[21]$_DFF_P_/D
u_tap_loader.tap_data_q,47.1,40,u_tap_loader.raw_q[3]$_DFFE_PP_/QN,u_tap_loader.tap_data_q[11]$_DFFE_PP_/D
u_engine.u_multiply.ri_high_q,47.3,14,u_engine.operand_b_q[7]$_DFFE_PP_/QN,u_engine.u_multiply.ri_high_q[20]$_DFF_P_/D
u_engine.u_window.u_gain.ri_low_q,49.3,15,u_engine.u_fetch.u_sample_q[1]$_DFFE_PP_/QN,u_engine.u_window.u_gain.ri_low_q[21]$_DFF_P_/D
u_engine.u_window.u_gain.ri_high_q,51.1,15,u_engine.u_fetch.u_sample_q[6]$_DFFE_PP_/QN,u_engine.u_window.u_gain.ri_high_q[20]$_DFF_P_/D
u_engine.u_multiply.rr_high_q,52.3,15,u_engine.operand_b_q[20]$_DFFE_PP_/QN,u_engine.u_multiply.rr_high_q[20]$_DFF_P_/D
dac_q,53.7,190,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,dac_q[83]$_DFF_P_/D
u_engine.u_window.u_gain.rr_low_q,53.7,14,u_engine.u_fetch.u_sample_q[15]$_DFFE_PP_/QN,u_engine.u_window.u_gain.rr_low_q[21]$_DFF_P_/D
u_engine.u_window.u_gain.ir_high_q,54.2,15,u_engine.u_fetch.u_sample_q[19]$_DFFE_PP_/QN,u_engine.u_window.u_gain.ir_high_q[20]$_DFF_P_/D
u_engine.u_window.u_gain.ii_high_q,54.4,13,u_engine.gain_q[1]$_DFFE_PP_/QN,u_engine.u_window.u_gain.ii_high_q[20]$_DFF_P_/D
u_engine.u_multiply.ii_high_q,56.0,15,u_engine.operand_b_q[9]$_DFFE_PP_/QN,u_engine.u_multiply.ii_high_q[20]$_DFF_P_/D
u_engine.u_window.u_gain.ii_low_q,56.1,16,u_engine.u_fetch.u_sample_q[1]$_DFFE_PP_/QN,u_engine.u_window.u_gain.ii_low_q[21]$_DFF_P_/D
u_engine.u_multiply.product_im,56.5,18,u_engine.u_multiply.ir_low_q[6]$_DFF_P_/QN,u_engine.u_multiply.product_im[20]$_DFF_P_/D
u_lane_*/tree_carry_q,58.9,336,u_lane_3/product_carry_q[1][4][7]$_DFF_P_/QN,u_lane_3/tree_carry_q[1][9]$_DFF_P_/D
u_engine.u_window.u_gain.product_re,59.1,12,u_engine.u_window.u_gain.ii_low_q[1]$_DFF_P_/QN,u_engine.u_window.u_gain.product_re[14]$_DFF_P_/D
u_engine.u_window.u_gain.rr_high_q,59.8,14,u_engine.u_fetch.u_sample_q[21]$_DFFE_PP_/QN,u_engine.u_window.u_gain.rr_high_q[20]$_DFF_P_/D
u_tap_banks.g_bank.u_sram.u_ram/addr_in,60.0,40,u_tap_banks.ld_row_q[1]$_DFFE_PP_/QN,u_tap_banks.g_bank[3].u_sram.u_ram/addr_in[7]
u_tap_banks.g_bank.u_sram.u_ram/wd_in,60.1,320,u_engine.u_sequencer.en_word_q[5]$_DFFE_PP_/QN,u_tap_banks.g_bank[4].u_sram.u_ram/wd_in[41]
u_engine.u_lag_select.metric_q,62.1,19,u_engine.u_accumulator.sum_im[0]$_DFF_P_/QN,u_engine.u_lag_select.metric_q[27]$_DFF_P_/D
u_engine.u_multiply.ir_high_q,62.9,14,u_engine.operand_b_q[19]$_DFFE_PP_/QN,u_engine.u_multiply.ir_high_q[20]$_DFF_P_/D
u_engine.operand_a_q,64.3,32,u_engine.u_accumulator.sum_re[1]$_DFF_P_/QN,u_engine.operand_a_q[30]$_DFFE_PP_/D
u_engine.u_window.u_gain.product_im,65.5,13,u_engine.u_window.u_gain.ir_high_q[0]$_DFF_P_/QN,u_engine.u_window.u_gain.product_im[13]$_DFF_P_/D
u_engine.u_multiply.rr_low_q,65.5,15,u_engine.operand_b_q[13]$_DFFE_PP_/QN,u_engine.u_multiply.rr_low_q[21]$_DFF_P_/D
u_engine.u_multiply.ii_low_q,65.6,14,u_engine.operand_b_q[3]$_DFFE_PP_/QN,u_engine.u_multiply.ii_low_q[21]$_DFF_P_/D
u_engine.u_multiply.ir_low_q,67.0,14,u_engine.operand_b_q[13]$_DFFE_PP_/QN,u_engine.u_multiply.ir_low_q[19]$_DFF_P_/D
u_engine.u_sequencer.state_q,69.0,4,u_engine.u_sequencer.en_req_q$_DFFE_PP_/QN,u_engine.u_sequencer.state_q[3]$_DFFE_PP_/D
u_regs.loop_req_q,69.3,1,u_regs.window_word_q[7]$_DFFE_PP_/QN,u_regs.loop_req_q$_DFFE_PP_/D
u_engine.u_gradient_ring.ring_im_q,70.6,28,u_engine.u_multiply.product_im[0]$_DFF_P_/QN,u_engine.u_gradient_ring.ring_im_q[0][21]$_DFFE_PP_/D
u_engine.u_coefficients.coefficient_re_q,71.0,192,u_engine.u_coefficients.update_term_q[3]$_DFFE_PP_/QN,u_engine.u_coefficients.coefficient_re_q[2][0]$_DFFE_PP_/D
u_engine.u_sequencer.en_word_q,71.3,11,u_engine.u_sequencer.en_req_q$_DFFE_PP_/QN,u_engine.u_sequencer.en_word_q[2]$_DFFE_PP_/D
u_engine.u_coefficients.coefficient_im_q,72.0,193,u_engine.u_coefficients.update_term_q[2]$_DFFE_PP_/QN,u_engine.u_coefficients.coefficient_im_q[9][4]$_DFFE_PP_/D
u_tap_banks.ld_row_q,72.3,8,u_tap_loader.ld_word_q[9]$_DFFE_PP_/QN,u_tap_banks.ld_row_q[7]$_DFFE_PP_/D
u_engine.u_gradient_ring.ring_re_q,75.9,30,u_engine.u_gradient_ring.ring_re_q[11][0]$_DFFE_PP_/QN,u_engine.u_gradient_ring.ring_re_q[0][20]$_DFFE_PP_/D
u_engine.u_accumulator.sum_im,77.4,28,u_engine.term_clear_q$_DFF_P_/QN,u_engine.u_accumulator.sum_im[9]$_DFF_P_/D
u_engine.u_coefficients.step_im_q,79.7,26,u_engine.u_gradient_ring.ring_im_q[0][2]$_DFFE_PP_/QN,u_engine.u_coefficients.step_im_q[6]$_DFF_P_/D
u_dac_capture.ap_rvalid_q,85.2,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_dac_capture.ap_rvalid_q$_DFF_P_/D
u_engine.u_coefficients.step_re_q,85.5,26,u_engine.mu_q[2]$_DFFE_PP_/QN,u_engine.u_coefficients.step_re_q[4]$_DFF_P_/D
u_regs.dc_q,88.1,192,u_regs.u_write_sync.sync_q[1]$_DFF_P_/QN,u_regs.dc_q[0][15]$_DFFE_PP_/D
u_lb_capture.u_writer.lb_data_q,92.0,192,lb_data[91],u_lb_capture.u_writer.lb_data_q[91]$_DFFE_PP_/D
u_engine.u_sequencer.error_q,92.1,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_sequencer.error_q$_DFF_P_/D
u_regs.mu_shift_q,93.2,4,u_regs.u_write_sync.sync_q[1]$_DFF_P_/QN,u_regs.mu_shift_q[2]$_DFFE_PP_/D
u_engine.mu_q,97.8,4,u_regs.fit_start_q$_DFF_P_/QN,u_engine.mu_q[2]$_DFFE_PP_/D
u_lb_capture.gen_bank.u_bank.u_ram/ren_in,98.8,3,u_regs.window_row_q[2]$_DFFE_PP_/QN,u_lb_capture.gen_bank[0].u_bank.u_ram/ren_in
u_tap_banks.en_read_q,106.3,1,u_engine.u_sequencer.en_req_q$_DFFE_PP_/QN,u_tap_banks.en_read_q[1]$_DFF_P_/D
u_lane_*/product_sum_q,106.8,3104,u_lane_2/win_q[69]$_DFF_P_/QN,u_lane_2/product_sum_q[1][4][10]$_DFF_P_/D
u_lane_*/rst_dsp_n_q,107.3,5,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_lane_5/rst_dsp_n_q$_DFF_P_/D
u_engine.u_sequencer.busy_q,108.1,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_sequencer.busy_q$_DFFE_PP_/D
u_lb_capture.invalid_q,108.4,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_lb_capture.invalid_q$_DFFE_PP_/D
u_engine.u_multiply.ri_low_q,108.6,15,u_engine.operand_b_q[1]$_DFFE_PP_/QN,u_engine.u_multiply.ri_low_q[16]$_DFF_P_/D
u_regs.state_q,109.5,3,u_regs.window_word_q[7]$_DFFE_PP_/QN,u_regs.state_q[2]$_DFFE_PP_/D
u_tap_banks.g_bank.u_sram.u_ram/we_in,110.2,5,u_regs.window_word_q[7]$_DFFE_PP_/QN,u_tap_banks.g_bank[2].u_sram.u_ram/we_in
u_engine.u_accumulator.sum_re,111.4,28,u_engine.term_clear_q$_DFF_P_/QN,u_engine.u_accumulator.sum_re[19]$_DFF_P_/D
u_engine.u_sequencer.request_tap_q,113.3,3,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_sequencer.request_tap_q[0]$_DFFE_PP_/D
u_tap_loader.raw_q,114.3,289,u_tap_loader.send_q$_DFFE_PP_/QN,u_tap_loader.raw_q[29]$_DFFE_PP_/D
u_regs.dac_req_q,115.4,1,u_regs.window_word_q[7]$_DFFE_PP_/QN,u_regs.dac_req_q$_DFFE_PP_/D
u_tap_banks.bank_read_q,118.9,5,u_engine.u_sequencer.en_word_q[5]$_DFFE_PP_/QN,u_tap_banks.bank_read_q[3]$_DFF_P_/D
u_dac_capture.gen_bank.u_bank.u_ram/ce_in,120.8,3,u_dac_capture.writing_q$_DFFE_PP_/QN,u_dac_capture.gen_bank[0].u_bank.u_ram/ce_in
u_regs.ack_err_q,121.8,1,u_regs.window_word_q[7]$_DFFE_PP_/QN,u_regs.ack_err_q$_DFFE_PP_/D
u_engine.gain_q,121.9,32,u_regs.lb_gain_q[0]$_DFFE_PP_/QN,u_engine.gain_q[0]$_DFFE_PP_/D
u_tap_banks.bank_rdata_q,123.5,109,u_tap_banks.bank_read_q[0]$_DFF_P_/QN,u_tap_banks.bank_rdata_q[1]$_DFFE_PP_/D
u_lane_*/win_q,125.9,24,u_window.lane_win[1147]$_DFF_P_/QN,u_lane_7/win_q[139]$_DFF_P_/D
clip_event_q,126.4,6,u_lane_1/out_data[2]$_DFF_P_/QN,clip_event_q[1]$_DFF_P_/D
u_engine.u_sequencer.en_req_q,126.7,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_sequencer.en_req_q$_DFFE_PP_/D
u_lane_*/product_carry_q,126.8,2920,u_lane_6/win_q[67]$_DFF_P_/QN,u_lane_6/product_carry_q[1][4][13]$_DFF_P_/D
u_lane_*/tap_data_q,126.8,84,u_tap_loader.tap_data_q[32]$_DFFE_PP_/QN,u_lane_0/tap_data_q[32]$_DFF_P_/D
u_engine.u_fetch.u_index_q,129.0,10,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_fetch.u_index_q[6]$_DFFE_PP_/D
u_engine.u_lag_select.best_metric_q,129.3,28,u_engine.u_lag_select.best_metric_q[0]$_DFFE_PP_/QN,u_engine.u_lag_select.best_metric_q[20]$_DFFE_PP_/D
u_dac_capture.vector_q,130.0,135,dac_q[159]$_DFF_P_/QN,u_dac_capture.vector_q[159]$_DFFE_PP_/D
u_engine.u_sequencer.term_q,130.7,4,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_sequencer.term_q[0]$_DFFE_PP_/D
u_lb_capture.ap_rvalid_q,132.3,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_lb_capture.ap_rvalid_q$_DFF_P_/D
spare_dac_capture,135.3,1,clip_event_q[0]$_DFF_P_/QN,spare_dac_capture_17/D
u_regs.tap_req_q,135.4,1,u_regs.window_word_q[7]$_DFFE_PP_/QN,u_regs.tap_req_q$_DFFE_PP_/D
u_tap_banks.ld_first_q,137.8,3,u_tap_loader.ld_word_q[9]$_DFFE_PP_/QN,u_tap_banks.ld_first_q[2]$_DFFE_PP_/D
u_tap_banks.g_bank.u_sram.u_ram/ce_in,138.4,5,u_regs.window_word_q[7]$_DFFE_PP_/QN,u_tap_banks.g_bank[1].u_sram.u_ram/ce_in
u_engine.u_fetch.state_q,140.5,2,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_fetch.state_q[0]$_DFFE_PP_/D
u_lane_*/tap_we_q$_SDFF_PP0_,141.1,2,u_tap_loader.tap_we_q[0]$_DFF_P_/QN,u_lane_0/tap_we_q$_SDFF_PP0_/D
u_regs.window_wdata_q,144.2,37,u_regs.target_q[0]$_DFFE_PP_/QN,u_regs.window_wdata_q[33]$_DFFE_PP_/D
u_engine.u_lag_select.lag_q,144.4,6,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_lag_select.lag_q[2]$_DFFE_PP_/D
u_lb_capture.ap_read_q,148.1,1,u_engine.u_fetch.lc_req_q$_DFFE_PP_/QN,u_lb_capture.ap_read_q$_DFF_P_/D
u_lb_capture.ap_bank_q,148.3,2,u_engine.u_fetch.lc_req_q$_DFFE_PP_/QN,u_lb_capture.ap_bank_q[0]$_DFFE_PP_/D
u_lb_capture.delay_q,149.2,4,u_regs.lb_delay_q[6]$_DFFE_PP_/QN,u_lb_capture.delay_q[6]$_DFFE_PP_/D
u_tap_banks.g_extra_words.early_q,152.6,64,u_tap_banks.ld_stage_q[3]$_DFF_P_/QN,u_tap_banks.g_extra_words.early_q[63]$_DFFE_PP_/D
u_lb_capture.readable_q,153.2,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_lb_capture.readable_q$_DFFE_PP_/D
u_dac_capture.done_q,156.3,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_dac_capture.done_q$_DFFE_PP_/D
u_lb_capture.enable_q,157.5,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_lb_capture.enable_q$_DFFE_PP_/D
u_regs.lb_gain_q,157.7,28,u_regs.u_write_sync.sync_q[1]$_DFF_P_/QN,u_regs.lb_gain_q[14]$_DFFE_PP_/D
u_lb_capture.complete_q,158.6,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_lb_capture.complete_q$_DFFE_PP_/D
u_regs.cap_start_q,159.1,1,u_engine.u_sequencer.busy_q$_DFFE_PP_/QN,u_regs.cap_start_q$_DFF_P_/D
u_tap_banks.ap_read_q,163.2,1,u_engine.u_sequencer.en_word_q[5]$_DFFE_PP_/QN,u_tap_banks.ap_read_q[1]$_DFF_P_/D
u_lb_capture.u_writer.lb_valid_q,166.0,1,lb_valid,u_lb_capture.u_writer.lb_valid_q$_DFFE_PP_/D
u_regs.status_q,174.8,4,u_engine.u_sequencer.busy_q$_DFFE_PP_/QN,u_regs.status_q[4]$_DFF_P_/D
u_lb_capture.ap_rdata_q,177.4,37,u_lb_capture.allowed_q$_DFF_P_/QN,u_lb_capture.ap_rdata_q[23]$_DFFE_PP_/D
u_engine.u_fetch.d_index_q,179.5,10,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_fetch.d_index_q[9]$_DFFE_PP_/D
u_regs.holding_q,180.7,32,u_regs.state_q[0]$_DFFE_PP_/QN,u_regs.holding_q[27]$_DFFE_PP_/D
u_engine.u_fetch.lc_req_q,181.5,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_fetch.lc_req_q$_DFFE_PP_/D
u_engine.u_fetch.dc_req_q,182.6,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_fetch.dc_req_q$_DFFE_PP_/D
u_engine.u_fetch.tap_q,184.5,3,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_fetch.tap_q[0]$_DFFE_PP_/D
u_engine.u_fetch.window_q,188.5,7,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_fetch.window_q[4]$_DFFE_PP_/D
u_engine.u_window.window_q,189.1,141,u_engine.u_sequencer.state_q[2]$_DFFE_PP_/QN,u_engine.u_window.window_q[26]$_DFFE_PP_/D
u_lb_capture.gen_bank.u_bank.u_ram/raddr_in,189.5,17,u_regs.window_row_q[0]$_DFFE_PP_/QN,u_lb_capture.gen_bank[0].u_bank.u_ram/raddr_in[0]
u_dac_capture.writing_q,189.6,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_dac_capture.writing_q$_DFFE_PP_/D
u_engine.operand_b_q,189.8,24,u_engine.u_sequencer.state_q[3]$_DFFE_PP_/QN,u_engine.operand_b_q[21]$_DFFE_PP_/D
u_dac_capture.gen_bank.u_bank.u_ram/addr_in,190.2,16,u_regs.window_row_q[0]$_DFFE_PP_/QN,u_dac_capture.gen_bank[0].u_bank.u_ram/addr_in[0]
dac_data,194.9,82,dac_q[75]$_DFF_P_/QN,dac_data[75]
u_dac_capture.start_q,198.7,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_dac_capture.start_q[0]$_DFF_P_/D
u_engine.u_sequencer.sample_q,200.8,7,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_sequencer.sample_q[4]$_DFFE_PP_/D
u_engine.u_lag_select.best_lag_q,201.3,6,u_engine.u_lag_select.best_metric_q[0]$_DFFE_PP_/QN,u_engine.u_lag_select.best_lag_q[2]$_DFFE_PP_/D
u_window.frame_q,204.4,1,smp_frame,u_window.frame_q$_DFF_P_/D
u_engine.u_sequencer.return_tap_q,204.7,3,u_engine.u_sequencer.en_req_q$_DFFE_PP_/QN,u_engine.u_sequencer.return_tap_q[2]$_DFFE_PP_/D
u_engine.operand_conj_q,206.3,1,u_engine.u_sequencer.state_q[2]$_DFFE_PP_/QN,u_engine.operand_conj_q$_DFFE_PP_/D
u_engine.u_sequencer.done_q,208.6,2,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_sequencer.done_q$_DFF_P_/D
u_engine.u_sequencer.en_we_q,210.1,1,u_engine.u_sequencer.en_req_q$_DFFE_PP_/QN,u_engine.u_sequencer.en_we_q$_DFFE_PP_/D
u_engine.u_fetch.lag_count_q,210.3,5,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_fetch.lag_count_q[4]$_DFFE_PP_/D
u_lb_capture.state_q,215.3,2,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_lb_capture.state_q[0]$_DFFE_PP_/D
u_dac_capture.ap_bank_q,217.3,2,u_regs.window_bank_q[0]$_DFFE_PP_/QN,u_dac_capture.ap_bank_q[0]$_DFFE_PP_/D
u_engine.u_fetch.lane_q,217.8,3,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_fetch.lane_q[0]$_DFFE_PP_/D
u_regs.fit_set_q,218.5,5,u_regs.u_write_sync.sync_q[1]$_DFF_P_/QN,u_regs.fit_set_q[2]$_DFFE_PP_/D
u_tap_loader.ld_word_q,219.0,10,u_tap_loader.send_q$_DFFE_PP_/QN,u_tap_loader.ld_word_q[3]$_DFFE_PP_/D
u_engine.u_fetch.u_sample_q,220.0,16,u_engine.u_fetch.return_u_select_q[0]$_DFF_P_/QN,u_engine.u_fetch.u_sample_q[7]$_DFFE_PP_/D
u_lb_capture.allowed_q,221.0,1,u_regs.window_row_q[2]$_DFFE_PP_/QN,u_lb_capture.allowed_q$_DFF_P_/D
u_window.lane_win,222.8,17,u_window.in_q[1]$_SDFF_PP0_/QN,u_window.lane_win[985]$_DFF_P_/D
u_engine.u_lag_select.done_q,225.0,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_lag_select.done_q$_DFF_P_/D
u_window.hist_q,228.4,8,u_window.vec_q[149]$_DFF_P_/QN,u_window.hist_q[29]$_DFF_P_/D
u_engine.u_sequencer.lane_q,229.8,3,u_engine.u_sequencer.en_req_q$_DFFE_PP_/QN,u_engine.u_sequencer.lane_q[1]$_DFFE_PP_/D
u_regs.window_row_q,232.0,6,u_engine.u_coefficients.coefficient_re_q[10][10]$_DFFE_PP_/QN,u_regs.window_row_q[2]$_DFFE_PP_/SI
u_lb_capture.lower_count_q,232.7,4,u_regs.cap_start_q$_DFF_P_/QN,u_lb_capture.lower_count_q[2]$_DFFE_PP_/D
u_tap_banks.ld_stage_q,236.4,1,u_tap_banks.ld_stage_q[3]$_DFF_P_/QN,u_tap_banks.ld_stage_q[4]$_DFF_P_/D
u_regs.target_q,236.5,1,u_regs.u_addr_sync.sync_q[1][4]$_DFF_P_/QN,u_regs.target_q[0]$_DFFE_PP_/D
u_engine.operand_last_q,239.4,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.operand_last_q$_DFF_P_/D
u_regs.fit_start_q,240.9,1,u_regs.u_wdata_sync.sync_q[1][20]$_DFF_P_/QN,u_regs.fit_start_q$_DFF_P_/D
u_engine.u_fetch.sample_valid_q,242.6,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_fetch.sample_valid_q$_DFF_P_/D
u_dac_capture.ap_read_q,243.3,1,u_dac_capture.writing_q$_DFFE_PP_/QN,u_dac_capture.ap_read_q$_DFF_P_/D
u_lb_capture.en_rvalid_q,244.9,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_lb_capture.en_rvalid_q$_DFF_P_/D
u_engine.operand_ring_q,247.4,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.operand_ring_q$_DFF_P_/D
u_engine.u_window.target_q,248.4,19,u_engine.u_sequencer.state_q[2]$_DFFE_PP_/QN,u_engine.u_window.target_q[23]$_DFFE_PP_/D
u_engine.u_fetch.pending_valid_q,251.3,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_fetch.pending_valid_q$_DFF_P_/D
u_lb_capture.en_read_q,252.7,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_lb_capture.en_read_q$_DFF_P_/D
u_regs.irq_en_q,252.8,6,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_regs.irq_en_q[0]$_DFFE_PP_/D
u_regs.lb_delay_q,252.9,8,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_regs.lb_delay_q[6]$_DFFE_PP_/D
u_lane_*/u_tap_sets.g_shadow.word_q$_SDFF_PP0_,253.2,24,u_lane_3/rst_dsp_n_q$_DFF_P_/QN,u_lane_3/u_tap_sets.g_shadow[5].word_q[19]$_SDFF_PP0_/D
u_engine.u_sequencer.lag_start_q,257.4,1,u_regs.fit_start_q$_DFF_P_/QN,u_engine.u_sequencer.lag_start_q$_DFF_P_/D
cap_complete_q,259.7,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,cap_complete_q$_DFF_P_/D
u_lane_*/out_data,260.1,176,u_lane_7/total_q[0][2]$_DFF_P_/QN,u_lane_7/out_data[13]$_DFF_P_/D
u_regs.window_we_q,267.1,1,u_regs.target_q[0]$_DFFE_PP_/QN,u_regs.window_we_q$_DFFE_PP_/D
u_lane_*/u_tap_sets.shadow_dc$_SDFF_PP0_,274.4,8,u_lane_2/rst_dsp_n_q$_DFF_P_/QN,u_lane_2/u_tap_sets.shadow_dc[19]$_SDFF_PP0_/D
u_dac_capture.row_q,275.2,4,u_dac_capture.start_q[1]$_DFF_P_/QN,u_dac_capture.row_q[0]$_DFFE_PP_/D
u_engine.u_fetch.d_sample_q,275.4,3,u_engine.u_fetch.return_d_select_q[1]$_DFF_P_/QN,u_engine.u_fetch.d_sample_q[7]$_DFFE_PP_/D
flush_q,277.0,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,flush_q[1]$_DFFE_PP_/D
u_apb_slave.u_rdata_sync.sync_q,277.6,1,u_regs.ack_rdata_q[8]$_DFFE_PP_/QN,u_apb_slave.u_rdata_sync.sync_q[0][8]$_DFF_P_/D
u_regs.window_bank_q,279.8,2,u_regs.target_q[0]$_DFFE_PP_/QN,u_regs.window_bank_q[0]$_DFFE_PP_/D
u_regs.load_set_q,283.3,5,u_regs.u_write_sync.sync_q[1]$_DFF_P_/QN,u_regs.load_set_q[1]$_DFFE_PP_/D
u_tap_loader.lane_q,287.2,2,u_tap_loader.send_q$_DFFE_PP_/QN,u_tap_loader.lane_q[2]$_DFFE_PP_/D
u_lb_capture.gen_bank.u_bank.u_ram/wen_in,287.8,1,u_lb_capture.u_writer.u_enable_sync.sync_q[2]$_DFF_P_/QN,u_lb_capture.gen_bank[0].u_bank.u_ram/wen_in
u_regs.fit_refused_q,287.9,1,u_regs.u_wdata_sync.sync_q[1][20]$_DFF_P_/QN,u_regs.fit_refused_q$_DFF_P_/D
u_tap_loader.tap_we_q,288.2,3,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_tap_loader.tap_we_q[3]$_DFF_P_/D
u_regs.load_start_q,293.2,1,u_regs.u_wdata_sync.sync_q[1][3]$_DFF_P_/QN,u_regs.load_start_q$_DFF_P_/D
u_lane_*/u_tap_sets.active_taps$_SDFF_PP0_,298.3,24,u_lane_3/rst_dsp_n_q$_DFF_P_/QN,u_lane_3/u_tap_sets.active_taps[4][31]$_SDFF_PP0_/D
