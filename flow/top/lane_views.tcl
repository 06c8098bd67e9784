# LANE TIMING VIEW
# The lane's ports go straight to flops, so its view gives setup and clock-to-output arcs
# that the top's paths end and start on.
read_liberty $::env(LANE_LIB)
lappend slow_libs $::env(LANE_LIB)
