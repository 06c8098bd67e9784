include = ["signoff/iqc_top_1200.limits.toml", "signoff/iqc_top.common.toml"]
design = "designs/iqc_top_1200.json"
patience = 3

# Release 2.0, the 1.2 GHz grade: release 1.2's function implemented anew at 833.33 ps,
# in the 1.0 outline with the 1.0 pins, on the grade's lane. The RTL and bench are copies
# under build/grade, made by make from the sources and the patches in eco/.
[files]
synth = "build/iqc_top_1200/1_synth.v"
def = "build/iqc_top_1200/final.def"
gds = "build/iqc_top_1200/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/iqc_top_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqc_top_shift.sdc"]

# HARDENED LANE
# The grade's lane, judged by its own configuration (iqc_lane_1200).
[[macro]]
name = "iqc_lane"
lef = "build/iqc_lane_1200/iqc_lane.lef"
gds = "build/iqc_lane_1200/final.gds"
lib = { slow = "build/iqc_lane_1200/iqc_lane_ss.lib", fast = "build/iqc_lane_1200/iqc_lane_ff.lib", typical = "build/iqc_lane_1200/iqc_lane_tt.lib" }
report = "build/signoff/iqc_lane_1200/report.json"
