source flow/common/liberty.tcl
source flow/top/lane_views.tcl
read_db $::env(RESULTS)/7_route.odb
set ::clock_tree_built 1
source flow/common/timing.tcl

# FILL
# Filler cells alone: decaps placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# CHECKS
# Every supply pin, fill included, must sit on its net, and the route must stay clean.
source flow/common/checks.tcl
detailed_route -check_only -output_drc $::env(RESULTS)/8_final_drc.rpt
check_antennas -report_file $::env(RESULTS)/8_final_antennas.rpt

# FILLED DATABASE
# Written ahead of extraction, which would drop the router's patches.
write_db $::env(RESULTS)/8_final.odb

# PARASITICS
# The timing ECO reads these wires in place of estimates.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $::env(RESULTS)/8_final.spef
