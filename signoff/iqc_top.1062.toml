# The constraints and the lane of the four releases at 1.0625 GHz (1.0 to 1.3); the
# 1.2 GHz grade names its own.

# MODES
[[mode]]
name = "func"
sdc = ["constraints/iqc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqc_top_shift.sdc"]

# HARDENED LANE
[[macro]]
name = "iqc_lane"
lef = "build/iqc_lane/iqc_lane.lef"
gds = "build/iqc_lane/final.gds"
lib = { slow = "build/iqc_lane/iqc_lane_ss.lib", fast = "build/iqc_lane/iqc_lane_ff.lib", typical = "build/iqc_lane/iqc_lane_tt.lib" }

