source flow/common/liberty.tcl
read_db $::env(RESULTS)/$::env(ROUTED_STAGE).odb
set ::clock_tree_built 1
source flow/common/timing.tcl

set stage 8_final
source flow/common/fill.tcl

# FINAL DATABASE
# Written without extraction, which would drop the router's patches.
write_db $::env(RESULTS)/8_final.odb
write_def $::env(RESULTS)/final.def
write_verilog $::env(RESULTS)/final.v
