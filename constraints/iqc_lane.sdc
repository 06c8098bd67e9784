# CLOCKS
create_clock -name clk_dsp -period 941.176 [get_ports clk_dsp]
set_clock_uncertainty -setup 28 [get_clocks clk_dsp]
set_clock_uncertainty -hold 10 [get_clocks clk_dsp]

# TEST CONTROL
# Shift is off in functional mode: the scan inputs of the flops, the clock gates' test
# pins and the scan_out enable register's input are held by this constant.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_dsp]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4.0 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGET
# Every lane input goes straight to a flop and every output comes straight from one, so
# the lane keeps a fixed 200 ps of each boundary cycle, uncertainty included. That covers
# a clock-to-output of about 90 ps at SS with derate and some 80 ps of port buffer and wire
# at an output, or the same wire and the setup at an input. The top spends the other
# 741 ps on its launch or capture register, the repeaters across the lane rows and its
# share of skew. The earliest input change is the clock-to-output of a top register at
# FF (33 ps for DFFHQNx1), of which 30 ps is counted.
set lane_share 200.0
set top_share [expr {941.176 - $lane_share}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_dsp]

# WINDOW, TAP BUS AND RESET INPUTS
# The scan inputs reach only the flops' scan pins, unused in this mode, and take the same
# budget so that no input stands open.
set functional_inputs [get_ports {win_data* tap_data* tap_index* tap_we tap_swap rst_dsp_n scan_in*}]
set_input_delay {*}$outside -max $top_share $functional_inputs
set_input_delay {*}$outside -min 30 $functional_inputs

# SAMPLE AND SCAN OUTPUTS
# The timer does not carry the constant on scan_en through the enable register, so
# scan_out is timed from that register as an output of its own.
set_output_delay {*}$outside -max $top_share [get_ports {out_data* scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {out_data* scan_out*}]
