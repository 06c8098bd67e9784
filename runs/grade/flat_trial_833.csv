# iqc_top at SS, constraints constraints/iqc_top_1200.sdc, endpoints under 20 ps of setup slack
# group, worst slack ps, endpoints under the limit, worst path start, worst path end
u_engine.u_coefficients.coefficient_re_q,-35.3,63,u_engine.u_sequencer.state_q[1]$_DFFE_PP_/QN,u_engine.u_coefficients.coefficient_re_q[8][7]$_DFFE_PP_/D
u_engine.u_coefficients.coefficient_im_q,-29.7,55,u_engine.u_sequencer.state_q[1]$_DFFE_PP_/QN,u_engine.u_coefficients.coefficient_im_q[7][10]$_DFFE_PP_/D
u_engine.u_multiply.ri_high_q,-20.5,3,u_engine.operand_b_q[7]$_DFFE_PP_/QN,u_engine.u_multiply.ri_high_q[20]$_DFF_P_/D
u_tap_banks.g_bank.u_sram.u_ram/wd_in,-18.7,45,u_engine.u_sequencer.request_tap_q[2]$_DFFE_PP_/QN,u_tap_banks.g_bank[1].u_sram.u_ram/wd_in[42]
u_engine.u_multiply.product_im,-17.5,9,u_engine.u_multiply.ri_low_q[6]$_DFF_P_/QN,u_engine.u_multiply.product_im[16]$_DFF_P_/D
u_engine.u_multiply.ir_low_q,-17.1,4,u_engine.operand_b_q[12]$_DFFE_PP_/QN,u_engine.u_multiply.ir_low_q[20]$_DFF_P_/D
u_engine.u_multiply.rr_low_q,-17.0,3,u_engine.operand_b_q[12]$_DFFE_PP_/QN,u_engine.u_multiply.rr_low_q[21]$_DFF_P_/D
u_engine.u_multiply.product_re,-16.6,7,u_engine.u_multiply.rr_low_q[6]$_DFF_P_/QN,u_engine.u_multiply.product_re[18]$_DFF_P_/D
u_regs.ack_rdata_q,-12.6,14,u_regs.target_q[2]$_DFFE_PP_/QN,u_regs.ack_rdata_q[23]$_DFFE_PP_/D
u_engine.u_window.u_gain.ri_low_q,-12.1,4,u_engine.u_fetch.u_sample_q[3]$_DFFE_PP_/QN,u_engine.u_window.u_gain.ri_low_q[21]$_DFF_P_/D
u_engine.u_multiply.ir_high_q,-11.5,2,u_engine.operand_b_q[20]$_DFFE_PP_/QN,u_engine.u_multiply.ir_high_q[20]$_DFF_P_/D
u_engine.u_multiply.ii_high_q,-8.9,2,u_engine.operand_b_q[7]$_DFFE_PP_/QN,u_engine.u_multiply.ii_high_q[20]$_DFF_P_/D
u_engine.u_window.u_gain.ir_low_q,-3.0,2,u_engine.u_fetch.u_sample_q[14]$_DFFE_PP_/QN,u_engine.u_window.u_gain.ir_low_q[21]$_DFF_P_/D
u_engine.u_multiply.rr_high_q,0.5,2,u_engine.operand_b_q[20]$_DFFE_PP_/QN,u_engine.u_multiply.rr_high_q[21]$_DFF_P_/D
u_engine.u_window.u_gain.ir_high_q,0.8,1,u_engine.u_fetch.u_sample_q[18]$_DFFE_PP_/QN,u_engine.u_window.u_gain.ir_high_q[20]$_DFF_P_/D
u_tap_loader.tap_data_q,2.7,6,u_tap_loader.raw_q[33]$_DFFE_PP_/QN,u_tap_loader.tap_data_q[13]$_DFFE_PP_/D
u_tap_banks.ld_row_q,5.4,1,u_tap_loader.ld_word_q[1]$_DFFE_PP_/QN,u_tap_banks.ld_row_q[6]$_DFFE_PP_/D
u_window.in_q$_SDFF_PP0_,6.9,25,smp_valid,u_window.in_q[47]$_SDFF_PP0_/D
u_lane_*/tree_sum_q,7.8,32,u_lane_4/product_carry_q[0][4][15]$_DFF_P_/QN,u_lane_4/tree_sum_q[0][15]$_DFF_P_/D
u_engine.u_window.u_gain.ii_low_q,7.8,2,u_engine.u_fetch.u_sample_q[3]$_DFFE_PP_/QN,u_engine.u_window.u_gain.ii_low_q[21]$_DFF_P_/D
u_engine.u_multiply.ii_low_q,9.1,3,u_engine.operand_b_q[3]$_DFFE_PP_/QN,u_engine.u_multiply.ii_low_q[20]$_DFF_P_/D
u_tap_banks.g_bank.u_sram.u_ram/addr_in,9.4,2,u_engine.u_sequencer.en_word_q[2]$_DFFE_PP_/QN,u_tap_banks.g_bank[2].u_sram.u_ram/addr_in[2]
u_engine.u_window.u_gain.ri_high_q,9.4,1,u_engine.gain_q[16]$_DFFE_PP_/QN,u_engine.u_window.u_gain.ri_high_q[20]$_DFF_P_/D
u_engine.u_multiply.ri_low_q,10.7,2,u_engine.operand_b_q[3]$_DFFE_PP_/QN,u_engine.u_multiply.ri_low_q[20]$_DFF_P_/D
u_engine.u_window.u_gain.rr_low_q,13.1,2,u_engine.u_fetch.u_sample_q[14]$_DFFE_PP_/QN,u_engine.u_window.u_gain.rr_low_q[21]$_DFF_P_/D
u_engine.u_window.u_gain.ii_high_q,13.3,1,u_engine.u_fetch.u_sample_q[7]$_DFFE_PP_/QN,u_engine.u_window.u_gain.ii_high_q[20]$_DFF_P_/D
u_tap_banks.g_bank.u_sram.u_ram/ce_in,17.1,1,u_engine.u_sequencer.en_word_q[2]$_DFFE_PP_/QN,u_tap_banks.g_bank[2].u_sram.u_ram/ce_in
u_engine.u_fetch.u_index_q,17.7,1,u_engine.u_fetch.window_q[4]$_DFFE_PP_/QN,u_engine.u_fetch.u_index_q[9]$_DFFE_PP_/D
u_engine.u_window.u_gain.rr_high_q,18.1,2,u_engine.u_fetch.u_sample_q[21]$_DFFE_PP_/QN,u_engine.u_window.u_gain.rr_high_q[21]$_DFF_P_/D
