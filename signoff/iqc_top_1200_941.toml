include = ["signoff/iqc_top.limits.toml", "signoff/iqc_top.common.toml"]
design = "designs/iqc_top_1200_941.json"
patience = 3

# The 1.2 GHz grade's RTL and netlists under the locked bench at release 1.2's periods
# (941 ps), where the bench's timing figures were taken. The grade's own configuration
# (iqc_top_1200) runs the same bench at 833 ps, where four of its runs miss (see the
# pending list), so its coverage, mutants and gate-level bench cannot pass there. This
# configuration runs only design, bench, coverage, mutants and gatesim (make
# grade-standin); it signs nothing off, and the grade stays open on those items.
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
[[macro]]
name = "iqc_lane"
lef = "build/iqc_lane_1200/iqc_lane.lef"
gds = "build/iqc_lane_1200/final.gds"
lib = { slow = "build/iqc_lane_1200/iqc_lane_ss.lib", fast = "build/iqc_lane_1200/iqc_lane_ff.lib", typical = "build/iqc_lane_1200/iqc_lane_tt.lib" }
report = "build/signoff/iqc_lane_1200/report.json"
