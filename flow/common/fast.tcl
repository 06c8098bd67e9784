source flow/common/corners.tcl

# FAST CORNER LIBRARIES
# Read ahead of the database, so that timing.tcl adds the FF scenes of both modes, where
# hold is repaired and judged.
set fast_libs [corner_libs FF]
foreach lib $fast_libs {
  read_liberty $lib
}
