source flow/common/liberty.tcl
source flow/common/fast.tcl
read_db $::env(RESULTS)/6_cts.odb
set ::clock_tree_built 1
source flow/common/timing.tcl
define_scene func_ff -mode func -liberty $fast_libs
define_scene shift_ff -mode shift -liberty $fast_libs
set_mode func
set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5
source flow/common/hold_cells.tcl

# GLOBAL ROUTE
global_route -congestion_report_file $::env(RESULTS)/7_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR ON ROUTES
# Setup is repaired only where it misses the margin. A repair that finds no miss still
# resizes cells for area, and the thresholds that it swaps on paths that met then cost
# new hold buffers. The routes of the cells that repair moves or adds are updated at
# the end.
global_route -start_incremental
repair_design
if {[worst_slack -max] < 5} {
  repair_timing -setup -setup_margin 5
}
set before [instance_names]
repair_timing -hold -hold_margin 8
puts "hold cells: [mark_hold_cells $before] added"
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS)/7_1_congestion.rpt

# ANTENNAS
repair_antennas -jumper_only
check_antennas -report_file $::env(RESULTS)/7_1_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
set stage 7_1_global_route
source flow/common/stage_reports.tcl
write_db $::env(RESULTS)/7_1_global_route.odb
write_guides $::env(RESULTS)/7_1_global_route.guide
