source flow/common/liberty.tcl
source flow/top/lane_views.tcl
read_db $::env(RESULTS)/3_pdn.odb
source flow/common/timing.tcl

# SCAN FLOPS
# The lanes bring their own chains, so only the top's flops are swapped here.
set scan_enable scan_en
source flow/common/scan_swap.tcl

write_db $::env(RESULTS)/4_scan.odb
