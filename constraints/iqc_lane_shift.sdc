# CLOCKS
# In shift mode the top's clock mux puts the tester's scan_clk on the lane's clock port.
# Following "A DFT-based scan shift SDC template" (section 3.2), it is a clock of its own
# with its own uncertainty, and no functional clock exists in this mode.
create_clock -name scan_clk -period 10000 [get_ports clk_dsp]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_dsp]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4.0 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORTS
# Every port is timed against scan_clk with 5 ns on each side, as the top does at its own
# ports. scan_en is one of them and stays a timed input, so both of its edges reach the
# scan flops and clock gates through its buffer tree on a checked path ("A DFT-based scan
# shift SDC template", section 6.2).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
