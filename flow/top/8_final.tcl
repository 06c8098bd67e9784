source flow/common/liberty.tcl
source flow/top/lane_views.tcl
read_db $::env(RESULTS)/7_route.odb
set ::clock_tree_built 1
source flow/common/timing.tcl

set stage 8_final
source flow/common/fill.tcl

# FILLED DATABASE
# Written ahead of extraction, which would drop the router's patches.
write_db $::env(RESULTS)/8_final.odb

# PARASITICS
# The timing ECO reads these wires in place of estimates.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $::env(RESULTS)/8_final.spef
