set input 7_1_global_route
source flow/lane/session.tcl

# DETAILED ROUTE
# The M6 blockages over the top's tracks stand in the database, so the lane's wires keep
# off them.
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $::env(RESULTS)/7_route_drc.rpt -verbose 1

# ANTENNAS
check_antennas -report_file $::env(RESULTS)/7_route_antennas.rpt

# The database is written ahead of extraction, which drops the router's patches.
write_db $::env(RESULTS)/7_route.odb

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS)/7_route.spef
read_spef $::env(RESULTS)/7_route.spef
set stage 7_route
source flow/common/stage_reports.tcl
