source flow/common/liberty.tcl
read_db $::env(RESULTS)/3_pdn.odb
source flow/common/timing.tcl

# SCAN FLOPS
set scan_enable scan_en
source flow/common/scan_swap.tcl
write_db $::env(RESULTS)/4_scan.odb
