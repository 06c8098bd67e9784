# FILL
# The caller names the stage, for the reports.
# Filler cells alone: decaps placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# CHECKS
# Every supply pin, fill included, must sit on its net, and the route must stay clean.
source flow/common/checks.tcl
detailed_route -check_only -output_drc $::env(RESULTS)/${stage}_drc.rpt
check_antennas -report_file $::env(RESULTS)/${stage}_antennas.rpt
