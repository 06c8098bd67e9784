set input 6_cts
source flow/lane/session.tcl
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
source flow/common/global_route_end.tcl
write_db $::env(RESULTS)/7_1_global_route.odb
write_guides $::env(RESULTS)/7_1_global_route.guide
