# lane at SS, constraints constraints/iqc_lane.sdc, endpoints under 200 ps of setup slack
# group, worst slack ps, endpoints under the limit, worst path start, worst path end
win_q,10.9,144,win_data[110],win_q[110]$_DFF_P_/D
tap_index_q,11.5,3,tap_index[2],tap_index_q[2]$_DFF_P_/D
u_tap_sets.g_shadow.word_q$_SDFF_PP0_,13.1,1,scan_in[0],u_tap_sets.g_shadow[2].word_q[0]$_SDFF_PP0_/SI
tap_data_q,13.4,40,tap_data[21],tap_data_q[21]$_DFF_P_/D
tap_swap_q$_SDFF_PP0_,14.2,1,tap_swap,tap_swap_q$_SDFF_PP0_/D
tap_we_q$_SDFF_PP0_,15.4,1,tap_we,tap_we_q$_SDFF_PP0_/D
rst_dsp_n_q,16.9,1,rst_dsp_n,rst_dsp_n_q$_DFF_P_/D
u_tap_sets.active_taps$_SDFF_PP0_,17.2,1,scan_in[1],u_tap_sets.active_taps[1][10]$_SDFF_PP0_/SI
scan_out,29.3,2,tap_data_q[34]$_DFF_P_/QN,scan_out[1]
total_q,32.0,9,tree_sum_q[0][4]$_DFF_P_/QN,total_q[0][17]$_DFF_P_/D
tree_sum_q,38.9,39,product_carry_q[1][4][7]$_DFF_P_/QN,tree_sum_q[1][8]$_DFF_P_/D
tree_carry_q,58.9,38,product_carry_q[1][4][7]$_DFF_P_/QN,tree_carry_q[1][9]$_DFF_P_/D
out_data,65.2,24,out_data[18]$_DFF_P_/QN,out_data[18]
product_sum_q,106.8,269,win_q[69]$_DFF_P_/QN,product_sum_q[1][4][10]$_DFF_P_/D
product_carry_q,126.8,129,win_q[67]$_DFF_P_/QN,product_carry_q[1][4][13]$_DFF_P_/D
