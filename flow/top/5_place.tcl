source flow/common/liberty.tcl
source tools/hooks.tcl
source flow/top/lane_views.tcl
read_db $::env(RESULTS)/5_1_global.odb
source flow/common/timing.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# PLACEMENT WITH THE CHAINS
global_placement -timing_driven -routability_driven -incremental -density 0.65

# DESIGN RULES AND TIMING
# The scan enable is held by case analysis in func, so its tree is built explicitly. The
# buses between the side blocks cross the whole array, and the slew repair alone strings
# small buffers along them, so setup is repaired here, on ideal clocks, ahead of the tree.
estimate_parasitics -placement
repair_design_with_case_nets
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# LEGAL PLACEMENT
detailed_placement
improve_placement
check_placement
source flow/common/checks.tcl

# REPORTS
source flow/common/reports.tcl
report_worst_slack -max
report_tns -max
write_db $::env(RESULTS)/5_place.odb
write_def $::env(RESULTS)/5_place.def
write_verilog $::env(RESULTS)/5_place.v

# ROUTING ESTIMATE
# A global route of the placed design gives the overflow to expect; it is not kept.
global_route -allow_congestion -verbose
