# LANE TIMING VIEWS
# The lane's ports go straight to flops, so its views give setup and clock-to-output arcs
# that the top's paths end and start on. Shift mode reads the lane's shift view. The
# first view read gives the cell its arcs, so the shift view comes first: the func view
# has no scan_en check, which shift would then lose, while func holds scan_en constant.
read_liberty $::env(LANE_SHIFT_LIB)
read_liberty $::env(LANE_LIB)
set shift_libs [concat $slow_libs [list $::env(LANE_SHIFT_LIB)]]
lappend slow_libs $::env(LANE_LIB)
