source flow/common/liberty.tcl
source tools/hooks.tcl
read_db $::env(RESULTS)/5_1_global.odb
source flow/common/timing.tcl
set_routing_layers -signal M2-M6

# PLACEMENT WITH THE CHAINS
global_placement -timing_driven -routability_driven -incremental -density 0.72

# DESIGN RULES
# The scan enable is held by case analysis in func, so its tree is built explicitly.
estimate_parasitics -placement
repair_design_with_case_nets

# LEGAL PLACEMENT
detailed_placement
improve_placement
check_placement
source flow/common/checks.tcl

# REPORTS
source flow/common/reports.tcl
write_db $::env(RESULTS)/5_place.odb
write_def $::env(RESULTS)/5_place.def
write_verilog $::env(RESULTS)/5_place.v
