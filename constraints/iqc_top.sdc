# CLOCKS
# The three functional clocks are asynchronous to one another. They get no clock groups:
# every path between them stays timed, except where a synchronizer takes it below.
create_clock -name clk_dsp -period 941.176 [get_ports clk_dsp]
create_clock -name clk_obs -period 941.176 [get_ports clk_obs]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk_dsp clk_obs}]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks {clk_dsp clk_obs pclk}]

# TEST CONTROLS
# Functional mode: the clock muxes pass the functional clocks, the reset synchronizers
# are not forced, and the scan flops, clock gates' test pins and scan_out gates are off
# ("A DFT-based scan shift SDC template", section 3.3).
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The shift clock and the scan inputs are held low outside test, so no functional path
# starts there.
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports scan_in*]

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

# PORT DELAYS
# Each budget counts from the mean clock arrival at the port's registers.
source /opt/signoff/sdc.tcl

# SAMPLES AND DAC, CLK_DSP
set dsp [at_mean_arrival clk_dsp]
set_input_delay {*}$dsp -max 425 [get_ports {smp_data* smp_valid smp_frame}]
set_input_delay {*}$dsp -min 0 [get_ports {smp_data* smp_valid smp_frame}]
set_output_delay {*}$dsp -max 375 [get_ports dac_data*]
set_output_delay {*}$dsp -min 0 [get_ports dac_data*]

# LOOPBACK, CLK_OBS
set obs [at_mean_arrival clk_obs]
set_input_delay {*}$obs -max 470 [get_ports {lb_data* lb_valid}]
set_input_delay {*}$obs -min 0 [get_ports {lb_data* lb_valid}]

# APB, PCLK
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set byte_address [get_ports {paddr[0] paddr[1]}]
set_input_delay {*}$apb -max 5000 [delete_from_list $apb_inputs $byte_address]
set_input_delay {*}$apb -min 0 [delete_from_list $apb_inputs $byte_address]

# Address bits 1 and 0 drive nothing. Counted from a register's clock pin, a port without
# loads is taken as an endpoint of its own and left unconstrained, so these two count
# from the clock.
set_input_delay -clock pclk -max 5000 $byte_address
set_input_delay -clock pclk -min 0 $byte_address
set_output_delay {*}$apb -max 5000 [get_ports {prdata* pready pslverr irq}]
set_output_delay {*}$apb -min 0 [get_ports {prdata* pready pslverr irq}]

# SCAN OUTPUTS
# Each chain leaves through a gate that a register of scan_en holds low in func, and
# nothing outside samples scan_out then. The timer does not carry the constant through
# that register, so the gates' clock arcs make every scan_out an endpoint in the clock of
# its chain: the lanes' and the top's first six in clk_dsp, one in clk_obs and one in
# pclk. Each takes the output budget of its clock's data outputs (the DAC's 375 ps, or
# APB's 5 ns).
set scan_dsp {}
for {set index 0} {$index < 22} {incr index} {
  lappend scan_dsp "scan_out\[$index\]"
}
set_output_delay {*}$dsp -max 375 [get_ports $scan_dsp]
set_output_delay {*}$dsp -min 0 [get_ports $scan_dsp]
set_output_delay {*}$obs -max 375 [get_ports {scan_out[22]}]
set_output_delay {*}$obs -min 0 [get_ports {scan_out[22]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[23]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[23]}]

# The scan_en registers sample the constant scan_en, so their QN is 1 in func and every
# gate holds its scan_out low, at the top and inside each lane; the lanes' timing views
# carry no such constant, so it is set on their scan_out pins too. The scan flow adds
# the registers, so in a netlist before scan these match nothing and are skipped.
set enable_held [get_pins -quiet scan_enable_register_*/QN]
if {[llength $enable_held]} {
  # scan_en registers hold QN at 1 in func, since scan_en is held at 0
  set_case_analysis 1 $enable_held
  # lane scan outputs are gated low in func by the lane's own scan_en register
  set_case_analysis 0 [get_pins u_lane_*/scan_out*]
}

# RESETS
# The reset ports are asserted at any time. They reach only the asynchronous clears of
# the reset synchronizers and of the two reset flags (the pclk flag of rst_dsp_n, the
# clk_dsp flag of rst_obs_n), whose release the following stages retime. Each path is
# bounded to 0.9 ns for the recovery check and has no hold check ("set_false_path in
# practice", section 2.2).
set resets [get_ports {rst_dsp_n rst_obs_n presetn}]
set_max_delay 900 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The zero delays only anchor each reset port in its own domain, so that no input stands
# without one; the bound above is what its paths are held to.
set_input_delay 0 -clock clk_dsp [get_ports rst_dsp_n]
set_input_delay 0 -clock clk_obs [get_ports rst_obs_n]
set_input_delay 0 -clock pclk [get_ports presetn]

# SYNCHRONIZERS
# Every signal that changes domain, the Gray row pointer included, enters the first stage
# of a synchronizer wrapper (sync_q[0] of each iqc_sync instance). Only the paths from the
# other clocks into that stage are bounded to 0.9 ns and spared the hold check. A reset of
# the stage's own domain still reaches it on a timed path, and the stages behind it stay
# timed in their own clock ("set_false_path in practice", sections 5.2 and 5.4).
set first_stages [lmap pin [get_pins -hierarchical {*_sync.sync_q[0]*/D}] { get_full_name $pin }]
foreach clock {clk_dsp clk_obs pclk} {
  set captured {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[get_full_name $pin] in $first_stages} {
      lappend captured $pin
    }
  }
  set others [get_clocks [lsearch -all -inline -not {clk_dsp clk_obs pclk} $clock]]
  set_max_delay 900 -ignore_clock_latency -from $others -to $captured
  set_false_path -hold -from $others -to $captured
}
