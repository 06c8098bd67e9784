# lane at SS, constraints constraints/iqc_lane_1200.sdc, endpoints under 20 ps of setup slack
# group, worst slack ps, endpoints under the limit, worst path start, worst path end
win_q,-0.5,119,win_data[72],win_q[72]$_DFF_P_/D
scan_out,-0.3,2,product_sum_q[1][6][0]$_DFF_P_/QN,scan_out[0]
tap_data_q,8.2,36,tap_data[30],tap_data_q[30]$_DFF_P_/D
tap_swap_q$_SDFF_PP0_,10.4,1,tap_swap,tap_swap_q$_SDFF_PP0_/D
tap_we_q$_SDFF_PP0_,10.7,1,tap_we,tap_we_q$_SDFF_PP0_/D
tap_index_q,11.0,3,tap_index[1],tap_index_q[1]$_DFF_P_/D
tree_sum_q,11.2,2,product_sum_q[0][0][5]$_DFF_P_/QN,tree_sum_q[0][5]$_DFF_P_/D
rst_dsp_n_q,16.9,1,rst_dsp_n,rst_dsp_n_q$_DFF_P_/D
