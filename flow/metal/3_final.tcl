read_db $::env(RESULTS)/2_route.odb

# FINAL DATABASE
# The final stage takes the released top's stage name, so that the measurements and the
# hand-off read it as they read the other levels. The fill of release 1.1 stays in place.
write_db $::env(RESULTS)/9_eco.odb
write_def $::env(RESULTS)/final.def
write_verilog $::env(RESULTS)/final.v
