set input 3_fix
source flow/top/session.tcl

set stage 4_final
source flow/common/fill.tcl

# FINAL DATABASE
# Written ahead of extraction, which would drop the router's patches. The ECO database
# takes the released top's stage name, so that the measurements and the hand-off read it
# as they read the released one.
write_db $::env(RESULTS)/9_eco.odb
write_def $::env(RESULTS)/final.def
write_verilog $::env(RESULTS)/final.v

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
source flow/common/stage_reports.tcl
