set input 7_route
source flow/lane/session.tcl
read_spef $::env(RESULTS)/7_route.spef
source flow/common/hold_cells.tcl

# CELLS BEFORE
source flow/common/eco_cells.tcl
set masters [eco_masters]

# REPAIR ON EXTRACTED WIRES
# Detailed routing can take a port path off the hold margin that the earlier stages left,
# so hold is repaired again to the same 8 ps at FF. Setup is repaired only where it
# misses, by sizes and thresholds, and never by a smaller cell, which would undo hold
# buffers. Hold buffers keep 8 ps of setup clear, since the sign-off's extraction reads
# port paths a few ps slower than ours.
remove_fillers
global_route -start_incremental
set before [instance_names]
repair_timing -hold -hold_margin 8 -setup_margin 8
puts "hold cells: [mark_hold_cells $before] added"
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 3 -sequence size,vt_swap -skip_size_down -skip_last_gasp
}

# LEGALIZE
# Unchanged cells are locked, so only new and resized cells move.
set changed [eco_legalize $masters]

# REROUTE
eco_unroute $changed
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $::env(RESULTS)/7_2_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(RESULTS)/7_2_eco_antennas.rpt

# Written ahead of extraction, which drops the router's patches.
write_db $::env(RESULTS)/7_2_eco.odb

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS)/7_2_eco.spef
read_spef $::env(RESULTS)/7_2_eco.spef
set stage 7_2_eco
source flow/common/stage_reports.tcl
