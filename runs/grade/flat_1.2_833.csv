# iqc_top at SS, constraints constraints/iqc_top_1200.sdc, endpoints under 300 ps of setup slack
# group, worst slack ps, endpoints under the limit, worst path start, worst path end
u_regs.ack_rdata_q,-104.6,34,u_tap_banks.ap_read_q[2]$_DFF_P_/QN,u_regs.ack_rdata_q[11]$_DFFE_PP_/D
u_engine.u_sequencer.lane_word_q,-75.9,11,u_regs.fit_start_q$_DFF_P_/QN,u_engine.u_sequencer.lane_word_q[8]$_DFFE_PP_/D
u_lane_*/total_q,-75.9,184,u_lane_3/tree_sum_q[0][4]$_DFF_P_/QN,u_lane_3/total_q[0][17]$_DFF_P_/D
u_regs.capture_row_q,-74.3,6,u_regs.u_addr_sync.sync_q[1][4]$_DFF_P_/QN,u_regs.capture_row_q[4]$_DFFE_PP_/D
u_lane_*/tree_sum_q,-68.9,336,u_lane_6/product_carry_q[1][4][7]$_DFF_P_/QN,u_lane_6/tree_sum_q[1][8]$_DFF_P_/D
u_engine.u_multiply.product_re,-66.5,21,u_engine.u_multiply.rr_low_q[7]$_DFF_P_/QN,u_engine.u_multiply.product_re[18]$_DFF_P_/D
u_window.in_q$_SDFF_PP0_,-64.9,192,smp_valid,u_window.in_q[162]$_SDFF_PP0_/D
u_engine.u_window.u_gain.ir_low_q,-62.4,17,u_engine.u_fetch.u_sample_q[15]$_DFFE_PP_/QN,u_engine.u_window.u_gain.ir_low_q[21]$_DFF_P_/D
u_tap_loader.tap_data_q,-60.7,40,u_tap_loader.raw_q[3]$_DFFE_PP_/QN,u_tap_loader.tap_data_q[11]$_DFFE_PP_/D
u_engine.u_multiply.ri_high_q,-60.5,17,u_engine.operand_b_q[7]$_DFFE_PP_/QN,u_engine.u_multiply.ri_high_q[20]$_DFF_P_/D
u_engine.u_window.u_gain.ri_low_q,-58.6,17,u_engine.u_fetch.u_sample_q[1]$_DFFE_PP_/QN,u_engine.u_window.u_gain.ri_low_q[21]$_DFF_P_/D
u_engine.u_window.u_gain.ri_high_q,-56.8,18,u_engine.u_fetch.u_sample_q[6]$_DFFE_PP_/QN,u_engine.u_window.u_gain.ri_high_q[20]$_DFF_P_/D
u_engine.u_multiply.rr_high_q,-55.5,17,u_engine.operand_b_q[20]$_DFFE_PP_/QN,u_engine.u_multiply.rr_high_q[20]$_DFF_P_/D
dac_q,-54.1,194,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,dac_q[83]$_DFF_P_/D
u_engine.u_window.u_gain.rr_low_q,-54.1,16,u_engine.u_fetch.u_sample_q[15]$_DFFE_PP_/QN,u_engine.u_window.u_gain.rr_low_q[21]$_DFF_P_/D
u_engine.u_window.u_gain.ir_high_q,-53.7,17,u_engine.u_fetch.u_sample_q[19]$_DFFE_PP_/QN,u_engine.u_window.u_gain.ir_high_q[20]$_DFF_P_/D
u_engine.u_window.u_gain.ii_high_q,-53.4,17,u_engine.gain_q[1]$_DFFE_PP_/QN,u_engine.u_window.u_gain.ii_high_q[20]$_DFF_P_/D
u_engine.u_multiply.ii_high_q,-51.9,17,u_engine.operand_b_q[9]$_DFFE_PP_/QN,u_engine.u_multiply.ii_high_q[20]$_DFF_P_/D
u_engine.u_window.u_gain.ii_low_q,-51.7,17,u_engine.u_fetch.u_sample_q[1]$_DFFE_PP_/QN,u_engine.u_window.u_gain.ii_low_q[21]$_DFF_P_/D
u_engine.u_multiply.product_im,-51.4,21,u_engine.u_multiply.ir_low_q[6]$_DFF_P_/QN,u_engine.u_multiply.product_im[20]$_DFF_P_/D
u_lane_*/tree_carry_q,-48.9,336,u_lane_3/product_carry_q[1][4][7]$_DFF_P_/QN,u_lane_3/tree_carry_q[1][9]$_DFF_P_/D
u_engine.u_window.u_gain.product_re,-48.7,15,u_engine.u_window.u_gain.ii_low_q[1]$_DFF_P_/QN,u_engine.u_window.u_gain.product_re[14]$_DFF_P_/D
u_engine.u_window.u_gain.rr_high_q,-48.1,17,u_engine.u_fetch.u_sample_q[21]$_DFFE_PP_/QN,u_engine.u_window.u_gain.rr_high_q[20]$_DFF_P_/D
u_tap_banks.g_bank.u_sram.u_ram/addr_in,-47.9,40,u_tap_banks.ld_row_q[1]$_DFFE_PP_/QN,u_tap_banks.g_bank[3].u_sram.u_ram/addr_in[7]
u_tap_banks.g_bank.u_sram.u_ram/wd_in,-47.7,320,u_engine.u_sequencer.en_word_q[5]$_DFFE_PP_/QN,u_tap_banks.g_bank[4].u_sram.u_ram/wd_in[41]
u_engine.u_lag_select.metric_q,-45.8,21,u_engine.u_accumulator.sum_im[0]$_DFF_P_/QN,u_engine.u_lag_select.metric_q[27]$_DFF_P_/D
u_engine.u_multiply.ir_high_q,-44.9,17,u_engine.operand_b_q[19]$_DFFE_PP_/QN,u_engine.u_multiply.ir_high_q[20]$_DFF_P_/D
u_engine.operand_a_q,-43.6,32,u_engine.u_accumulator.sum_re[1]$_DFF_P_/QN,u_engine.operand_a_q[30]$_DFFE_PP_/D
u_engine.u_window.u_gain.product_im,-42.4,15,u_engine.u_window.u_gain.ir_high_q[0]$_DFF_P_/QN,u_engine.u_window.u_gain.product_im[13]$_DFF_P_/D
u_engine.u_multiply.rr_low_q,-42.3,18,u_engine.operand_b_q[13]$_DFFE_PP_/QN,u_engine.u_multiply.rr_low_q[21]$_DFF_P_/D
u_engine.u_multiply.ii_low_q,-42.2,16,u_engine.operand_b_q[3]$_DFFE_PP_/QN,u_engine.u_multiply.ii_low_q[21]$_DFF_P_/D
u_engine.u_multiply.ir_low_q,-40.9,16,u_engine.operand_b_q[13]$_DFFE_PP_/QN,u_engine.u_multiply.ir_low_q[19]$_DFF_P_/D
u_engine.u_sequencer.state_q,-38.9,4,u_engine.u_sequencer.en_req_q$_DFFE_PP_/QN,u_engine.u_sequencer.state_q[3]$_DFFE_PP_/D
u_regs.loop_req_q,-38.5,1,u_regs.window_word_q[7]$_DFFE_PP_/QN,u_regs.loop_req_q$_DFFE_PP_/D
u_engine.u_gradient_ring.ring_im_q,-37.3,98,u_engine.u_multiply.product_im[0]$_DFF_P_/QN,u_engine.u_gradient_ring.ring_im_q[0][21]$_DFFE_PP_/D
u_engine.u_coefficients.coefficient_re_q,-36.9,192,u_engine.u_coefficients.update_term_q[3]$_DFFE_PP_/QN,u_engine.u_coefficients.coefficient_re_q[2][0]$_DFFE_PP_/D
u_engine.u_sequencer.en_word_q,-36.5,11,u_engine.u_sequencer.en_req_q$_DFFE_PP_/QN,u_engine.u_sequencer.en_word_q[2]$_DFFE_PP_/D
u_engine.u_coefficients.coefficient_im_q,-35.8,193,u_engine.u_coefficients.update_term_q[2]$_DFFE_PP_/QN,u_engine.u_coefficients.coefficient_im_q[9][4]$_DFFE_PP_/D
u_tap_banks.ld_row_q,-35.6,8,u_tap_loader.ld_word_q[9]$_DFFE_PP_/QN,u_tap_banks.ld_row_q[7]$_DFFE_PP_/D
u_engine.u_gradient_ring.ring_re_q,-32.0,121,u_engine.u_gradient_ring.ring_re_q[11][0]$_DFFE_PP_/QN,u_engine.u_gradient_ring.ring_re_q[0][20]$_DFFE_PP_/D
u_engine.u_accumulator.sum_im,-30.5,28,u_engine.term_clear_q$_DFF_P_/QN,u_engine.u_accumulator.sum_im[9]$_DFF_P_/D
u_engine.u_coefficients.step_im_q,-28.2,26,u_engine.u_gradient_ring.ring_im_q[0][2]$_DFFE_PP_/QN,u_engine.u_coefficients.step_im_q[6]$_DFF_P_/D
u_dac_capture.ap_rvalid_q,-22.7,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_dac_capture.ap_rvalid_q$_DFF_P_/D
u_engine.u_coefficients.step_re_q,-22.3,26,u_engine.mu_q[2]$_DFFE_PP_/QN,u_engine.u_coefficients.step_re_q[4]$_DFF_P_/D
u_regs.dc_q,-19.7,192,u_regs.u_write_sync.sync_q[1]$_DFF_P_/QN,u_regs.dc_q[0][15]$_DFFE_PP_/D
u_lb_capture.u_writer.lb_data_q,-15.8,192,lb_data[91],u_lb_capture.u_writer.lb_data_q[91]$_DFFE_PP_/D
u_engine.u_sequencer.error_q,-15.7,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_sequencer.error_q$_DFF_P_/D
u_regs.mu_shift_q,-14.6,4,u_regs.u_write_sync.sync_q[1]$_DFF_P_/QN,u_regs.mu_shift_q[2]$_DFFE_PP_/D
u_engine.mu_q,-10.0,4,u_regs.fit_start_q$_DFF_P_/QN,u_engine.mu_q[2]$_DFFE_PP_/D
u_lb_capture.gen_bank.u_bank.u_ram/ren_in,-9.0,3,u_regs.window_row_q[2]$_DFFE_PP_/QN,u_lb_capture.gen_bank[0].u_bank.u_ram/ren_in
u_tap_banks.en_read_q,-1.6,1,u_engine.u_sequencer.en_req_q$_DFFE_PP_/QN,u_tap_banks.en_read_q[1]$_DFF_P_/D
u_lane_*/product_sum_q,-1.0,3480,u_lane_6/win_q[69]$_DFF_P_/QN,u_lane_6/product_sum_q[1][4][10]$_DFF_P_/D
u_lane_*/rst_dsp_n_q,-0.5,7,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_lane_5/rst_dsp_n_q$_DFF_P_/D
u_engine.u_sequencer.busy_q,0.3,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_sequencer.busy_q$_DFFE_PP_/D
u_lb_capture.invalid_q,0.5,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_lb_capture.invalid_q$_DFFE_PP_/D
u_engine.u_multiply.ri_low_q,0.8,17,u_engine.operand_b_q[1]$_DFFE_PP_/QN,u_engine.u_multiply.ri_low_q[16]$_DFF_P_/D
u_regs.state_q,1.7,3,u_regs.window_word_q[7]$_DFFE_PP_/QN,u_regs.state_q[2]$_DFFE_PP_/D
u_tap_banks.g_bank.u_sram.u_ram/we_in,2.4,5,u_regs.window_word_q[7]$_DFFE_PP_/QN,u_tap_banks.g_bank[2].u_sram.u_ram/we_in
u_engine.u_accumulator.sum_re,3.6,28,u_engine.term_clear_q$_DFF_P_/QN,u_engine.u_accumulator.sum_re[19]$_DFF_P_/D
u_engine.u_sequencer.request_tap_q,5.5,3,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_sequencer.request_tap_q[0]$_DFFE_PP_/D
u_tap_loader.raw_q,6.4,355,u_tap_loader.send_q$_DFFE_PP_/QN,u_tap_loader.raw_q[29]$_DFFE_PP_/D
u_regs.dac_req_q,7.5,1,u_regs.window_word_q[7]$_DFFE_PP_/QN,u_regs.dac_req_q$_DFFE_PP_/D
u_tap_banks.bank_read_q,11.0,5,u_engine.u_sequencer.en_word_q[5]$_DFFE_PP_/QN,u_tap_banks.bank_read_q[3]$_DFF_P_/D
u_dac_capture.gen_bank.u_bank.u_ram/ce_in,12.9,3,u_dac_capture.writing_q$_DFFE_PP_/QN,u_dac_capture.gen_bank[0].u_bank.u_ram/ce_in
u_regs.ack_err_q,14.0,1,u_regs.window_word_q[7]$_DFFE_PP_/QN,u_regs.ack_err_q$_DFFE_PP_/D
u_engine.gain_q,14.0,32,u_regs.lb_gain_q[0]$_DFFE_PP_/QN,u_engine.gain_q[0]$_DFFE_PP_/D
u_tap_banks.bank_rdata_q,15.7,221,u_tap_banks.bank_read_q[0]$_DFF_P_/QN,u_tap_banks.bank_rdata_q[1]$_DFFE_PP_/D
u_lane_*/win_q,18.1,79,u_window.lane_win[1147]$_DFF_P_/QN,u_lane_7/win_q[139]$_DFF_P_/D
clip_event_q,18.5,8,u_lane_1/out_data[2]$_DFF_P_/QN,clip_event_q[1]$_DFF_P_/D
u_engine.u_sequencer.en_req_q,18.8,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_sequencer.en_req_q$_DFFE_PP_/D
u_lane_*/product_carry_q,18.9,3264,u_lane_1/win_q[67]$_DFF_P_/QN,u_lane_1/product_carry_q[1][4][13]$_DFF_P_/D
u_lane_*/tap_data_q,19.0,210,u_tap_loader.tap_data_q[32]$_DFFE_PP_/QN,u_lane_0/tap_data_q[32]$_DFF_P_/D
u_engine.u_fetch.u_index_q,21.2,10,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_fetch.u_index_q[6]$_DFFE_PP_/D
u_engine.u_lag_select.best_metric_q,21.5,28,u_engine.u_lag_select.best_metric_q[0]$_DFFE_PP_/QN,u_engine.u_lag_select.best_metric_q[20]$_DFFE_PP_/D
u_dac_capture.vector_q,22.2,192,dac_q[159]$_DFF_P_/QN,u_dac_capture.vector_q[159]$_DFFE_PP_/D
u_engine.u_sequencer.term_q,22.9,4,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_sequencer.term_q[0]$_DFFE_PP_/D
u_lb_capture.ap_rvalid_q,24.4,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_lb_capture.ap_rvalid_q$_DFF_P_/D
spare_dac_capture,27.5,1,clip_event_q[0]$_DFF_P_/QN,spare_dac_capture_17/D
u_regs.tap_req_q,27.6,1,u_regs.window_word_q[7]$_DFFE_PP_/QN,u_regs.tap_req_q$_DFFE_PP_/D
u_tap_banks.ld_first_q,29.9,3,u_tap_loader.ld_word_q[9]$_DFFE_PP_/QN,u_tap_banks.ld_first_q[2]$_DFFE_PP_/D
u_tap_banks.g_bank.u_sram.u_ram/ce_in,30.6,5,u_regs.window_word_q[7]$_DFFE_PP_/QN,u_tap_banks.g_bank[1].u_sram.u_ram/ce_in
u_engine.u_fetch.state_q,32.6,2,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_fetch.state_q[0]$_DFFE_PP_/D
u_lane_*/tap_we_q$_SDFF_PP0_,33.2,5,u_tap_loader.tap_we_q[0]$_DFF_P_/QN,u_lane_0/tap_we_q$_SDFF_PP0_/D
u_regs.window_wdata_q,36.4,64,u_regs.target_q[0]$_DFFE_PP_/QN,u_regs.window_wdata_q[33]$_DFFE_PP_/D
u_engine.u_lag_select.lag_q,36.5,6,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_lag_select.lag_q[2]$_DFFE_PP_/D
u_lb_capture.ap_read_q,40.3,1,u_engine.u_fetch.lc_req_q$_DFFE_PP_/QN,u_lb_capture.ap_read_q$_DFF_P_/D
u_lb_capture.ap_bank_q,40.5,2,u_engine.u_fetch.lc_req_q$_DFFE_PP_/QN,u_lb_capture.ap_bank_q[0]$_DFFE_PP_/D
u_lb_capture.delay_q,41.4,8,u_regs.lb_delay_q[6]$_DFFE_PP_/QN,u_lb_capture.delay_q[6]$_DFFE_PP_/D
u_tap_banks.g_extra_words.early_q,44.7,64,u_tap_banks.ld_stage_q[3]$_DFF_P_/QN,u_tap_banks.g_extra_words.early_q[63]$_DFFE_PP_/D
u_lb_capture.readable_q,45.3,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_lb_capture.readable_q$_DFFE_PP_/D
u_dac_capture.done_q,48.5,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_dac_capture.done_q$_DFFE_PP_/D
u_lb_capture.enable_q,49.6,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_lb_capture.enable_q$_DFFE_PP_/D
u_regs.lb_gain_q,49.8,33,u_regs.u_write_sync.sync_q[1]$_DFF_P_/QN,u_regs.lb_gain_q[14]$_DFFE_PP_/D
u_lb_capture.complete_q,50.8,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_lb_capture.complete_q$_DFFE_PP_/D
u_regs.cap_start_q,51.2,1,u_engine.u_sequencer.busy_q$_DFFE_PP_/QN,u_regs.cap_start_q$_DFF_P_/D
u_tap_banks.ap_read_q,55.4,2,u_engine.u_sequencer.en_word_q[5]$_DFFE_PP_/QN,u_tap_banks.ap_read_q[1]$_DFF_P_/D
u_lb_capture.u_writer.lb_valid_q,58.1,1,lb_valid,u_lb_capture.u_writer.lb_valid_q$_DFFE_PP_/D
u_regs.status_q,66.9,6,u_engine.u_sequencer.busy_q$_DFFE_PP_/QN,u_regs.status_q[4]$_DFF_P_/D
u_lb_capture.ap_rdata_q,69.5,64,u_lb_capture.allowed_q$_DFF_P_/QN,u_lb_capture.ap_rdata_q[23]$_DFFE_PP_/D
u_engine.u_fetch.d_index_q,71.7,10,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_fetch.d_index_q[9]$_DFFE_PP_/D
u_regs.holding_q,72.8,32,u_regs.state_q[0]$_DFFE_PP_/QN,u_regs.holding_q[27]$_DFFE_PP_/D
u_engine.u_fetch.lc_req_q,73.7,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_fetch.lc_req_q$_DFFE_PP_/D
u_engine.u_fetch.dc_req_q,74.8,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_fetch.dc_req_q$_DFFE_PP_/D
u_engine.u_fetch.tap_q,76.7,3,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_fetch.tap_q[0]$_DFFE_PP_/D
u_engine.u_fetch.window_q,80.6,7,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_fetch.window_q[4]$_DFFE_PP_/D
u_engine.u_window.window_q,81.2,144,u_engine.u_sequencer.state_q[2]$_DFFE_PP_/QN,u_engine.u_window.window_q[26]$_DFFE_PP_/D
u_lb_capture.gen_bank.u_bank.u_ram/raddr_in,81.7,21,u_regs.window_row_q[0]$_DFFE_PP_/QN,u_lb_capture.gen_bank[0].u_bank.u_ram/raddr_in[0]
u_dac_capture.writing_q,81.7,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_dac_capture.writing_q$_DFFE_PP_/D
u_engine.operand_b_q,81.9,24,u_engine.u_sequencer.state_q[3]$_DFFE_PP_/QN,u_engine.operand_b_q[21]$_DFFE_PP_/D
u_dac_capture.gen_bank.u_bank.u_ram/addr_in,82.4,21,u_regs.window_row_q[0]$_DFFE_PP_/QN,u_dac_capture.gen_bank[0].u_bank.u_ram/addr_in[0]
dac_data,87.0,192,dac_q[75]$_DFF_P_/QN,dac_data[75]
u_dac_capture.start_q,90.9,2,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_dac_capture.start_q[0]$_DFF_P_/D
u_engine.u_sequencer.sample_q,93.0,7,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_sequencer.sample_q[4]$_DFFE_PP_/D
u_engine.u_lag_select.best_lag_q,93.5,6,u_engine.u_lag_select.best_metric_q[0]$_DFFE_PP_/QN,u_engine.u_lag_select.best_lag_q[2]$_DFFE_PP_/D
u_window.frame_q,96.5,1,smp_frame,u_window.frame_q$_DFF_P_/D
u_engine.u_sequencer.return_tap_q,96.8,3,u_engine.u_sequencer.en_req_q$_DFFE_PP_/QN,u_engine.u_sequencer.return_tap_q[2]$_DFFE_PP_/D
u_engine.operand_conj_q,98.5,1,u_engine.u_sequencer.state_q[2]$_DFFE_PP_/QN,u_engine.operand_conj_q$_DFFE_PP_/D
u_engine.u_sequencer.done_q,100.8,2,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_sequencer.done_q$_DFF_P_/D
u_engine.u_sequencer.en_we_q,102.2,1,u_engine.u_sequencer.en_req_q$_DFFE_PP_/QN,u_engine.u_sequencer.en_we_q$_DFFE_PP_/D
u_engine.u_fetch.lag_count_q,102.5,5,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_fetch.lag_count_q[4]$_DFFE_PP_/D
u_lb_capture.state_q,107.4,2,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_lb_capture.state_q[0]$_DFFE_PP_/D
u_dac_capture.ap_bank_q,109.5,2,u_regs.window_bank_q[0]$_DFFE_PP_/QN,u_dac_capture.ap_bank_q[0]$_DFFE_PP_/D
u_engine.u_fetch.lane_q,110.0,3,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_fetch.lane_q[0]$_DFFE_PP_/D
u_regs.fit_set_q,110.7,5,u_regs.u_write_sync.sync_q[1]$_DFF_P_/QN,u_regs.fit_set_q[2]$_DFFE_PP_/D
u_tap_loader.ld_word_q,111.2,10,u_tap_loader.send_q$_DFFE_PP_/QN,u_tap_loader.ld_word_q[3]$_DFFE_PP_/D
u_engine.u_fetch.u_sample_q,112.2,24,u_engine.u_fetch.return_u_select_q[0]$_DFF_P_/QN,u_engine.u_fetch.u_sample_q[7]$_DFFE_PP_/D
u_lb_capture.allowed_q,113.1,1,u_regs.window_row_q[2]$_DFFE_PP_/QN,u_lb_capture.allowed_q$_DFF_P_/D
u_window.lane_win,115.0,77,u_window.in_q[1]$_SDFF_PP0_/QN,u_window.lane_win[985]$_DFF_P_/D
u_engine.u_lag_select.done_q,117.2,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_lag_select.done_q$_DFF_P_/D
u_window.hist_q,120.5,18,u_window.vec_q[149]$_DFF_P_/QN,u_window.hist_q[29]$_DFF_P_/D
u_engine.u_sequencer.lane_q,122.0,3,u_engine.u_sequencer.en_req_q$_DFFE_PP_/QN,u_engine.u_sequencer.lane_q[1]$_DFFE_PP_/D
u_regs.window_row_q,124.2,8,u_engine.u_coefficients.coefficient_re_q[10][10]$_DFFE_PP_/QN,u_regs.window_row_q[2]$_DFFE_PP_/SI
u_lb_capture.lower_count_q,124.9,4,u_regs.cap_start_q$_DFF_P_/QN,u_lb_capture.lower_count_q[2]$_DFFE_PP_/D
u_tap_banks.ld_stage_q,128.5,1,u_tap_banks.ld_stage_q[3]$_DFF_P_/QN,u_tap_banks.ld_stage_q[4]$_DFF_P_/D
u_regs.target_q,128.7,2,u_regs.u_addr_sync.sync_q[1][4]$_DFF_P_/QN,u_regs.target_q[0]$_DFFE_PP_/D
u_engine.operand_last_q,131.5,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.operand_last_q$_DFF_P_/D
u_regs.fit_start_q,133.0,1,u_regs.u_wdata_sync.sync_q[1][20]$_DFF_P_/QN,u_regs.fit_start_q$_DFF_P_/D
u_engine.u_fetch.sample_valid_q,134.7,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_fetch.sample_valid_q$_DFF_P_/D
u_dac_capture.ap_read_q,135.5,1,u_dac_capture.writing_q$_DFFE_PP_/QN,u_dac_capture.ap_read_q$_DFF_P_/D
u_lb_capture.en_rvalid_q,137.0,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_lb_capture.en_rvalid_q$_DFF_P_/D
u_engine.operand_ring_q,139.5,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.operand_ring_q$_DFF_P_/D
u_engine.u_window.target_q,140.6,24,u_engine.u_sequencer.state_q[2]$_DFFE_PP_/QN,u_engine.u_window.target_q[23]$_DFFE_PP_/D
u_engine.u_fetch.pending_valid_q,143.5,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_fetch.pending_valid_q$_DFF_P_/D
u_lb_capture.en_read_q,144.8,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_lb_capture.en_read_q$_DFF_P_/D
u_regs.irq_en_q,144.9,7,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_regs.irq_en_q[0]$_DFFE_PP_/D
u_regs.lb_delay_q,145.1,8,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_regs.lb_delay_q[6]$_DFFE_PP_/D
u_lane_*/u_tap_sets.g_shadow.word_q$_SDFF_PP0_,145.4,792,u_lane_3/rst_dsp_n_q$_DFF_P_/QN,u_lane_3/u_tap_sets.g_shadow[5].word_q[19]$_SDFF_PP0_/D
u_engine.u_sequencer.lag_start_q,149.5,1,u_regs.fit_start_q$_DFF_P_/QN,u_engine.u_sequencer.lag_start_q$_DFF_P_/D
cap_complete_q,151.9,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,cap_complete_q$_DFF_P_/D
u_lane_*/out_data,152.3,192,u_lane_7/total_q[0][2]$_DFF_P_/QN,u_lane_7/out_data[13]$_DFF_P_/D
u_regs.window_we_q,159.2,1,u_regs.target_q[0]$_DFFE_PP_/QN,u_regs.window_we_q$_DFFE_PP_/D
u_lane_*/u_tap_sets.shadow_dc$_SDFF_PP0_,166.5,32,u_lane_5/rst_dsp_n_q$_DFF_P_/QN,u_lane_5/u_tap_sets.shadow_dc[19]$_SDFF_PP0_/D
u_dac_capture.row_q,167.3,4,u_dac_capture.start_q[1]$_DFF_P_/QN,u_dac_capture.row_q[0]$_DFFE_PP_/D
u_engine.u_fetch.d_sample_q,167.5,23,u_engine.u_fetch.return_d_select_q[1]$_DFF_P_/QN,u_engine.u_fetch.d_sample_q[7]$_DFFE_PP_/D
flush_q,169.1,2,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,flush_q[1]$_DFFE_PP_/D
u_regs.window_bank_q,172.0,2,u_regs.target_q[0]$_DFFE_PP_/QN,u_regs.window_bank_q[0]$_DFFE_PP_/D
u_regs.load_set_q,175.5,5,u_regs.u_write_sync.sync_q[1]$_DFF_P_/QN,u_regs.load_set_q[1]$_DFFE_PP_/D
u_apb_slave.u_rdata_sync.sync_q,177.6,14,u_regs.ack_rdata_q[8]$_DFFE_PP_/QN,u_apb_slave.u_rdata_sync.sync_q[0][8]$_DFF_P_/D
u_tap_loader.lane_q,179.3,3,u_tap_loader.send_q$_DFFE_PP_/QN,u_tap_loader.lane_q[2]$_DFFE_PP_/D
u_lb_capture.gen_bank.u_bank.u_ram/wen_in,180.0,2,u_lb_capture.u_writer.u_enable_sync.sync_q[2]$_DFF_P_/QN,u_lb_capture.gen_bank[0].u_bank.u_ram/wen_in
u_regs.fit_refused_q,180.0,1,u_regs.u_wdata_sync.sync_q[1][20]$_DFF_P_/QN,u_regs.fit_refused_q$_DFF_P_/D
u_tap_loader.tap_we_q,180.4,8,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_tap_loader.tap_we_q[3]$_DFF_P_/D
u_regs.load_start_q,185.3,1,u_regs.u_wdata_sync.sync_q[1][3]$_DFF_P_/QN,u_regs.load_start_q$_DFF_P_/D
u_lane_*/u_tap_sets.active_taps$_SDFF_PP0_,190.5,472,u_lane_3/rst_dsp_n_q$_DFF_P_/QN,u_lane_3/u_tap_sets.active_taps[4][31]$_SDFF_PP0_/D
u_engine.u_window.next_target_q,195.0,24,u_engine.u_sequencer.state_q[2]$_DFFE_PP_/QN,u_engine.u_window.next_target_q[1]$_DFFE_PP_/D
u_regs.flush_ack_q,195.4,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_regs.flush_ack_q$_DFF_P_/D
u_dac_capture.en_read_q,196.7,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_dac_capture.en_read_q$_DFF_P_/D
u_dac_capture.en_rvalid_q,196.9,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_dac_capture.en_rvalid_q$_DFF_P_/D
u_regs.ack_q,197.0,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_regs.ack_q$_DFFE_PP_/D
u_engine.u_coefficients.update_term_q,201.0,4,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_coefficients.update_term_q[1]$_DFFE_PP_/D
u_engine.u_window.ready_q,201.9,1,u_engine.u_sequencer.state_q[2]$_DFFE_PP_/QN,u_engine.u_window.ready_q$_DFFE_PP_/D
u_tap_loader.ld_req_q,203.7,1,u_tap_loader.send_q$_DFFE_PP_/QN,u_tap_loader.ld_req_q$_DFF_P_/D
u_lane_*/tap_index_q,204.0,13,u_tap_loader.tap_index_q[2]$_DFFE_PP_/QN,u_lane_0/tap_index_q[2]$_DFF_P_/D
u_engine.operand_clear_q,207.7,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.operand_clear_q$_DFF_P_/D
u_lane_*/tap_swap_q$_SDFF_PP0_,214.8,5,u_tap_loader.tap_swap_q$_DFF_P_/QN,u_lane_2/tap_swap_q$_SDFF_PP0_/D
u_engine.u_coefficients.update_done_q,215.6,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_coefficients.update_done_q$_DFF_P_/D
u_regs.clip_q,217.9,8,u_regs.u_write_sync.sync_q[1]$_DFF_P_/QN,u_regs.clip_q[0]$_DFF_P_/D
u_dac_capture.ap_rdata_q,218.3,28,u_dac_capture.ap_read_q$_DFF_P_/QN,u_dac_capture.ap_rdata_q[29]$_DFFE_PP_/D
u_engine.gradient_ready_q,218.6,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.gradient_ready_q$_DFF_P_/D
u_tap_banks.en_bank_q,218.7,3,u_engine.u_sequencer.en_word_q[5]$_DFFE_PP_/QN,u_tap_banks.en_bank_q[1][2]$_DFF_P_/D
u_engine.u_lag_select.metric_valid_q,219.4,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_lag_select.metric_valid_q$_DFF_P_/D
u_tap_banks.ap_bank_q,220.2,1,u_regs.window_word_q[7]$_DFFE_PP_/QN,u_tap_banks.ap_bank_q[1][1]$_DFF_P_/D
u_engine.u_window.product_valid_q,221.6,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_window.product_valid_q$_DFF_P_/D
u_regs.load_refused_q,226.7,1,u_regs.u_wdata_sync.sync_q[1][3]$_DFF_P_/QN,u_regs.load_refused_q$_DFF_P_/D
u_engine.product_clear_q,227.3,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.product_clear_q$_DFF_P_/D
u_regs.window_word_q,229.0,11,u_regs.target_q[0]$_DFFE_PP_/QN,u_regs.window_word_q[3]$_DFFE_PP_/D
u_regs.irq_q,229.5,1,u_regs.clip_q[5]$_DFF_P_/QN,u_regs.irq_q$_DFF_P_/D
u_engine.product_ring_q,230.2,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.product_ring_q$_DFF_P_/D
u_engine.u_coefficients.step_valid_q,230.3,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_coefficients.step_valid_q$_DFF_P_/D
u_lb_capture.u_writer.rows_q,230.5,6,u_lb_capture.u_writer.u_enable_sync.sync_q[2]$_DFF_P_/QN,u_lb_capture.u_writer.rows_q[4]$_DFFE_PP_/D
u_lb_capture.u_writer.hold_count_q,231.3,7,u_lb_capture.u_writer.hold_count_q[1]$_DFFE_PP_/QN,u_lb_capture.u_writer.hold_count_q[8]$_DFFE_PP_/D
u_engine.product_last_q,232.6,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.product_last_q$_DFF_P_/D
u_engine.term_clear_q,235.7,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.term_clear_q$_DFF_P_/D
u_lb_capture.u_writer.state_q,238.6,2,u_lb_capture.u_writer.hold_count_q[1]$_DFFE_PP_/QN,u_lb_capture.u_writer.state_q[1]$_DFFE_PP_/D
u_engine.term_ring_q,241.2,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.term_ring_q$_DFF_P_/D
u_dac_capture.en_rdata_q,250.2,40,u_dac_capture.en_read_q$_DFF_P_/QN,u_dac_capture.en_rdata_q[96]$_DFFE_PP_/D
u_engine.u_window.next_window_q,255.5,115,u_engine.u_window.scaled_valid_q$_DFF_P_/QN,u_engine.u_window.next_window_q[77]$_DFFE_PP_/D
u_reset_sync_obs.sync_q$_DFF_PN0_,258.1,2,rst_obs_n,u_reset_sync_obs.sync_q[1]$_DFF_PN0_/RESETN
u_tap_loader.pending_q,260.7,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_tap_loader.pending_q$_DFFE_PP_/D
u_tap_loader.tap_swap_q,261.1,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_tap_loader.tap_swap_q$_DFF_P_/D
u_engine.term_last_q,261.4,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.term_last_q$_DFF_P_/D
u_tap_loader.busy_q,262.1,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_tap_loader.busy_q$_DFFE_PP_/D
u_lb_capture.u_obs_flag.sync_q$_DFF_PN0_,262.4,2,rst_obs_n,u_lb_capture.u_obs_flag.sync_q[0]$_DFF_PN0_/RESETN
u_tap_loader.load_err_q,268.8,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_tap_loader.load_err_q$_DFF_P_/D
u_engine.sum_ready_q,270.2,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.sum_ready_q$_DFF_P_/D
u_engine.u_window.scaled_valid_q,271.5,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_window.scaled_valid_q$_DFF_P_/D
u_lb_capture.en_rdata_q,272.5,23,u_lb_capture.en_read_q$_DFF_P_/QN,u_lb_capture.en_rdata_q[124]$_DFFE_PP_/D
u_tap_loader.tap_index_q,276.6,3,u_tap_loader.send_q$_DFFE_PP_/QN,u_tap_loader.tap_index_q[0]$_DFFE_PP_/D
u_regs.u_wdata_sync.sync_q,282.2,26,u_apb_slave.hold_wdata_q[25]$_DFFE_PP_/QN,u_regs.u_wdata_sync.sync_q[0][25]$_DFF_P_/D
u_lb_capture.u_writer.mark_q,283.1,1,u_lb_capture.u_writer.u_enable_sync.sync_q[2]$_DFF_P_/QN,u_lb_capture.u_writer.mark_q$_DFFE_PP_/D
u_regs.u_addr_sync.sync_q,284.6,7,u_apb_slave.hold_addr_q[6]$_DFFE_PP_/QN,u_regs.u_addr_sync.sync_q[0][6]$_DFF_P_/D
u_lb_capture.pointer_q,284.7,1,u_lb_capture.u_pointer_sync.sync_q[1][7]$_DFF_P_/QN,u_lb_capture.pointer_q[0]$_DFF_P_/D
u_tap_loader.send_q,291.9,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_tap_loader.send_q$_DFFE_PP_/D
u_regs.u_write_sync.sync_q,299.6,1,u_apb_slave.hold_write_q$_DFFE_PP_/QN,u_regs.u_write_sync.sync_q[0]$_DFF_P_/D
