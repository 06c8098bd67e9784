set input 7_1_global_route
source flow/top/session.tcl

# DETAILED ROUTE
# M8 and M9 carry the supply alone, so signals stop at M7. The router may end its first
# call with violations left over the east tap banks, where the clock and test pins crowd
# the channel; a second call goes on from there and has cleared them.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(RESULTS)/7_route_drc.rpt -verbose 1
if {[detailed_route_num_drvs] > 0} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(RESULTS)/7_route_drc.rpt -verbose 1
}

# ANTENNAS
check_antennas -report_file $::env(RESULTS)/7_route_antennas.rpt

# The database is written ahead of extraction, which drops the router's patches.
write_db $::env(RESULTS)/7_route.odb

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set stage 7_route
source flow/common/stage_reports.tcl
source flow/top/clock_report.tcl
