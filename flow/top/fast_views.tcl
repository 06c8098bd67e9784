# FAST CORNER
# The kit's FF cells, the memories' one view and the lane's FF views, for hold. Callers
# add the FF scenes once timing.tcl has read the modes.
source flow/common/fast.tcl
foreach macro $::env(MACROS) {
  lappend fast_libs $platform/lib/NLDM/$macro.lib
}
read_liberty $::env(LANE_SHIFT_FAST_LIB)
read_liberty $::env(LANE_FAST_LIB)
set shift_fast_libs [concat $fast_libs [list $::env(LANE_SHIFT_FAST_LIB)]]
lappend fast_libs $::env(LANE_FAST_LIB)
