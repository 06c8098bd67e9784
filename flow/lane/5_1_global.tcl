source flow/common/liberty.tcl
read_db $::env(RESULTS)/4_scan.odb
source flow/common/timing.tcl
set_routing_layers -signal M2-M6

# TAPS
# A tap every 25 um keeps each cell well within the kit's 30 um of one.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
global_connect

# FIRST PLACEMENT
global_placement -timing_driven -routability_driven -density 0.72

# SCAN CHAINS
# Two chains, each over one half of the lane, on the lane's own scan ports.
set scan_enable scan_en
set scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
set scan_band 4.32
source flow/common/scan_stitch.tcl
write_db $::env(RESULTS)/5_1_global.odb
