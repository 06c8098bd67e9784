# iqc_top at SS, constraints constraints/iqc_top_1200.sdc, endpoints under 300 ps of setup slack
# group, worst slack ps, endpoints under the limit, worst path start, worst path end
u_engine.u_multiply.product_re,14.1,20,u_engine.u_multiply.rr_low_q[6]$_DFF_P_/QN,u_engine.u_multiply.product_re[20]$_DFF_P_/D
u_engine.u_multiply.ii_low_q,14.1,18,u_engine.operand_b_q[1]$_DFFE_PP_/QN,u_engine.u_multiply.ii_low_q[21]$_DFF_P_/D
u_engine.u_window.u_gain.ii_low_q,16.1,17,u_engine.u_fetch.u_sample_q[3]$_DFFE_PP_/QN,u_engine.u_window.u_gain.ii_low_q[20]$_DFF_P_/D
u_engine.u_multiply.rr_high_q,17.7,17,u_engine.operand_b_q[20]$_DFFE_PP_/QN,u_engine.u_multiply.rr_high_q[21]$_DFF_P_/D
u_tap_loader.tap_data_q,18.2,41,u_tap_loader.raw_q[49]$_DFFE_PP_/QN,u_tap_loader.tap_data_q[0]$_DFFE_PP_/D
u_engine.u_multiply.ir_high_q,21.0,17,u_engine.operand_b_q[20]$_DFFE_PP_/QN,u_engine.u_multiply.ir_high_q[20]$_DFF_P_/D
u_lane_*/tree_sum_q,21.5,336,u_lane_0/product_sum_q[0][0][10]$_DFF_P_/QN,u_lane_0/tree_sum_q[0][10]$_DFF_P_/D
u_engine.u_multiply.product_im,21.5,20,u_engine.u_multiply.ir_high_q[0]$_DFF_P_/QN,u_engine.u_multiply.product_im[20]$_DFF_P_/D
u_engine.u_window.u_gain.ii_high_q,22.5,18,u_engine.u_fetch.u_sample_q[6]$_DFFE_PP_/QN,u_engine.u_window.u_gain.ii_high_q[20]$_DFF_P_/D
u_engine.u_lag_select.metric_q,22.5,22,u_engine.u_accumulator.sum_im[0]$_DFF_P_/QN,u_engine.u_lag_select.metric_q[22]$_DFF_P_/D
u_engine.u_multiply.ii_high_q,22.8,17,u_engine.operand_b_q[8]$_DFFE_PP_/QN,u_engine.u_multiply.ii_high_q[20]$_DFF_P_/D
u_tap_banks.g_bank.u_sram.u_ram/wd_in,22.8,320,u_engine.u_sequencer.en_word_q[1]$_DFFE_PP_/QN,u_tap_banks.g_bank[4].u_sram.u_ram/wd_in[23]
u_engine.u_window.u_gain.rr_low_q,23.4,18,u_engine.u_fetch.u_sample_q[14]$_DFFE_PP_/QN,u_engine.u_window.u_gain.rr_low_q[21]$_DFF_P_/D
u_engine.u_multiply.ri_high_q,24.0,16,u_engine.operand_b_q[8]$_DFFE_PP_/QN,u_engine.u_multiply.ri_high_q[20]$_DFF_P_/D
u_regs.ack_rdata_q,24.0,32,u_regs.u_addr_sync.sync_q[1][2]$_DFF_P_/QN,u_regs.ack_rdata_q[1]$_DFFE_PP_/D
u_engine.u_window.u_gain.ir_low_q,25.0,17,u_engine.u_fetch.u_sample_q[14]$_DFFE_PP_/QN,u_engine.u_window.u_gain.ir_low_q[21]$_DFF_P_/D
u_engine.u_multiply.ir_low_q,25.5,18,u_engine.operand_b_q[15]$_DFFE_PP_/QN,u_engine.u_multiply.ir_low_q[21]$_DFF_P_/D
u_engine.u_window.u_gain.rr_high_q,26.1,16,u_engine.u_fetch.u_sample_q[19]$_DFFE_PP_/QN,u_engine.u_window.u_gain.rr_high_q[19]$_DFF_P_/D
u_engine.u_multiply.ri_low_q,26.5,18,u_engine.operand_b_q[1]$_DFFE_PP_/QN,u_engine.u_multiply.ri_low_q[21]$_DFF_P_/D
u_engine.u_window.u_gain.ri_high_q,26.8,18,u_engine.u_fetch.u_sample_q[6]$_DFFE_PP_/QN,u_engine.u_window.u_gain.ri_high_q[20]$_DFF_P_/D
u_regs.capture_row_q,27.2,5,u_regs.u_addr_sync.sync_q[1][5]$_DFF_P_/QN,u_regs.capture_row_q[4]$_DFFE_PP_/D
u_engine.u_window.u_gain.ri_low_q,28.3,18,u_engine.u_fetch.u_sample_q[1]$_DFFE_PP_/QN,u_engine.u_window.u_gain.ri_low_q[21]$_DFF_P_/D
u_engine.u_window.u_gain.product_im,29.6,15,u_engine.u_window.u_gain.ri_high_q[6]$_DFF_P_/QN,u_engine.u_window.u_gain.product_im[13]$_DFF_P_/D
u_engine.u_multiply.rr_low_q,31.9,18,u_engine.operand_b_q[15]$_DFFE_PP_/QN,u_engine.u_multiply.rr_low_q[19]$_DFF_P_/D
u_lane_*/total_q,32.6,176,u_lane_1/tree_sum_q[0][4]$_DFF_P_/QN,u_lane_1/total_q[0][17]$_DFF_P_/D
u_lane_*/product_sum_q,34.1,3304,u_lane_5/u_tap_sets.active_taps[2][27]$_SDFF_PP0_/QN,u_lane_5/product_sum_q[0][5][11]$_DFF_P_/D
u_engine.u_accumulator.sum_re,34.3,28,u_engine.u_multiply.product_re[0]$_DFF_P_/QN,u_engine.u_accumulator.sum_re[21]$_DFF_P_/D
u_tap_banks.g_bank.u_sram.u_ram/addr_in,36.0,40,u_engine.u_sequencer.en_word_q[10]$_DFFE_PP_/QN,u_tap_banks.g_bank[2].u_sram.u_ram/addr_in[1]
u_engine.operand_a_q,36.1,32,u_engine.u_window.target_q[2]$_DFFE_PP_/QN,u_engine.operand_a_q[3]$_DFFE_PP_/D
u_engine.u_window.u_gain.product_re,36.5,15,u_engine.u_window.u_gain.rr_high_q[2]$_DFF_P_/QN,u_engine.u_window.u_gain.product_re[14]$_DFF_P_/D
u_lane_*/tree_carry_q,37.0,336,u_lane_0/product_sum_q[0][0][10]$_DFF_P_/QN,u_lane_0/tree_carry_q[0][11]$_DFF_P_/D
u_tap_banks.ld_row_q,37.1,8,u_tap_loader.ld_word_q[1]$_DFFE_PP_/QN,u_tap_banks.ld_row_q[7]$_DFFE_PP_/D
u_engine.u_gradient_ring.ring_re_q,43.4,43,u_engine.u_multiply.product_re[0]$_DFF_P_/QN,u_engine.u_gradient_ring.ring_re_q[0][22]$_DFFE_PP_/D
u_engine.u_window.u_gain.ir_high_q,44.2,18,u_engine.u_fetch.u_sample_q[19]$_DFFE_PP_/QN,u_engine.u_window.u_gain.ir_high_q[20]$_DFF_P_/D
u_engine.u_accumulator.sum_im,44.9,28,u_engine.u_multiply.product_im[0]$_DFF_P_/QN,u_engine.u_accumulator.sum_im[20]$_DFF_P_/D
u_engine.u_coefficients.coefficient_im_q,51.3,192,u_engine.u_coefficients.update_term_q[2]$_DFFE_PP_/QN,u_engine.u_coefficients.coefficient_im_q[1][11]$_DFFE_PP_/D
u_lb_capture.u_writer.lb_data_q,52.4,192,lb_data[88],u_lb_capture.u_writer.lb_data_q[88]$_DFFE_PP_/D
u_engine.u_coefficients.step_re_q,52.6,26,u_engine.mu_q[0]$_DFFE_PP_/QN,u_engine.u_coefficients.step_re_q[4]$_DFF_P_/D
u_engine.u_coefficients.coefficient_re_q,56.3,193,u_engine.u_coefficients.update_term_q[1]$_DFFE_PP_/QN,u_engine.u_coefficients.coefficient_re_q[9][7]$_DFFE_PP_/D
u_tap_banks.g_bank.u_sram.u_ram/we_in,57.9,5,u_engine.u_sequencer.en_word_q[1]$_DFFE_PP_/QN,u_tap_banks.g_bank[3].u_sram.u_ram/we_in
u_engine.u_gradient_ring.ring_im_q,59.2,57,u_engine.u_multiply.product_im[0]$_DFF_P_/QN,u_engine.u_gradient_ring.ring_im_q[0][16]$_DFFE_PP_/D
u_tap_banks.g_bank.u_sram.u_ram/ce_in,61.8,5,u_engine.u_sequencer.en_word_q[1]$_DFFE_PP_/QN,u_tap_banks.g_bank[3].u_sram.u_ram/ce_in
u_engine.u_fetch.u_index_q,63.7,10,u_engine.u_fetch.window_q[0]$_DFFE_PP_/QN,u_engine.u_fetch.u_index_q[8]$_DFFE_PP_/D
dac_q,64.3,185,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,dac_q[46]$_DFF_P_/D
u_tap_banks.ap_read_q,69.1,2,u_regs.window_word_q[4]$_DFFE_PP_/QN,u_tap_banks.ap_read_q[1]$_DFF_P_/D
u_window.raw_q,73.2,192,smp_data[6],u_window.raw_q[6]$_DFF_P_/D
u_regs.loop_req_q,73.4,1,u_engine.u_sequencer.en_word_q[10]$_DFFE_PP_/QN,u_regs.loop_req_q$_DFFE_PP_/D
u_regs.state_q,75.1,3,u_engine.u_sequencer.en_word_q[1]$_DFFE_PP_/QN,u_regs.state_q[0]$_DFFE_PP_/D
u_lane_*/product_carry_q,75.3,3240,u_lane_5/u_tap_sets.active_taps[2][27]$_SDFF_PP0_/QN,u_lane_5/product_carry_q[0][5][12]$_DFF_P_/D
u_engine.u_coefficients.step_im_q,76.6,26,u_engine.mu_q[0]$_DFFE_PP_/QN,u_engine.u_coefficients.step_im_q[0]$_DFF_P_/D
u_regs.dac_req_q,77.5,1,u_engine.u_sequencer.en_word_q[10]$_DFFE_PP_/QN,u_regs.dac_req_q$_DFFE_PP_/D
u_tap_banks.bank_read_q,77.9,5,u_engine.u_sequencer.en_word_q[1]$_DFFE_PP_/QN,u_tap_banks.bank_read_q[3]$_DFF_P_/D
u_engine.operand_b_q,79.2,24,u_engine.u_sequencer.state_q[3]$_DFFE_PP_/QN,u_engine.operand_b_q[7]$_DFFE_PP_/D
u_tap_loader.raw_q,85.7,350,u_tap_banks.ld_first_q[1]$_DFFE_PP_/QN,u_tap_loader.raw_q[362]$_DFFE_PP_/D
u_engine.u_lag_select.best_lag_q,86.0,6,u_engine.u_lag_select.metric_q[0]$_DFF_P_/QN,u_engine.u_lag_select.best_lag_q[4]$_DFFE_PP_/D
u_tap_banks.g_extra_words.early_q,88.0,53,u_tap_banks.ld_first_q[1]$_DFFE_PP_/QN,u_tap_banks.g_extra_words.early_q[42]$_DFFE_PP_/D
u_engine.u_sequencer.state_q,92.4,4,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_sequencer.state_q[1]$_DFFE_PP_/D
clip_event_q,94.0,8,u_lane_1/out_data[0]$_DFF_P_/QN,clip_event_q[1]$_DFF_P_/D
u_lb_capture.u_writer.lb_valid_q,98.1,1,lb_valid,u_lb_capture.u_writer.lb_valid_q$_DFFE_PP_/D
u_engine.mu_q,101.3,4,u_regs.mu_shift_q[1]$_DFFE_PP_/QN,u_engine.mu_q[1]$_DFFE_PP_/D
u_regs.lb_gain_q,103.7,24,u_regs.u_addr_sync.sync_q[1][5]$_DFF_P_/QN,u_regs.lb_gain_q[24]$_DFFE_PP_/D
u_dac_capture.vector_q,105.7,118,dac_q[103]$_DFF_P_/QN,u_dac_capture.vector_q[103]$_DFFE_PP_/D
u_engine.u_lag_select.lag_q,107.0,6,u_engine.u_lag_select.metric_q[0]$_DFF_P_/QN,u_engine.u_lag_select.lag_q[2]$_DFFE_PP_/D
u_lb_capture.gen_bank.u_bank.u_ram/ren_in,108.0,3,u_regs.window_row_q[2]$_DFFE_PP_/QN,u_lb_capture.gen_bank[0].u_bank.u_ram/ren_in
u_engine.u_fetch.state_q,108.4,2,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_fetch.state_q[0]$_DFFE_PP_/D
u_lane_*/tap_data_q,109.9,136,u_tap_loader.tap_data_q[23]$_DFFE_PP_/QN,u_lane_0/tap_data_q[23]$_DFF_P_/D
u_engine.u_sequencer.return_tap_q,110.2,3,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_sequencer.return_tap_q[2]$_DFFE_PP_/D
u_engine.u_sequencer.en_word_q,110.9,11,u_tap_banks.ld_stage_q[1]$_DFF_P_/QN,u_engine.u_sequencer.en_word_q[3]$_DFFE_PP_/D
u_engine.u_sequencer.request_tap_q,111.1,3,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_sequencer.request_tap_q[1]$_DFFE_PP_/D
u_regs.ack_err_q,111.7,1,u_engine.u_sequencer.en_word_q[1]$_DFFE_PP_/QN,u_regs.ack_err_q$_DFFE_PP_/D
u_engine.gain_q,112.5,32,u_regs.lb_gain_q[19]$_DFFE_PP_/QN,u_engine.gain_q[19]$_DFFE_PP_/D
u_dac_capture.clipped_q,113.8,1,clip_event_q[7]$_DFF_P_/QN,u_dac_capture.clipped_q$_DFFE_PP_/D
u_tap_banks.bank_rdata_q,118.6,167,u_tap_banks.bank_read_q[3]$_DFF_P_/QN,u_tap_banks.bank_rdata_q[208]$_DFFE_PP_/D
u_window.valid_q$_SDFF_PP0_,119.4,1,smp_valid,u_window.valid_q$_SDFF_PP0_/D
dac_data,121.6,192,dac_q[70]$_DFF_P_/QN,dac_data[70]
u_regs.tap_req_q,125.2,1,u_engine.u_sequencer.en_word_q[10]$_DFFE_PP_/QN,u_regs.tap_req_q$_DFFE_PP_/D
u_engine.u_lag_select.best_metric_q,126.2,29,u_engine.u_lag_select.metric_q[0]$_DFF_P_/QN,u_engine.u_lag_select.best_metric_q[6]$_DFFE_PP_/D
u_engine.u_fetch.window_q,126.6,7,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_fetch.window_q[5]$_DFFE_PP_/D
u_dac_capture.gen_bank.u_bank.u_ram/ce_in,128.1,3,u_regs.window_bank_q[1]$_DFFE_PP_/QN,u_dac_capture.gen_bank[0].u_bank.u_ram/ce_in
u_engine.u_sequencer.lane_word_q,129.5,11,u_engine.u_sequencer.state_q[0]$_DFFE_PP_/QN,u_engine.u_sequencer.lane_word_q[5]$_DFFE_PP_/D
u_window.frame_q,130.4,1,smp_frame,u_window.frame_q$_DFF_P_/D
u_regs.window_wdata_q,131.0,64,u_regs.target_q[0]$_DFFE_PP_/QN,u_regs.window_wdata_q[27]$_DFFE_PP_/D
u_engine.u_sequencer.en_we_q,132.8,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_sequencer.en_we_q$_DFFE_PP_/D
u_engine.u_fetch.d_index_q,133.7,10,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_fetch.d_index_q[7]$_DFFE_PP_/D
u_tap_banks.en_read_q,136.8,2,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_tap_banks.en_read_q[2]$_DFF_P_/D
u_regs.window_bank_q,138.1,1,u_regs.window_bank_q[1]$_DFFE_PP_/QN,u_regs.window_bank_q[1]$_DFFE_PP_/D
u_engine.u_sequencer.lane_q,144.1,3,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_sequencer.lane_q[0]$_DFFE_PP_/D
u_lb_capture.delay_q,149.0,8,u_regs.lb_delay_q[3]$_DFFE_PP_/QN,u_lb_capture.delay_q[3]$_DFFE_PP_/D
u_dac_capture.gen_bank.u_bank.u_ram/addr_in,150.1,21,u_regs.window_row_q[5]$_DFFE_PP_/QN,u_dac_capture.gen_bank[0].u_bank.u_ram/addr_in[5]
u_regs.cap_start_q,150.3,1,u_regs.u_addr_sync.sync_q[1][5]$_DFF_P_/QN,u_regs.cap_start_q$_DFF_P_/D
u_engine.u_window.window_q,151.9,144,u_engine.u_sequencer.state_q[1]$_DFFE_PP_/QN,u_engine.u_window.window_q[46]$_DFFE_PP_/D
u_window.lane_win$_SDFF_PP0_,153.9,48,u_window.valid_q$_SDFF_PP0_/QN,u_window.lane_win[995]$_SDFF_PP0_/D
u_regs.dc_q,154.1,189,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_regs.dc_q[3][6]$_DFFE_PP_/D
u_lane_*/win_q,154.2,29,u_window.lane_win[1130]$_SDFF_PP0_/QN,u_lane_7/win_q[122]$_DFF_P_/D
u_engine.u_window.next_target_q,154.2,24,u_engine.u_sequencer.state_q[3]$_DFFE_PP_/QN,u_engine.u_window.next_target_q[21]$_DFFE_PP_/D
u_tap_banks.ld_first_q,154.4,3,u_tap_loader.ld_word_q[8]$_DFFE_PP_/QN,u_tap_banks.ld_first_q[1]$_DFFE_PP_/D
u_regs.target_q,156.1,3,u_regs.u_addr_sync.sync_q[1][5]$_DFF_P_/QN,u_regs.target_q[0]$_DFFE_PP_/D
u_engine.u_fetch.u_sample_q,157.9,22,u_engine.u_fetch.return_u_select_q[2]$_DFF_P_/QN,u_engine.u_fetch.u_sample_q[14]$_DFFE_PP_/D
u_window.lane_win,157.9,28,u_window.vec_q[60]$_SDFF_PP0_/QN,u_window.lane_win[732]$_DFF_P_/D
u_window.hist_q,160.0,18,u_window.vec_q[148]$_SDFF_PP0_/QN,u_window.hist_q[28]$_DFF_P_/D
u_regs.lb_delay_q,161.2,8,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_regs.lb_delay_q[6]$_DFFE_PP_/D
u_engine.u_fetch.dc_req_q,162.7,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_fetch.dc_req_q$_DFFE_PP_/D
u_engine.u_fetch.tap_q,162.7,3,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_fetch.tap_q[2]$_DFFE_PP_/D
u_engine.u_sequencer.en_req_q,165.6,1,u_tap_banks.ld_stage_q[1]$_DFF_P_/QN,u_engine.u_sequencer.en_req_q$_DFFE_PP_/D
u_engine.operand_conj_q,167.1,1,u_engine.u_sequencer.state_q[3]$_DFFE_PP_/QN,u_engine.operand_conj_q$_DFFE_PP_/D
u_lane_*/rst_dsp_n_q,167.3,6,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_lane_4/rst_dsp_n_q$_DFF_P_/D
u_engine.u_window.target_q,167.5,24,u_engine.u_sequencer.state_q[1]$_DFFE_PP_/QN,u_engine.u_window.target_q[12]$_DFFE_PP_/D
u_lane_*/tap_we_q$_SDFF_PP0_,169.2,5,u_tap_loader.tap_we_q[2]$_DFF_P_/QN,u_lane_2/tap_we_q$_SDFF_PP0_/D
u_engine.u_fetch.d_sample_q,170.1,24,u_engine.u_fetch.return_d_select_q[2]$_DFF_P_/QN,u_engine.u_fetch.d_sample_q[9]$_DFFE_PP_/D
u_engine.u_sequencer.sample_q,170.2,7,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_sequencer.sample_q[3]$_DFFE_PP_/D
u_engine.u_fetch.lc_req_q,170.2,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_fetch.lc_req_q$_DFFE_PP_/D
u_regs.mu_shift_q,173.8,4,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_regs.mu_shift_q[1]$_DFFE_PP_/D
u_engine.operand_clear_q,174.7,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.operand_clear_q$_DFF_P_/D
u_regs.load_start_q,175.3,1,u_regs.u_wdata_sync.sync_q[1][3]$_DFF_P_/QN,u_regs.load_start_q$_DFF_P_/D
u_lb_capture.ap_bank_q,175.3,2,u_engine.u_fetch.lc_req_q$_DFFE_PP_/QN,u_lb_capture.ap_bank_q[1]$_DFFE_PP_/D
u_engine.u_fetch.lag_count_q,175.5,5,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_fetch.lag_count_q[4]$_DFFE_PP_/D
u_regs.fit_set_q,175.7,5,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_regs.fit_set_q[4]$_DFFE_PP_/D
u_engine.u_sequencer.term_q,177.1,4,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_sequencer.term_q[0]$_DFFE_PP_/D
u_lb_capture.u_writer.state_q,178.7,2,u_lb_capture.u_writer.hold_count_q[0]$_DFFE_PP_/QN,u_lb_capture.u_writer.state_q[1]$_DFFE_PP_/D
u_regs.fit_start_q,180.0,1,u_regs.u_wdata_sync.sync_q[1][18]$_DFF_P_/QN,u_regs.fit_start_q$_DFF_P_/D
u_lb_capture.gen_bank.u_bank.u_ram/raddr_in,180.4,19,u_regs.window_row_q[1]$_DFFE_PP_/QN,u_lb_capture.gen_bank[0].u_bank.u_ram/raddr_in[1]
u_engine.u_sequencer.busy_q,185.4,1,u_tap_banks.ld_stage_q[1]$_DFF_P_/QN,u_engine.u_sequencer.busy_q$_DFFE_PP_/D
u_engine.u_fetch.lane_q,186.8,3,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_fetch.lane_q[1]$_DFFE_PP_/D
u_regs.flush_ack_q,187.2,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_regs.flush_ack_q$_DFF_P_/D
u_regs.holding_q,191.2,32,u_regs.target_q[1]$_DFFE_PP_/QN,u_regs.holding_q[3]$_DFFE_PP_/D
u_regs.load_refused_q,191.3,1,u_regs.u_wdata_sync.sync_q[1][3]$_DFF_P_/QN,u_regs.load_refused_q$_DFF_P_/D
u_tap_loader.ld_word_q,192.4,10,u_tap_loader.send_q$_DFFE_PP_/QN,u_tap_loader.ld_word_q[9]$_DFFE_PP_/D
u_engine.u_sequencer.done_q,195.7,1,u_tap_banks.ld_stage_q[1]$_DFF_P_/QN,u_engine.u_sequencer.done_q$_DFF_P_/D
u_dac_capture.ap_bank_q,196.5,2,u_regs.window_bank_q[1]$_DFFE_PP_/QN,u_dac_capture.ap_bank_q[1]$_DFFE_PP_/D
u_lb_capture.en_rdata_q,196.5,94,u_lb_capture.en_read_q$_DFF_P_/QN,u_lb_capture.en_rdata_q[31]$_DFFE_PP_/D
u_lb_capture.ap_rdata_q,197.1,41,u_lb_capture.allowed_q$_DFF_P_/QN,u_lb_capture.ap_rdata_q[38]$_DFFE_PP_/D
u_lb_capture.ap_rvalid_q,197.9,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_lb_capture.ap_rvalid_q$_DFF_P_/D
u_regs.status_q,198.9,6,u_engine.u_sequencer.error_q$_DFF_P_/QN,u_regs.status_q[5]$_DFF_P_/D
u_engine.u_coefficients.update_term_q,199.5,4,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_coefficients.update_term_q[1]$_DFFE_PP_/D
u_lane_*/tap_swap_q$_SDFF_PP0_,200.3,4,u_tap_loader.tap_swap_q$_DFF_P_/QN,u_lane_0/tap_swap_q$_SDFF_PP0_/D
u_tap_loader.tap_index_q,201.4,3,u_tap_loader.send_q$_DFFE_PP_/QN,u_tap_loader.tap_index_q[0]$_DFFE_PP_/D
u_lane_*/u_tap_sets.g_shadow.u_gate.u_icg,201.8,32,u_lane_0/rst_dsp_n_q$_DFF_P_/QN,u_lane_0/u_tap_sets.g_shadow[2].u_gate.u_icg/ENA
u_lb_capture.state_q,206.7,2,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_lb_capture.state_q[0]$_DFFE_PP_/D
u_regs.clip_q,209.3,8,u_regs.u_wdata_sync.sync_q[1][3]$_DFF_P_/QN,u_regs.clip_q[3]$_DFF_P_/D
u_lb_capture.invalid_q,209.6,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_lb_capture.invalid_q$_DFFE_PP_/D
u_engine.u_window.next_window_q,209.9,124,u_engine.u_window.scaled_valid_q$_DFF_P_/QN,u_engine.u_window.next_window_q[52]$_DFFE_PP_/D
u_lb_capture.ap_read_q,211.4,1,u_engine.u_fetch.lc_req_q$_DFFE_PP_/QN,u_lb_capture.ap_read_q$_DFF_P_/D
u_dac_capture.ap_rvalid_q,213.4,1,u_dac_capture.ap_read_q$_DFF_P_/QN,u_dac_capture.ap_rvalid_q$_DFF_P_/D
u_lane_*/out_data,217.4,192,u_lane_3/total_q[0][0]$_DFF_P_/QN,u_lane_3/out_data[15]$_DFF_P_/D
u_lb_capture.u_writer.hold_count_q,219.6,9,u_lb_capture.u_writer.hold_count_q[0]$_DFFE_PP_/QN,u_lb_capture.u_writer.hold_count_q[8]$_DFFE_PP_/D
u_tap_loader.tap_we_q,220.6,8,u_tap_loader.send_q$_DFFE_PP_/QN,u_tap_loader.tap_we_q[7]$_DFF_P_/D
u_engine.operand_ring_q,224.9,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.operand_ring_q$_DFF_P_/D
u_regs.fit_refused_q,226.4,1,u_regs.u_wdata_sync.sync_q[1][18]$_DFF_P_/QN,u_regs.fit_refused_q$_DFF_P_/D
u_engine.u_coefficients.update_done_q,227.4,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_coefficients.update_done_q$_DFF_P_/D
u_regs.irq_en_q,227.8,7,u_regs.u_addr_sync.sync_q[1][6]$_DFF_P_/QN,u_regs.irq_en_q[2]$_DFFE_PP_/D
u_dac_capture.en_rvalid_q,227.9,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_dac_capture.en_rvalid_q$_DFF_P_/D
u_engine.u_lag_select.done_q,230.2,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_lag_select.done_q$_DFF_P_/D
u_dac_capture.ap_rdata_q,230.3,21,u_dac_capture.ap_read_q$_DFF_P_/QN,u_dac_capture.ap_rdata_q[60]$_DFFE_PP_/D
u_lb_capture.lower_count_q,230.4,4,u_regs.cap_start_q$_DFF_P_/QN,u_lb_capture.lower_count_q[2]$_DFFE_PP_/D
u_dac_capture.en_rdata_q,234.6,19,u_dac_capture.en_read_q$_DFF_P_/QN,u_dac_capture.en_rdata_q[150]$_DFFE_PP_/D
u_engine.u_fetch.sample_valid_q,235.9,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_fetch.sample_valid_q$_DFF_P_/D
u_lb_capture.gen_bank.u_bank.u_ram/wen_in,237.9,2,u_lb_capture.u_writer.u_enable_sync.sync_q[2]$_DFF_P_/QN,u_lb_capture.gen_bank[0].u_bank.u_ram/wen_in
u_engine.product_clear_q,239.8,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.product_clear_q$_DFF_P_/D
u_regs.load_set_q,240.4,5,u_regs.u_wdata_sync.sync_q[1][3]$_DFF_P_/QN,u_regs.load_set_q[3]$_DFFE_PP_/D
u_engine.term_ring_q,240.7,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.term_ring_q$_DFF_P_/D
u_engine.gradient_ready_q,241.3,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.gradient_ready_q$_DFF_P_/D
u_dac_capture.en_read_q,243.4,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_dac_capture.en_read_q$_DFF_P_/D
u_lane_*/tap_index_q,244.8,6,u_tap_loader.tap_index_q[1]$_DFFE_PP_/QN,u_lane_0/tap_index_q[1]$_DFF_P_/D
u_reset_sync_obs.sync_q$_DFF_PN0_,245.6,2,rst_obs_n,u_reset_sync_obs.sync_q[1]$_DFF_PN0_/RESETN
u_lb_capture.allowed_q,247.1,1,u_regs.window_row_q[2]$_DFFE_PP_/QN,u_lb_capture.allowed_q$_DFF_P_/D
u_lb_capture.u_obs_flag.sync_q$_DFF_PN0_,247.4,2,rst_obs_n,u_lb_capture.u_obs_flag.sync_q[0]$_DFF_PN0_/RESETN
u_engine.u_window.ready_q,250.5,1,u_engine.u_sequencer.state_q[1]$_DFFE_PP_/QN,u_engine.u_window.ready_q$_DFFE_PP_/D
u_engine.term_clear_q,250.7,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.term_clear_q$_DFF_P_/D
u_tap_loader.ld_req_q,251.1,1,u_tap_loader.send_q$_DFFE_PP_/QN,u_tap_loader.ld_req_q$_DFF_P_/D
u_dac_capture.ap_read_q,251.7,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_dac_capture.ap_read_q$_DFF_P_/D
u_lb_capture.en_rvalid_q,251.7,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_lb_capture.en_rvalid_q$_DFF_P_/D
u_lb_capture.complete_q,253.4,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_lb_capture.complete_q$_DFFE_PP_/D
u_lane_*/u_tap_sets.active_taps$_SDFF_PP0_,254.6,520,u_lane_0/rst_dsp_n_q$_DFF_P_/QN,u_lane_0/u_tap_sets.active_taps[2][4]$_SDFF_PP0_/D
u_engine.u_lag_select.metric_valid_q,254.6,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_lag_select.metric_valid_q$_DFF_P_/D
u_engine.u_window.product_valid_q,256.8,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_window.product_valid_q$_DFF_P_/D
u_regs.ack_q,258.3,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_regs.ack_q$_DFFE_PP_/D
u_engine.operand_last_q,262.9,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.operand_last_q$_DFF_P_/D
u_lb_capture.pointer_q,275.0,1,u_lb_capture.u_pointer_sync.sync_q[1][7]$_DFF_P_/QN,u_lb_capture.pointer_q[0]$_DFF_P_/D
u_engine.u_fetch.return_valid_q,276.1,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_fetch.return_valid_q$_DFF_P_/D
u_dac_capture.gen_bank.u_bank.u_ram/we_in,278.7,1,u_dac_capture.writing_q$_DFFE_PP_/QN,u_dac_capture.gen_bank[0].u_bank.u_ram/we_in
u_engine.u_coefficients.step_valid_q,281.5,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_coefficients.step_valid_q$_DFF_P_/D
u_engine.product_ring_q,281.9,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.product_ring_q$_DFF_P_/D
u_lb_capture.u_mark_sync.sync_q,282.9,1,u_lb_capture.u_writer.mark_q$_DFFE_PP_/QN,u_lb_capture.u_mark_sync.sync_q[0]$_DFF_P_/D
u_lb_capture.readable_q,284.0,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_lb_capture.readable_q$_DFFE_PP_/D
u_lb_capture.u_pointer_sync.sync_q,286.2,8,u_lb_capture.u_writer.pointer_q[4]$_DFF_P_/QN,u_lb_capture.u_pointer_sync.sync_q[0][4]$_DFF_P_/D
u_engine.product_last_q,287.1,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.product_last_q$_DFF_P_/D
u_engine.u_window.scaled_valid_q,287.3,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_window.scaled_valid_q$_DFF_P_/D
u_engine.sum_ready_q,288.7,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.sum_ready_q$_DFF_P_/D
u_engine.term_last_q,289.1,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.term_last_q$_DFF_P_/D
u_regs.u_wdata_sync.sync_q,289.5,22,u_apb_slave.hold_wdata_q[28]$_DFFE_PP_/QN,u_regs.u_wdata_sync.sync_q[0][28]$_DFF_P_/D
u_lane_*/u_tap_sets.u_active_gate.u_icg,289.5,8,u_lane_0/rst_dsp_n_q$_DFF_P_/QN,u_lane_0/u_tap_sets.u_active_gate.u_icg/ENA
u_regs.u_addr_sync.sync_q,290.0,5,u_apb_slave.hold_addr_q[3]$_DFFE_PP_/QN,u_regs.u_addr_sync.sync_q[0][3]$_DFF_P_/D
u_engine.u_sequencer.lag_start_q,291.9,1,u_regs.fit_start_q$_DFF_P_/QN,u_engine.u_sequencer.lag_start_q$_DFF_P_/D
u_engine.u_sequencer.window_start_q,294.4,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_sequencer.window_start_q$_DFF_P_/D
u_regs.u_req_sync.sync_q,294.6,1,u_apb_slave.req_q$_DFFE_PP_/QN,u_regs.u_req_sync.sync_q[0]$_DFF_P_/D
u_dac_capture.start_q,297.4,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_dac_capture.start_q[1]$_DFF_P_/D
u_dac_capture.done_q,298.8,1,u_dac_capture.row_q[1]$_DFFE_PP_/QN,u_dac_capture.done_q$_DFFE_PP_/D
u_tap_banks.en_bank_q,299.7,1,u_engine.u_sequencer.en_word_q[10]$_DFFE_PP_/QN,u_tap_banks.en_bank_q[1][1]$_DFF_P_/D
