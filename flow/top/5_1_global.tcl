source flow/common/liberty.tcl
source flow/top/lane_views.tcl
read_db $::env(RESULTS)/4_scan.odb
source flow/common/timing.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# SCAN PORTS
# The lanes' chains are wired to their ports in the RTL. The top's own chains take the
# scan port pairs whose input reaches no lane, found before placement buffers them.
set block [ord::get_db_block]
set scan_chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set lanes [lmap iterm [$net getITerms] {
    expr {[[[$iterm getInst] getMaster] getName] eq "iqc_lane" ? 1 : [continue]}
  }]
  if {![llength $lanes]} {
    lappend scan_chains [list "scan_in\[$index\]" "scan_out\[$index\]"]
  }
}

# TAPS
# A tap every 25 um keeps each cell well within the kit's 30 um of one. The tap cell also
# ends every row, so the short rows in the lane channels carry one at each end.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2
global_connect

# REGIONS
source flow/top/regions.tcl

# FIRST PLACEMENT
# The units are first placed in their blocks by wire length. The regions then go, so that
# the timing-driven pass can put its buffers where their nets need them, and it starts
# from the blocks. The core is far larger than the top's logic, so a target density well
# above the average keeps each unit together near the pins and macros that it serves.
global_placement -routability_driven -density 0.65
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SPARE CELLS
# TOP_SPARES may name a file that puts in spare cells by their units, ahead of the timing
# pass, which then spreads them, and of the chains, which take the spare flops.
if {[info exists ::env(TOP_SPARES)] && $::env(TOP_SPARES) ne ""} {
  source $::env(TOP_SPARES)
}
global_placement -timing_driven -routability_driven -incremental -density 0.65

# SCAN CHAINS
# The first stage of each synchronizer (sync_q[0] of an iqc_sync) is followed in its chain
# by its own second stage, so that no chain ends on it.
set scan_enable scan_en
set scan_band 10.8
set scan_sync_first {_sync\.sync_q\\\[0\\\]}
set scan_sync_next {{(_sync\.sync_q\\\[)0(\\\])} {\11\2}}
source flow/common/scan_stitch.tcl

# CHAIN CHECKS
# The constraints time scan_out 16 to 21 in clk_dsp, 22 in clk_obs and 23 in pclk, and no
# chain may hold more than 1,200 flops or end on a synchronizer's first stage.
set chain_units [concat [lrepeat 6 u_clock_mux_dsp] u_clock_mux_obs u_clock_mux_apb]
foreach ports $scan_chains members $chains unit $chain_units {
  set roots [lsort -unique [lmap flop $members { scan_clock_root [[$flop findITerm CLK] getNet] }]]
  if {[llength $members] > 1200 || [llength $roots] != 1 || ![string match $unit.* [lindex $roots 0]]} {
    error "scan: chain to [lindex $ports 1] has [llength $members] flops clocked from $roots"
  }
  if {[regexp $scan_sync_first [[lindex $members end] getName]]} {
    error "scan: chain to [lindex $ports 1] ends on [[lindex $members end] getName]"
  }
}

write_db $::env(RESULTS)/5_1_global.odb
