source flow/common/liberty.tcl
source flow/top/lane_views.tcl
read_db $::env(RESULTS)/3_fix.odb
set ::clock_tree_built 1
source flow/common/timing.tcl

set stage 4_final
source flow/common/fill.tcl

# FINAL DATABASE
# The ECO database takes the released top's stage name, so that the measurements and the
# hand-off read it as they read the released one. Fill changes no timing, so the reports
# of the repair round on routed wires stand for it.
write_db $::env(RESULTS)/9_eco.odb
write_def $::env(RESULTS)/final.def
write_verilog $::env(RESULTS)/final.v
