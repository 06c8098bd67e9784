# CLOCKS
# In shift mode the tester's scan_clk drives every domain through the clock muxes. It is
# the only clock, so the functional clocks need no groups against it ("A DFT-based scan
# shift SDC template", section 3.2).
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# TEST CONTROL
# test_mode selects scan_clk at the three clock muxes and holds the reset synchronizers'
# outputs released ("A DFT-based scan shift SDC template", section 3.3). scan_en is not
# fixed: it is a timed input below.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set clock_ports [get_ports {clk_dsp clk_obs pclk scan_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] $clock_ports]
set_load 4.0 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so their own delays take twice the derate.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# PORTS
# Every port but the shift clock is timed against scan_clk with the tester's 5 ns on each
# side. That includes scan_en, whose buffer tree to every scan flop, clock gate and lane
# is a checked path, and the resets and unused functional clock pins.
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$tester -min 0 [all_inputs -no_clocks]
set_output_delay {*}$tester -max 5000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]
