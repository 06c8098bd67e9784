set input 6_cts
source flow/top/session.tcl
set_wire_rc -clock -layers {M6 M7}
source flow/common/hold_cells.tcl

# GLOBAL ROUTE
global_route -congestion_report_file $::env(RESULTS)/7_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR ON ROUTES
# The engine's multiplier paths, 900 ps of adders, lose up to 75 ps to the routes' wires
# and need the full repair here. Setup and hold are repaired in one call: a setup repair
# alone was taken back whole because it cost hold at the DAC registers. The routes of
# the cells that repair moves or adds are updated at the end.
source flow/top/hold_margins.tcl
global_route -start_incremental
set before [instance_names]
repair_design
repair_timing -setup_margin 5 -hold_margin 8
foreach {mode value pins} $hold_margins {
  set_mode $mode
  unset_clock_uncertainty -hold $pins
}
set_mode func

# Only the cells that repair names holdN count as hold cells, those of design repair
# included.
puts "hold cells: [mark_hold_cells [concat $before [lsearch -all -inline -regexp -not [instance_names] {^hold[0-9]+$}]]] added"
source flow/common/global_route_end.tcl
source flow/top/clock_report.tcl
write_db $::env(RESULTS)/7_1_global_route.odb
write_guides $::env(RESULTS)/7_1_global_route.guide
