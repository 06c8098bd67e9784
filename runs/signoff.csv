name,figure,value
iqc_lane,bench_cycles,110435
iqc_lane,bench_latency_cycles,9
iqc_lane,bench_samples_per_cycle,8
iqc_lane,cell_area_um2,1774.39
iqc_lane,core_area_um2,2620.33
iqc_lane,die_area_um2,2860.97
iqc_lane,excepted_endpoints,0
iqc_lane,exceptions,1
iqc_lane,hold_slack_ns,0.007541
iqc_lane,period_ns,0.941176
iqc_lane,power_mw,5.97237
iqc_lane,setup_slack_ns,0.010165
iqc_lane,synth_cells,9769
iqc_lane,timed_endpoints,9203
iqc_lane,wire_length_um,47141.1
iqc_lane_1200,bench_cycles,124265
iqc_lane_1200,bench_latency_cycles,9
iqc_lane_1200,bench_samples_per_cycle,8
iqc_lane_1200,cell_area_um2,1756.12
iqc_lane_1200,core_area_um2,2620.33
iqc_lane_1200,die_area_um2,2860.97
iqc_lane_1200,excepted_endpoints,0
iqc_lane_1200,exceptions,1
iqc_lane_1200,hold_slack_ns,0.010584
iqc_lane_1200,period_ns,0.83333
iqc_lane_1200,power_mw,6.73416
iqc_lane_1200,setup_slack_ns,0.013528
iqc_lane_1200,synth_cells,9848
iqc_lane_1200,timed_endpoints,9203
iqc_lane_1200,wire_length_um,46166.8
iqc_top,bench_cycles,110435
iqc_top,bench_latency_cycles,9
iqc_top,bench_samples_per_cycle,8
iqc_top,cell_area_um2,6800.58
iqc_top,core_area_um2,63745.9
iqc_top,die_area_um2,64959.9
iqc_top,excepted_endpoints,226
iqc_top,exceptions,11
iqc_top,hold_slack_ns,0.008035
iqc_top,max_delays_ns,0.9
iqc_top,period_ns,0.941176
iqc_top,power_mw,137.782
iqc_top,setup_slack_ns,0.04318
iqc_top,synth_cells,26475
iqc_top,timed_endpoints,38769
iqc_top,wire_length_um,570283
iqc_top_1200,bench_cycles,124265
iqc_top_1200,bench_latency_cycles,9
iqc_top_1200,bench_samples_per_cycle,8
iqc_top_1200,cell_area_um2,7069.26
iqc_top_1200,core_area_um2,63745.9
iqc_top_1200,die_area_um2,64959.9
iqc_top_1200,excepted_endpoints,226
iqc_top_1200,exceptions,11
iqc_top_1200,hold_slack_ns,0.008939
iqc_top_1200,max_delays_ns,0.8
iqc_top_1200,period_ns,0.83333
iqc_top_1200,power_mw,156.228
iqc_top_1200,setup_slack_ns,0.014966
iqc_top_1200,synth_cells,26878
iqc_top_1200,timed_endpoints,39142
iqc_top_1200,wire_length_um,587721
iqc_top_eco,bench_cycles,110435
iqc_top_eco,bench_latency_cycles,9
iqc_top_eco,bench_samples_per_cycle,8
iqc_top_eco,cell_area_um2,6995.7
iqc_top_eco,core_area_um2,63745.9
iqc_top_eco,die_area_um2,64959.9
iqc_top_eco,excepted_endpoints,226
iqc_top_eco,exceptions,11
iqc_top_eco,hold_slack_ns,0.008035
iqc_top_eco,max_delays_ns,0.9
iqc_top_eco,period_ns,0.941176
iqc_top_eco,power_mw,138.145
iqc_top_eco,setup_slack_ns,0.010462
iqc_top_eco,synth_cells,26787
iqc_top_eco,timed_endpoints,39046
iqc_top_eco,wire_length_um,594000
iqc_top_fix,bench_cycles,110435
iqc_top_fix,bench_latency_cycles,9
iqc_top_fix,bench_samples_per_cycle,8
iqc_top_fix,cell_area_um2,6839.06
iqc_top_fix,core_area_um2,63745.9
iqc_top_fix,die_area_um2,64959.9
iqc_top_fix,excepted_endpoints,226
iqc_top_fix,exceptions,11
iqc_top_fix,hold_slack_ns,0.007798
iqc_top_fix,max_delays_ns,0.9
iqc_top_fix,period_ns,0.941176
iqc_top_fix,power_mw,138.183
iqc_top_fix,setup_slack_ns,0.019567
iqc_top_fix,synth_cells,26722
iqc_top_fix,timed_endpoints,39137
iqc_top_fix,wire_length_um,584344
iqc_top_metal,bench_cycles,110435
iqc_top_metal,bench_latency_cycles,9
iqc_top_metal,bench_samples_per_cycle,8
iqc_top_metal,cell_area_um2,6995.7
iqc_top_metal,core_area_um2,63745.9
iqc_top_metal,die_area_um2,64959.9
iqc_top_metal,excepted_endpoints,226
iqc_top_metal,exceptions,11
iqc_top_metal,hold_slack_ns,0.008035
iqc_top_metal,max_delays_ns,0.9
iqc_top_metal,period_ns,0.941176
iqc_top_metal,power_mw,138.148
iqc_top_metal,setup_slack_ns,0.018679
iqc_top_metal,synth_cells,26691
iqc_top_metal,timed_endpoints,39048
iqc_top_metal,wire_length_um,596156
