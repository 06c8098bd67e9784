# iqc_top at SS, constraints constraints/iqc_top_1200.sdc, endpoints under 300 ps of setup slack
# group, worst slack ps, endpoints under the limit, worst path start, worst path end
u_engine.u_coefficients.coefficient_im_q,12.4,192,u_engine.u_sequencer.state_q[3]$_DFFE_PP_/QN,u_engine.u_coefficients.coefficient_im_q[7][14]$_DFFE_PP_/D
u_tap_banks.g_bank.u_sram.u_ram/addr_in,15.8,40,u_engine.u_sequencer.en_word_q[10]$_DFFE_PP_/QN,u_tap_banks.g_bank[2].u_sram.u_ram/addr_in[6]
u_engine.u_coefficients.coefficient_re_q,16.1,192,u_engine.u_sequencer.state_q[3]$_DFFE_PP_/QN,u_engine.u_coefficients.coefficient_re_q[11][15]$_DFFE_PP_/D
u_engine.u_window.u_gain.product_im,17.0,15,u_engine.u_window.u_gain.ri_low_q[1]$_DFF_P_/QN,u_engine.u_window.u_gain.product_im[13]$_DFF_P_/D
u_engine.u_window.u_gain.ri_high_q,19.6,18,u_engine.u_fetch.u_sample_q[7]$_DFFE_PP_/QN,u_engine.u_window.u_gain.ri_high_q[20]$_DFF_P_/D
u_engine.u_lag_select.metric_q,20.3,22,u_engine.u_accumulator.sum_re[0]$_DFF_P_/QN,u_engine.u_lag_select.metric_q[22]$_DFF_P_/D
u_engine.u_window.u_gain.ir_low_q,21.0,16,u_engine.u_fetch.u_sample_q[12]$_DFFE_PP_/QN,u_engine.u_window.u_gain.ir_low_q[21]$_DFF_P_/D
u_engine.u_window.u_gain.ri_low_q,21.2,18,u_engine.u_fetch.u_sample_q[1]$_DFFE_PP_/QN,u_engine.u_window.u_gain.ri_low_q[21]$_DFF_P_/D
u_lane_*/tree_sum_q,21.5,336,u_lane_7/product_sum_q[0][0][10]$_DFF_P_/QN,u_lane_7/tree_sum_q[0][10]$_DFF_P_/D
u_engine.u_multiply.ri_high_q,23.1,16,u_engine.operand_b_q[6]$_DFFE_PP_/QN,u_engine.u_multiply.ri_high_q[20]$_DFF_P_/D
u_tap_banks.g_bank.u_sram.u_ram/wd_in,24.1,320,u_engine.u_sequencer.request_tap_q[1]$_DFFE_PP_/QN,u_tap_banks.g_bank[0].u_sram.u_ram/wd_in[0]
u_regs.dac_req_q,26.9,1,u_engine.u_sequencer.en_word_q[10]$_DFFE_PP_/QN,u_regs.dac_req_q$_DFFE_PP_/D
u_engine.u_multiply.rr_high_q,27.2,17,u_engine.operand_b_q[20]$_DFFE_PP_/QN,u_engine.u_multiply.rr_high_q[21]$_DFF_P_/D
u_regs.loop_req_q,27.9,1,u_engine.u_sequencer.en_word_q[10]$_DFFE_PP_/QN,u_regs.loop_req_q$_DFFE_PP_/D
u_engine.u_window.u_gain.ir_high_q,28.3,17,u_engine.u_fetch.u_sample_q[18]$_DFFE_PP_/QN,u_engine.u_window.u_gain.ir_high_q[20]$_DFF_P_/D
u_engine.u_multiply.ii_low_q,28.3,16,u_engine.operand_b_q[1]$_DFFE_PP_/QN,u_engine.u_multiply.ii_low_q[21]$_DFF_P_/D
u_engine.u_window.u_gain.rr_low_q,28.9,17,u_engine.u_fetch.u_sample_q[15]$_DFFE_PP_/QN,u_engine.u_window.u_gain.rr_low_q[21]$_DFF_P_/D
u_tap_banks.ld_row_q,29.9,8,u_tap_loader.ld_word_q[1]$_DFFE_PP_/QN,u_tap_banks.ld_row_q[7]$_DFFE_PP_/D
u_engine.u_window.u_gain.ii_low_q,30.1,17,u_engine.u_fetch.u_sample_q[3]$_DFFE_PP_/QN,u_engine.u_window.u_gain.ii_low_q[21]$_DFF_P_/D
u_engine.u_window.u_gain.ii_high_q,31.3,17,u_engine.u_fetch.u_sample_q[8]$_DFFE_PP_/QN,u_engine.u_window.u_gain.ii_high_q[20]$_DFF_P_/D
u_regs.ack_rdata_q,32.5,32,u_regs.u_addr_sync.sync_q[1][3]$_DFF_P_/QN,u_regs.ack_rdata_q[3]$_DFFE_PP_/D
u_lane_*/total_q,32.6,176,u_lane_7/tree_sum_q[0][4]$_DFF_P_/QN,u_lane_7/total_q[0][17]$_DFF_P_/D
u_lane_*/product_sum_q,34.1,3304,u_lane_4/u_tap_sets.active_taps[2][27]$_SDFF_PP0_/QN,u_lane_4/product_sum_q[0][5][11]$_DFF_P_/D
u_engine.u_multiply.ir_low_q,35.9,17,u_engine.operand_b_q[16]$_DFFE_PP_/QN,u_engine.u_multiply.ir_low_q[21]$_DFF_P_/D
u_engine.u_multiply.rr_low_q,36.2,18,u_engine.operand_b_q[16]$_DFFE_PP_/QN,u_engine.u_multiply.rr_low_q[19]$_DFF_P_/D
u_engine.u_gradient_ring.ring_re_q,36.7,46,u_engine.u_multiply.product_re[0]$_DFF_P_/QN,u_engine.u_gradient_ring.ring_re_q[0][26]$_DFFE_PP_/D
u_lane_*/tree_carry_q,37.0,336,u_lane_7/product_sum_q[0][0][10]$_DFF_P_/QN,u_lane_7/tree_carry_q[0][11]$_DFF_P_/D
u_tap_loader.tap_data_q,37.0,40,u_tap_loader.raw_q[49]$_DFFE_PP_/QN,u_tap_loader.tap_data_q[33]$_DFFE_PP_/D
u_window.raw_q,42.6,192,smp_data[56],u_window.raw_q[56]$_DFF_P_/D
u_engine.u_sequencer.sample_q,46.1,7,u_engine.u_sequencer.state_q[3]$_DFFE_PP_/QN,u_engine.u_sequencer.sample_q[0]$_DFFE_PP_/D
u_engine.u_multiply.ri_low_q,47.1,17,u_engine.operand_b_q[3]$_DFFE_PP_/QN,u_engine.u_multiply.ri_low_q[21]$_DFF_P_/D
u_engine.u_multiply.product_im,48.5,20,u_engine.u_multiply.ri_low_q[6]$_DFF_P_/QN,u_engine.u_multiply.product_im[16]$_DFF_P_/D
u_engine.operand_a_q,49.3,32,u_engine.u_accumulator.sum_im[8]$_DFF_P_/QN,u_engine.operand_a_q[9]$_DFFE_PP_/D
u_engine.u_window.u_gain.rr_high_q,54.0,17,u_engine.gain_q[17]$_DFFE_PP_/QN,u_engine.u_window.u_gain.rr_high_q[20]$_DFF_P_/D
u_engine.u_accumulator.sum_im,54.8,28,u_engine.u_multiply.product_im[0]$_DFF_P_/QN,u_engine.u_accumulator.sum_im[21]$_DFF_P_/D
u_engine.u_gradient_ring.ring_im_q,56.8,85,u_engine.u_multiply.product_im[0]$_DFF_P_/QN,u_engine.u_gradient_ring.ring_im_q[0][22]$_DFFE_PP_/D
u_lb_capture.u_writer.lb_data_q,58.5,192,lb_data[102],u_lb_capture.u_writer.lb_data_q[102]$_DFFE_PP_/D
u_engine.u_accumulator.sum_re,59.5,28,u_engine.u_multiply.product_re[0]$_DFF_P_/QN,u_engine.u_accumulator.sum_re[21]$_DFF_P_/D
u_engine.u_multiply.product_re,60.6,20,u_engine.u_multiply.rr_low_q[6]$_DFF_P_/QN,u_engine.u_multiply.product_re[20]$_DFF_P_/D
u_engine.u_fetch.u_index_q,61.4,10,u_engine.u_fetch.window_q[0]$_DFFE_PP_/QN,u_engine.u_fetch.u_index_q[8]$_DFFE_PP_/D
u_engine.u_coefficients.step_re_q,63.8,26,u_engine.mu_q[3]$_DFFE_PP_/QN,u_engine.u_coefficients.step_re_q[8]$_DFF_P_/D
u_tap_banks.bank_read_q,66.7,5,u_engine.u_sequencer.en_word_q[10]$_DFFE_PP_/QN,u_tap_banks.bank_read_q[2]$_DFF_P_/D
u_regs.capture_row_q,66.8,5,u_regs.u_addr_sync.sync_q[1][6]$_DFF_P_/QN,u_regs.capture_row_q[4]$_DFFE_PP_/D
u_tap_banks.g_bank.u_sram.u_ram/ce_in,67.3,5,u_engine.u_sequencer.en_word_q[10]$_DFFE_PP_/QN,u_tap_banks.g_bank[2].u_sram.u_ram/ce_in
u_engine.u_multiply.ir_high_q,69.0,16,u_engine.operand_b_q[20]$_DFFE_PP_/QN,u_engine.u_multiply.ir_high_q[20]$_DFF_P_/D
u_window.valid_q,70.1,1,smp_valid,u_window.valid_q$_SDFF_PP0_/D
u_lb_capture.gen_bank.u_bank.u_ram/ren_in,70.5,3,u_regs.window_row_q[0]$_DFFE_PP_/QN,u_lb_capture.gen_bank[0].u_bank.u_ram/ren_in
u_engine.gain_q,71.6,32,u_regs.lb_gain_q[19]$_DFFE_PP_/QN,u_engine.gain_q[19]$_DFFE_PP_/D
u_regs.state_q,71.7,3,u_engine.u_sequencer.en_word_q[10]$_DFFE_PP_/QN,u_regs.state_q[0]$_DFFE_PP_/D
u_engine.u_multiply.ii_high_q,72.5,16,u_engine.operand_b_q[11]$_DFFE_PP_/QN,u_engine.u_multiply.ii_high_q[20]$_DFF_P_/D
u_regs.ack_err_q,73.7,1,u_engine.u_sequencer.en_word_q[10]$_DFFE_PP_/QN,u_regs.ack_err_q$_DFFE_PP_/D
u_lane_*/product_carry_q,75.3,3240,u_lane_4/u_tap_sets.active_taps[2][27]$_SDFF_PP0_/QN,u_lane_4/product_carry_q[0][5][12]$_DFF_P_/D
u_engine.u_coefficients.step_im_q,75.9,26,u_engine.mu_q[3]$_DFFE_PP_/QN,u_engine.u_coefficients.step_im_q[2]$_DFF_P_/D
u_engine.u_sequencer.state_q,76.0,4,u_tap_banks.ld_stage_q[1]$_DFF_P_/QN,u_engine.u_sequencer.state_q[1]$_DFFE_PP_/D
dac_q,76.4,106,flush_q[1]$_DFFE_PP_/QN,dac_q[24]$_DFF_P_/D
u_tap_banks.g_bank.u_sram.u_ram/we_in,82.2,5,u_engine.u_sequencer.en_word_q[10]$_DFFE_PP_/QN,u_tap_banks.g_bank[2].u_sram.u_ram/we_in
u_engine.u_window.u_gain.product_re,84.0,15,u_engine.u_window.u_gain.rr_high_q[2]$_DFF_P_/QN,u_engine.u_window.u_gain.product_re[13]$_DFF_P_/D
u_engine.u_sequencer.en_word_q,85.5,11,u_tap_banks.ld_stage_q[1]$_DFF_P_/QN,u_engine.u_sequencer.en_word_q[0]$_DFFE_PP_/D
u_tap_loader.raw_q,86.3,373,u_tap_banks.ld_first_q[2]$_DFFE_PP_/QN,u_tap_loader.raw_q[345]$_DFFE_PP_/D
u_tap_banks.g_extra_words.early_q,86.7,64,u_tap_banks.ld_first_q[0]$_DFFE_PP_/QN,u_tap_banks.g_extra_words.early_q[53]$_DFFE_PP_/D
u_window.frame_q,86.9,1,smp_frame,u_window.frame_q$_DFF_P_/D
clip_event_q,87.0,8,u_lane_0/out_data[14]$_DFF_P_/QN,clip_event_q[0]$_DFF_P_/D
u_regs.tap_req_q,91.3,1,u_engine.u_sequencer.en_word_q[10]$_DFFE_PP_/QN,u_regs.tap_req_q$_DFFE_PP_/D
u_engine.u_lag_select.best_metric_q,92.4,29,u_engine.u_lag_select.metric_q[0]$_DFF_P_/QN,u_engine.u_lag_select.best_metric_q[13]$_DFFE_PP_/D
u_engine.u_sequencer.lane_word_q,93.2,11,u_regs.fit_start_q$_DFF_P_/QN,u_engine.u_sequencer.lane_word_q[7]$_DFFE_PP_/D
u_lane_*/tap_data_q,100.3,155,u_tap_loader.tap_data_q[14]$_DFFE_PP_/QN,u_lane_0/tap_data_q[14]$_DFF_P_/D
u_regs.cap_start_q,101.0,1,u_regs.u_addr_sync.sync_q[1][5]$_DFF_P_/QN,u_regs.cap_start_q$_DFF_P_/D
u_lb_capture.u_writer.lb_valid_q,105.2,1,lb_valid,u_lb_capture.u_writer.lb_valid_q$_DFFE_PP_/D
u_lb_capture.gen_bank.u_bank.u_ram/raddr_in,107.6,21,u_regs.window_row_q[6]$_DFFE_PP_/QN,u_lb_capture.gen_bank[0].u_bank.u_ram/raddr_in[6]
u_engine.operand_b_q,108.1,24,u_engine.u_sequencer.state_q[2]$_DFFE_PP_/QN,u_engine.operand_b_q[22]$_DFFE_PP_/D
u_tap_loader.ld_word_q,109.8,10,u_tap_loader.index_q[0]$_DFFE_PP_/QN,u_tap_loader.ld_word_q[9]$_DFFE_PP_/D
u_tap_banks.bank_rdata_q,110.6,178,u_tap_banks.bank_read_q[3]$_DFF_P_/QN,u_tap_banks.bank_rdata_q[251]$_DFFE_PP_/D
u_engine.u_lag_select.best_lag_q,113.9,6,u_engine.u_lag_select.metric_q[0]$_DFF_P_/QN,u_engine.u_lag_select.best_lag_q[5]$_DFFE_PP_/D
u_dac_capture.gen_bank.u_bank.u_ram/ce_in,114.1,3,u_regs.window_bank_q[1]$_DFFE_PP_/QN,u_dac_capture.gen_bank[1].u_bank.u_ram/ce_in
u_engine.u_fetch.u_sample_q,114.6,23,u_engine.u_fetch.return_u_select_q[2]$_DFF_P_/QN,u_engine.u_fetch.u_sample_q[13]$_DFFE_PP_/D
u_lb_capture.delay_q,115.5,8,u_regs.lb_delay_q[5]$_DFFE_PP_/QN,u_lb_capture.delay_q[5]$_DFFE_PP_/D
u_dac_capture.vector_q,119.1,84,dac_q[144]$_DFF_P_/QN,u_dac_capture.vector_q[144]$_DFFE_PP_/D
u_engine.u_sequencer.return_tap_q,120.6,3,u_engine.u_sequencer.state_q[3]$_DFFE_PP_/QN,u_engine.u_sequencer.return_tap_q[2]$_DFFE_PP_/D
u_dac_capture.gen_bank.u_bank.u_ram/addr_in,123.2,21,u_regs.window_row_q[3]$_DFFE_PP_/QN,u_dac_capture.gen_bank[0].u_bank.u_ram/addr_in[3]
u_engine.u_lag_select.lag_q,123.2,6,u_engine.u_lag_select.metric_q[0]$_DFF_P_/QN,u_engine.u_lag_select.lag_q[2]$_DFFE_PP_/D
u_lane_*/tap_index_q,128.1,7,u_tap_loader.tap_index_q[1]$_DFFE_PP_/QN,u_lane_0/tap_index_q[1]$_DFF_P_/D
u_engine.mu_q,134.4,4,u_regs.mu_shift_q[2]$_DFFE_PP_/QN,u_engine.mu_q[2]$_DFFE_PP_/D
u_engine.u_sequencer.en_req_q,136.0,1,u_engine.u_sequencer.state_q[3]$_DFFE_PP_/QN,u_engine.u_sequencer.en_req_q$_DFFE_PP_/D
u_tap_banks.en_read_q,136.9,2,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_tap_banks.en_read_q[1]$_DFF_P_/D
u_lb_capture.ap_bank_q,136.9,2,u_regs.window_bank_q[1]$_DFFE_PP_/QN,u_lb_capture.ap_bank_q[1]$_DFFE_PP_/D
u_lane_*/tap_swap_q,138.1,6,u_tap_loader.tap_swap_q$_DFF_P_/QN,u_lane_1/tap_swap_q$_SDFF_PP0_/D
u_reset_sync_dsp.hold_q,138.4,1,u_reset_sync_dsp.hold_q[0]$_DFF_P_/QN,u_reset_sync_dsp.hold_q[1]$_DFF_P_/D
u_regs.status_q,140.1,7,u_engine.u_sequencer.done_q$_DFF_P_/QN,u_regs.status_q[2]$_DFF_P_/D
u_lb_capture.ap_rdata_q,140.2,64,u_lb_capture.allowed_q$_DFF_P_/QN,u_lb_capture.ap_rdata_q[18]$_DFFE_PP_/D
u_window.hist_q,141.5,19,u_window.vec_q[144]$_SDFF_PP0_/QN,u_window.hist_q[24]$_DFF_P_/D
u_lane_*/tap_we_q,142.3,5,u_tap_loader.tap_we_q[1]$_DFF_P_/QN,u_lane_1/tap_we_q$_SDFF_PP0_/D
dac_data,145.3,192,dac_q[92]$_DFF_P_/QN,dac_data[92]
u_lane_*/win_q,150.8,32,u_window.lane_win[1129]$_SDFF_PP0_/QN,u_lane_7/win_q[121]$_DFF_P_/D
u_engine.u_window.window_q,154.9,144,u_engine.u_sequencer.state_q[2]$_DFFE_PP_/QN,u_engine.u_window.window_q[30]$_DFFE_PP_/D
u_regs.irq_en_q,158.5,7,u_regs.u_addr_sync.sync_q[1][2]$_DFF_P_/QN,u_regs.irq_en_q[0]$_DFFE_PP_/D
u_regs.dc_q,158.5,182,u_regs.state_q[0]$_DFFE_PP_/QN,u_regs.dc_q[3][3]$_DFFE_PP_/D
u_window.lane_win,160.3,68,u_regs.target_q[2]$_DFFE_PP_/QN,u_window.lane_win[248]$_DFF_P_/SI
u_engine.operand_conj_q,161.9,1,u_engine.u_sequencer.state_q[2]$_DFFE_PP_/QN,u_engine.operand_conj_q$_DFFE_PP_/D
u_dac_capture.clipped_q,162.1,1,clip_event_q[7]$_DFF_P_/QN,u_dac_capture.clipped_q$_DFFE_PP_/D
u_regs.mu_shift_q,162.5,4,u_regs.u_addr_sync.sync_q[1][2]$_DFF_P_/QN,u_regs.mu_shift_q[3]$_DFFE_PP_/D
u_engine.u_sequencer.lane_q,162.8,3,u_tap_banks.ld_stage_q[1]$_DFF_P_/QN,u_engine.u_sequencer.lane_q[1]$_DFFE_PP_/D
u_engine.u_sequencer.en_we_q,162.9,1,u_tap_banks.ld_stage_q[1]$_DFF_P_/QN,u_engine.u_sequencer.en_we_q$_DFFE_PP_/D
u_tap_banks.ld_first_q,164.1,3,u_tap_loader.ld_word_q[1]$_DFFE_PP_/QN,u_tap_banks.ld_first_q[1]$_DFFE_PP_/D
u_regs.load_set_q,165.3,5,u_regs.u_addr_sync.sync_q[1][5]$_DFF_P_/QN,u_regs.load_set_q[4]$_DFFE_PP_/D
u_engine.u_fetch.d_sample_q,165.4,24,u_engine.u_fetch.return_d_select_q[1]$_DFF_P_/QN,u_engine.u_fetch.d_sample_q[15]$_DFFE_PP_/D
u_dac_capture.ap_rvalid_q,165.7,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_dac_capture.ap_rvalid_q$_DFF_P_/D
u_tap_banks.ap_read_q,169.0,1,u_engine.u_sequencer.en_word_q[10]$_DFFE_PP_/QN,u_tap_banks.ap_read_q[1]$_DFF_P_/D
u_dac_capture.ap_bank_q,174.9,2,u_regs.window_bank_q[1]$_DFFE_PP_/QN,u_dac_capture.ap_bank_q[1]$_DFFE_PP_/D
u_regs.target_q,177.6,3,u_window.lane_win[500]$_DFF_P_/QN,u_regs.target_q[1]$_DFFE_PP_/SI
u_engine.u_fetch.state_q,178.4,2,u_engine.u_sequencer.state_q[2]$_DFFE_PP_/QN,u_engine.u_fetch.state_q[0]$_DFFE_PP_/D
u_reset_sync_obs.sync_q,180.1,2,rst_obs_n,u_reset_sync_obs.sync_q[1]$_DFF_PN0_/RESETN
u_lb_capture.u_obs_flag.sync_q,182.7,2,rst_obs_n,u_lb_capture.u_obs_flag.sync_q[1]$_DFF_PN0_/RESETN
u_regs.holding_q,184.3,32,u_regs.state_q[0]$_DFFE_PP_/QN,u_regs.holding_q[25]$_DFFE_PP_/D
u_regs.lb_gain_q,188.0,19,u_engine.u_coefficients.step_re_q[11]$_DFF_P_/QN,u_regs.lb_gain_q[25]$_DFFE_PP_/SI
u_lb_capture.allowed_q,189.4,1,u_regs.window_row_q[0]$_DFFE_PP_/QN,u_lb_capture.allowed_q$_DFF_P_/D
u_engine.operand_clear_q,189.9,1,u_engine.u_sequencer.state_q[2]$_DFFE_PP_/QN,u_engine.operand_clear_q$_DFF_P_/D
u_engine.u_sequencer.request_tap_q,193.7,3,u_tap_banks.ld_stage_q[1]$_DFF_P_/QN,u_engine.u_sequencer.request_tap_q[1]$_DFFE_PP_/D
u_engine.u_sequencer.term_q,194.7,4,u_engine.u_sequencer.state_q[2]$_DFFE_PP_/QN,u_engine.u_sequencer.term_q[0]$_DFFE_PP_/D
u_engine.u_sequencer.busy_q,196.1,1,u_tap_banks.ld_stage_q[1]$_DFF_P_/QN,u_engine.u_sequencer.busy_q$_DFFE_PP_/D
u_engine.u_window.target_q,198.4,24,u_engine.u_sequencer.state_q[2]$_DFFE_PP_/QN,u_engine.u_window.target_q[21]$_DFFE_PP_/D
u_lb_capture.lower_count_q,199.3,4,u_regs.cap_start_q$_DFF_P_/QN,u_lb_capture.lower_count_q[3]$_DFFE_PP_/D
u_regs.clip_q,200.5,8,u_regs.u_wdata_sync.sync_q[1][4]$_DFF_P_/QN,u_regs.clip_q[4]$_DFF_P_/D
u_regs.irq_q,200.8,1,u_regs.status_q[4]$_DFF_P_/QN,u_regs.irq_q$_DFF_P_/D
u_lb_capture.ap_read_q,201.5,1,u_engine.u_fetch.lc_req_q$_DFFE_PP_/QN,u_lb_capture.ap_read_q$_DFF_P_/D
u_lane_*/u_tap_sets.g_shadow.u_gate.u_icg,201.8,32,u_lane_7/rst_dsp_n_q$_DFF_P_/QN,u_lane_7/u_tap_sets.g_shadow[2].u_gate.u_icg/ENA
u_regs.load_start_q,202.9,1,u_regs.u_addr_sync.sync_q[1][5]$_DFF_P_/QN,u_regs.load_start_q$_DFF_P_/D
u_regs.load_refused_q,203.3,1,u_regs.u_addr_sync.sync_q[1][5]$_DFF_P_/QN,u_regs.load_refused_q$_DFF_P_/D
u_lb_capture.state_q,206.2,2,u_regs.cap_start_q$_DFF_P_/QN,u_lb_capture.state_q[0]$_DFFE_PP_/D
u_engine.u_sequencer.done_q,206.5,1,u_tap_banks.ld_stage_q[1]$_DFF_P_/QN,u_engine.u_sequencer.done_q$_DFF_P_/D
u_engine.u_fetch.d_index_q,207.3,10,u_engine.u_fetch.d_index_q[0]$_DFFE_PP_/QN,u_engine.u_fetch.d_index_q[7]$_DFFE_PP_/D
u_lb_capture.u_writer.state_q,207.8,2,u_lb_capture.u_writer.hold_count_q[0]$_DFFE_PP_/QN,u_lb_capture.u_writer.state_q[1]$_DFFE_PP_/D
u_engine.u_fetch.window_q,209.2,7,u_engine.u_sequencer.state_q[2]$_DFFE_PP_/QN,u_engine.u_fetch.window_q[5]$_DFFE_PP_/D
u_engine.u_window.next_target_q,213.1,24,u_engine.u_sequencer.state_q[0]$_DFFE_PP_/QN,u_engine.u_window.next_target_q[22]$_DFFE_PP_/D
u_lane_*/out_data,217.4,192,u_lane_7/total_q[0][0]$_DFF_P_/QN,u_lane_7/out_data[15]$_DFF_P_/D
u_regs.lb_delay_q,219.1,8,u_regs.u_wdata_sync.sync_q[1][4]$_DFF_P_/QN,u_regs.lb_delay_q[4]$_DFFE_PP_/D
u_regs.fit_start_q,221.7,1,u_regs.u_wdata_sync.sync_q[1][18]$_DFF_P_/QN,u_regs.fit_start_q$_DFF_P_/D
u_regs.fit_refused_q,231.3,1,u_regs.u_wdata_sync.sync_q[1][18]$_DFF_P_/QN,u_regs.fit_refused_q$_DFF_P_/D
u_lb_capture.invalid_q,231.4,1,u_regs.cap_start_q$_DFF_P_/QN,u_lb_capture.invalid_q$_DFFE_PP_/D
u_engine.u_fetch.lag_count_q,231.9,5,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_fetch.lag_count_q[2]$_DFFE_PP_/D
u_tap_banks.ld_stage_q,237.1,3,u_tap_banks.ld_stage_q[3]$_DFF_P_/QN,u_tap_banks.ld_stage_q[4]$_DFF_P_/D
u_engine.u_fetch.lane_q,239.8,3,u_engine.u_sequencer.state_q[2]$_DFFE_PP_/QN,u_engine.u_fetch.lane_q[1]$_DFFE_PP_/D
u_dac_capture.en_rdata_q,244.7,20,u_dac_capture.en_read_q$_DFF_P_/QN,u_dac_capture.en_rdata_q[103]$_DFFE_PP_/D
u_engine.u_fetch.tap_q,246.0,3,u_engine.u_sequencer.state_q[2]$_DFFE_PP_/QN,u_engine.u_fetch.tap_q[2]$_DFFE_PP_/D
u_engine.operand_ring_q,252.6,1,u_engine.u_sequencer.state_q[2]$_DFFE_PP_/QN,u_engine.operand_ring_q$_DFF_P_/D
u_engine.u_sequencer.error_q,252.8,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_sequencer.error_q$_DFF_P_/D
u_tap_loader.ld_req_q,253.2,1,u_tap_loader.index_q[0]$_DFFE_PP_/QN,u_tap_loader.ld_req_q$_DFF_P_/D
u_lane_*/u_tap_sets.active_taps,254.6,520,u_lane_7/rst_dsp_n_q$_DFF_P_/QN,u_lane_7/u_tap_sets.active_taps[2][4]$_SDFF_PP0_/D
u_engine.gradient_ready_q,255.0,1,u_engine.term_ring_q$_DFF_P_/QN,u_engine.gradient_ready_q$_DFF_P_/D
cap_complete_q,255.2,1,u_lb_capture.complete_q$_DFFE_PP_/QN,cap_complete_q$_DFF_P_/D
u_tap_loader.tap_we_q,256.6,4,u_tap_loader.send_q$_DFFE_PP_/QN,u_tap_loader.tap_we_q[3]$_DFF_P_/D
u_lb_capture.en_rdata_q,257.3,25,u_lb_capture.en_read_q$_DFF_P_/QN,u_lb_capture.en_rdata_q[99]$_DFFE_PP_/D
u_regs.u_addr_sync.sync_q,259.2,13,u_apb_slave.hold_addr_q[2]$_DFFE_PP_/QN,u_regs.u_addr_sync.sync_q[0][2]$_DFF_P_/D
u_regs.u_wdata_sync.sync_q,260.8,31,u_apb_slave.hold_wdata_q[3]$_DFFE_PP_/QN,u_regs.u_wdata_sync.sync_q[0][3]$_DFF_P_/D
u_dac_capture.done_q,261.7,1,u_dac_capture.row_q[0]$_DFFE_PP_/QN,u_dac_capture.done_q$_DFFE_PP_/D
u_regs.fit_set_q,262.7,5,u_regs.u_addr_sync.sync_q[1][2]$_DFF_P_/QN,u_regs.fit_set_q[4]$_DFFE_PP_/D
u_lb_capture.u_writer.rows_q,263.5,1,u_lb_capture.u_writer.u_enable_sync.sync_q[2]$_DFF_P_/QN,u_lb_capture.u_writer.rows_q[4]$_DFFE_PP_/D
u_lb_capture.complete_q,264.0,1,u_regs.cap_start_q$_DFF_P_/QN,u_lb_capture.complete_q$_DFFE_PP_/D
u_lb_capture.u_writer.hold_count_q,267.1,3,u_lb_capture.u_writer.hold_count_q[0]$_DFFE_PP_/QN,u_lb_capture.u_writer.hold_count_q[8]$_DFFE_PP_/D
u_regs.ack_q,268.1,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_regs.ack_q$_DFFE_PP_/D
u_engine.u_fetch.dc_req_q,268.2,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_engine.u_fetch.dc_req_q$_DFFE_PP_/D
u_regs.u_write_sync.sync_q,268.6,1,u_apb_slave.hold_write_q$_DFFE_PP_/QN,u_regs.u_write_sync.sync_q[0]$_DFF_P_/D
u_regs.u_flush_req_sync.sync_q,269.7,1,u_apb_slave.flush_req_q$_DFFE_PP_/QN,u_regs.u_flush_req_sync.sync_q[0]$_DFF_P_/D
u_lb_capture.pointer_q,270.0,1,u_lb_capture.u_pointer_sync.sync_q[1][6]$_DFF_P_/QN,u_lb_capture.pointer_q[0]$_DFF_P_/D
u_regs.u_req_sync.sync_q,270.7,1,u_apb_slave.req_q$_DFFE_PP_/QN,u_regs.u_req_sync.sync_q[0]$_DFF_P_/D
u_regs.window_wdata_q,270.9,38,u_regs.state_q[0]$_DFFE_PP_/QN,u_regs.window_wdata_q[8]$_DFFE_PP_/D
u_engine.u_fetch.lc_req_q,272.7,1,u_engine.u_fetch.d_index_q[0]$_DFFE_PP_/QN,u_engine.u_fetch.lc_req_q$_DFFE_PP_/D
u_lane_*/rst_dsp_n_q,276.7,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_lane_0/rst_dsp_n_q$_DFF_P_/D
u_dac_capture.ap_rdata_q,277.9,21,u_dac_capture.gen_bank[0].u_bank.u_ram/rd_out[61],u_dac_capture.ap_rdata_q[61]$_DFFE_PP_/D
u_engine.u_window.next_window_q,279.0,17,u_engine.u_window.scaled_valid_q$_DFF_P_/QN,u_engine.u_window.next_window_q[18]$_DFFE_PP_/D
u_tap_loader.pending_q,279.6,1,u_tap_loader.index_q[2]$_DFFE_PP_/QN,u_tap_loader.pending_q$_DFFE_PP_/D
u_regs.flush_ack_q,284.3,1,u_reset_sync_dsp.hold_q[1]$_DFF_P_/QN,u_regs.flush_ack_q$_DFF_P_/D
u_lb_capture.gen_bank.u_bank.u_ram/wen_in,285.4,2,u_lb_capture.u_writer.u_enable_sync.sync_q[2]$_DFF_P_/QN,u_lb_capture.gen_bank[0].u_bank.u_ram/wen_in
u_tap_loader.lane_q,286.0,2,u_regs.load_start_q$_DFF_P_/QN,u_tap_loader.lane_q[0]$_DFFE_PP_/D
u_tap_loader.index_q,288.7,1,u_tap_banks.ld_stage_q[4]$_DFF_P_/QN,u_tap_loader.index_q[1]$_DFFE_PP_/D
u_lane_*/u_tap_sets.u_active_gate.u_icg,289.5,8,u_lane_7/rst_dsp_n_q$_DFF_P_/QN,u_lane_7/u_tap_sets.u_active_gate.u_icg/ENA
u_lb_capture.u_mark_sync.sync_q,289.5,1,u_lb_capture.u_writer.mark_q$_DFFE_PP_/QN,u_lb_capture.u_mark_sync.sync_q[0]$_DFF_P_/D
u_lb_capture.readable_q,290.2,1,u_regs.cap_start_q$_DFF_P_/QN,u_lb_capture.readable_q$_DFFE_PP_/D
u_lb_capture.u_pointer_sync.sync_q,292.2,5,u_lb_capture.u_writer.pointer_q[4]$_DFF_P_/QN,u_lb_capture.u_pointer_sync.sync_q[0][4]$_DFF_P_/D
u_dac_capture.writing_q,292.3,1,u_dac_capture.row_q[0]$_DFFE_PP_/QN,u_dac_capture.writing_q$_DFFE_PP_/D
u_tap_loader.busy_q,293.4,1,u_tap_loader.index_q[2]$_DFFE_PP_/QN,u_tap_loader.busy_q$_DFFE_PP_/D
u_engine.u_window.ready_q,294.9,1,u_engine.u_sequencer.state_q[2]$_DFFE_PP_/QN,u_engine.u_window.ready_q$_DFFE_PP_/D
