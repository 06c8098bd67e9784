# LEGALIZE AND UPDATE ROUTES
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
