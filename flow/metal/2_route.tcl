set input 1_rewire
source flow/top/session.tcl
set_wire_rc -clock -layers {M6 M7}
source flow/eco/common.tcl

# TOUCHED NETS
# Each net whose pins changed loses its wires and is put back on its driver, so that the
# incremental global route counts it as changed. No cell moves, and the fill stays.
proc metal_touched {} {
  set touched [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[odb::dbBoolProperty_find $net metal_touched] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
  return $touched
}

global_route -start_incremental
set touched [metal_touched]
eco_destroy_wires $touched
dict for {name net} $touched {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}
puts "metal: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $::env(RESULTS)/2_congestion.rpt
eco_detailed_route 2_route

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set stage 2_route
source flow/common/stage_reports.tcl
