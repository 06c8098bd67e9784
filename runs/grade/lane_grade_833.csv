# lane at SS, constraints constraints/iqc_lane_1200.sdc, endpoints under 300 ps of setup slack
# group, worst slack ps, endpoints under the limit, worst path start, worst path end
scan_out,9.2,2,u_tap_sets.g_shadow[1].word_q[12]$_SDFF_PP0_/QN,scan_out[0]
u_tap_sets.active_taps,16.9,66,scan_in[1],u_tap_sets.active_taps[0][28]$_SDFF_PP0_/SI
product_carry_q,20.3,406,scan_in[0],product_carry_q[1][3][20]$_DFF_P_/SI
tree_sum_q,21.5,42,product_sum_q[0][0][10]$_DFF_P_/QN,tree_sum_q[0][10]$_DFF_P_/D
rst_dsp_n_q,28.1,1,rst_dsp_n,rst_dsp_n_q$_DFF_P_/D
total_q,32.6,22,tree_sum_q[0][4]$_DFF_P_/QN,total_q[0][17]$_DFF_P_/D
product_sum_q,34.0,413,u_tap_sets.active_taps[2][27]$_SDFF_PP0_/QN,product_sum_q[0][5][11]$_DFF_P_/D
tree_carry_q,37.0,42,product_sum_q[0][0][10]$_DFF_P_/QN,tree_carry_q[0][11]$_DFF_P_/D
out_data,42.6,48,out_data[7]$_DFF_P_/QN,out_data[7]
win_q,46.2,144,win_data[52],win_q[52]$_DFF_P_/D
tap_data_q,56.8,40,tap_data[4],tap_data_q[4]$_DFF_P_/D
tap_index_q,58.2,3,tap_index[1],tap_index_q[1]$_DFF_P_/D
tap_we_q,64.6,1,tap_we,tap_we_q$_SDFF_PP0_/D
tap_swap_q,64.6,1,tap_swap,tap_swap_q$_SDFF_PP0_/D
u_tap_sets.g_shadow.u_gate.u_icg,201.8,4,rst_dsp_n_q$_DFF_P_/QN,u_tap_sets.g_shadow[2].u_gate.u_icg/ENA
u_tap_sets.u_active_gate.u_icg,289.6,1,rst_dsp_n_q$_DFF_P_/QN,u_tap_sets.u_active_gate.u_icg/ENA
