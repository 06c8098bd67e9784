set input 1_patch
source flow/top/session.tcl
set_wire_rc -clock -layers {M6 M7}
source flow/eco/common.tcl
set block [ord::get_db_block]

# NETS OF THE PATCH
proc eco_touched_nets {} {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbBoolProperty_find $inst eco_cell] eq "NULL"} {
      continue
    }
    eco_add_nets touched $inst
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[odb::dbBoolProperty_find $net eco_touched] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
  return $touched
}

# Each touched net is taken off and put back on its driver, so that the incremental
# global route counts it as changed.
global_route -start_incremental
set touched [eco_touched_nets]
eco_destroy_wires $touched
dict for {name net} $touched {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}
puts "eco: [dict size $touched] nets of the patch"
estimate_parasitics -placement

# REPAIR
# Setup and hold are repaired with the margins of the released top, on the patch's cells
# and nets alone. Every start cell and every spare gate is locked and held, and so is
# every net that the patch left alone. The patch's read mux comes from synthesis as a long
# chain, which this repair rebuilds.
set start_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || [odb::dbBoolProperty_find $inst eco_cell] eq "NULL"} {
    lappend start_cells [$inst getName]
  }
}
set hold [eco_hold $start_cells $touched]
set before [eco_repair {
  repair_design
  repair_timing -setup_margin 12 -hold_margin 8 -skip_cell_moves
}]
eco_free $hold
set known [dict create]
foreach name $before {
  dict set known $name 1
}
foreach inst [$block getInsts] {
  if {![dict exists $known [$inst getName]]} {
    odb::dbBoolProperty_create $inst eco_cell 1
  }
}

# LEGALIZE
# The start cells stay locked, so only the patch's cells move.
detailed_placement
eco_unlock $hold
check_placement

# ROUTE
set touched [eco_touched_nets]
eco_destroy_wires $touched
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $::env(RESULTS)/2_congestion.rpt
eco_detailed_route 2_route

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set stage 2_route
source flow/common/stage_reports.tcl
