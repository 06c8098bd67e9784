include = "signoff/iqc_top.limits.toml"
design = "designs/iqc_top.json"
patience = 3

[files]
synth = "build/iqc_top/1_synth.v"
def = "build/iqc_top/final.def"
gds = "build/iqc_top/final.gds"

# POWER
# Feed points from the top's power grid stage (its power_sources.toml): every M9 strap of a
# rail under each 16 um bump of that rail, on the 25 um by 50 um array centred on the die.
[power]
sources.VDD = [["M9", 18.680, 30.595], ["M9", 12.280, 30.595], ["M9", 69.880, 30.595], ["M9", 63.480, 30.595], ["M9", 57.080, 30.595], ["M9", 121.080, 30.595], ["M9", 114.680, 30.595], ["M9", 108.280, 30.595], ["M9", 165.880, 30.595], ["M9", 159.480, 30.595], ["M9", 217.080, 30.595], ["M9", 210.680, 30.595], ["M9", 268.280, 30.595], ["M9", 261.880, 30.595], ["M9", 319.480, 30.595], ["M9", 313.080, 30.595], ["M9", 306.680, 30.595], ["M9", 370.680, 30.595], ["M9", 364.280, 30.595], ["M9", 357.880, 30.595], ["M9", 44.280, 80.595], ["M9", 37.880, 80.595], ["M9", 31.480, 80.595], ["M9", 95.480, 80.595], ["M9", 89.080, 80.595], ["M9", 82.680, 80.595], ["M9", 146.680, 80.595], ["M9", 140.280, 80.595], ["M9", 133.880, 80.595], ["M9", 191.480, 80.595], ["M9", 185.080, 80.595], ["M9", 242.680, 80.595], ["M9", 236.280, 80.595], ["M9", 293.880, 80.595], ["M9", 287.480, 80.595], ["M9", 281.080, 80.595], ["M9", 345.080, 80.595], ["M9", 338.680, 80.595], ["M9", 332.280, 80.595], ["M9", 396.280, 80.595], ["M9", 389.880, 80.595], ["M9", 383.480, 80.595], ["M9", 18.680, 130.595], ["M9", 12.280, 130.595], ["M9", 69.880, 130.595], ["M9", 63.480, 130.595], ["M9", 57.080, 130.595], ["M9", 121.080, 130.595], ["M9", 114.680, 130.595], ["M9", 108.280, 130.595], ["M9", 165.880, 130.595], ["M9", 159.480, 130.595], ["M9", 217.080, 130.595], ["M9", 210.680, 130.595], ["M9", 268.280, 130.595], ["M9", 261.880, 130.595], ["M9", 319.480, 130.595], ["M9", 313.080, 130.595], ["M9", 306.680, 130.595], ["M9", 370.680, 130.595], ["M9", 364.280, 130.595], ["M9", 357.880, 130.595]]
sources.VSS = [["M9", 41.080, 30.595], ["M9", 34.680, 30.595], ["M9", 92.280, 30.595], ["M9", 85.880, 30.595], ["M9", 143.480, 30.595], ["M9", 137.080, 30.595], ["M9", 194.680, 30.595], ["M9", 188.280, 30.595], ["M9", 181.880, 30.595], ["M9", 245.880, 30.595], ["M9", 239.480, 30.595], ["M9", 233.080, 30.595], ["M9", 290.680, 30.595], ["M9", 284.280, 30.595], ["M9", 341.880, 30.595], ["M9", 335.480, 30.595], ["M9", 393.080, 30.595], ["M9", 386.680, 30.595], ["M9", 21.880, 80.595], ["M9", 15.480, 80.595], ["M9", 9.080, 80.595], ["M9", 66.680, 80.595], ["M9", 60.280, 80.595], ["M9", 117.880, 80.595], ["M9", 111.480, 80.595], ["M9", 169.080, 80.595], ["M9", 162.680, 80.595], ["M9", 156.280, 80.595], ["M9", 220.280, 80.595], ["M9", 213.880, 80.595], ["M9", 207.480, 80.595], ["M9", 271.480, 80.595], ["M9", 265.080, 80.595], ["M9", 258.680, 80.595], ["M9", 316.280, 80.595], ["M9", 309.880, 80.595], ["M9", 367.480, 80.595], ["M9", 361.080, 80.595], ["M9", 41.080, 130.595], ["M9", 34.680, 130.595], ["M9", 92.280, 130.595], ["M9", 85.880, 130.595], ["M9", 143.480, 130.595], ["M9", 137.080, 130.595], ["M9", 194.680, 130.595], ["M9", 188.280, 130.595], ["M9", 181.880, 130.595], ["M9", 245.880, 130.595], ["M9", 239.480, 130.595], ["M9", 233.080, 130.595], ["M9", 290.680, 130.595], ["M9", 284.280, 130.595], ["M9", 341.880, 130.595], ["M9", 335.480, 130.595], ["M9", 393.080, 130.595], ["M9", 386.680, 130.595]]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/iqc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqc_top_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "iqc_lane"
lef = "build/iqc_lane/iqc_lane.lef"
gds = "build/iqc_lane/final.gds"
lib = { slow = "build/iqc_lane/iqc_lane_ss.lib", fast = "build/iqc_lane/iqc_lane_ff.lib", typical = "build/iqc_lane/iqc_lane_tt.lib" }

# PORT BUDGETS
# In the functional mode the scan outputs are held low by their gates and nothing samples
# them; they take the budget of the DAC outputs, or of APB for the pclk chain.
[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.375]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and chains are added by the layout flow after the floorplan"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers and windows are word-aligned, so the APB address bits 1 and 0 are ignored as the interface states"

# CROSSINGS
# Every signal that changes domain enters a two- or three-flop synchronizer: the bridge's
# held values, request, flush and acknowledge lines, the loopback enable and held delay,
# the Gray row pointer and invalid mark, and the interrupt level.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.flush_req_q", "u_apb_slave.hold_addr_q", "u_apb_slave.hold_wdata_q", "u_apb_slave.hold_write_q", "u_apb_slave.req_q", "u_lb_capture.delay_q", "u_lb_capture.enable_q", "u_lb_capture.u_writer.mark_q", "u_lb_capture.u_writer.pointer_q", "u_regs.ack_err_q", "u_regs.ack_q", "u_regs.ack_rdata_q", "u_regs.flush_ack_q", "u_regs.irq_q"]
reason = "bridge qualifiers and held values, loopback enable and held delay, Gray row pointer, invalid mark and interrupt, each into its own synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_reset_sync_apb.sync_q"]
reason = "the APB reset is asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_obs_n"]
to = ["u_lb_capture.u_obs_flag.sync_q", "u_reset_sync_obs.sync_q"]
reason = "the clk_obs reset and its flag into clk_dsp, each asserted asynchronously and released through a synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_dsp_n"]
to = ["u_apb_slave.u_core_flag.sync_q", "u_reset_sync_dsp.sync_q"]
reason = "the clk_dsp reset and its flag into pclk, each asserted asynchronously and released through a synchronizer"
