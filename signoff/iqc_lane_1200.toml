include = "signoff/iqc_lane_1200.limits.toml"
design = "designs/iqc_lane_1200.json"

# Release 2.0, the 1.2 GHz grade: the lane implemented anew at 833.33 ps from the grade's
# RTL, a copy under build/grade that make patches from the sources.
[files]
synth = "build/iqc_lane_1200/1_synth.v"
def = "build/iqc_lane_1200/final.def"
gds = "build/iqc_lane_1200/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/iqc_lane_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqc_lane_1200_shift.sdc"]

# PORT BUDGETS
# The lane keeps 200 ps of each boundary cycle, as at 1.0625 GHz, and the top the other
# 633 ps, as the grade's constraints derive; the earliest input change is a top register's
# clock-to-output at FF.
[[timing.port]]
name = ["win_data", "tap_data", "tap_index", "tap_we", "tap_swap", "rst_dsp_n", "scan_in", "scan_en"]
modes = ["func"]
input_ns = [0.03, 0.6333]

[[timing.port]]
name = ["out_data", "scan_out"]
modes = ["func"]
output_ns = [0.0, 0.6333]

# In shift mode the window and tap buses still come from top registers, so they keep the
# 30 ps of a clock-to-output at FF; the scan ports, the reset and the outputs take none.
[[timing.port]]
name = ["win_data", "tap_data", "tap_index", "tap_we", "tap_swap"]
modes = ["shift"]
input_ns = [0.03, 5.0]

[[timing.port]]
name = ["rst_dsp_n", "scan_in", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["out_data", "scan_out"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["clk_dsp"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after the floorplan"
