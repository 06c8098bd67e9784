set input 2_route
source flow/top/session.tcl
source flow/eco/common.tcl
set block [ord::get_db_block]

# PARASITICS
# The patch was repaired on estimated wires. This round times the routed wires and mends
# what they left, on the patch's cells alone, with the same margins.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
global_route -start_incremental

# HELD CELLS AND NETS
set start_cells {}
set touched [dict create]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || [odb::dbBoolProperty_find $inst eco_cell] eq "NULL"} {
    lappend start_cells [$inst getName]
  } else {
    eco_add_nets touched $inst
  }
}
set hold [eco_hold $start_cells $touched]

# REPAIR
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
eco_repair {
  repair_timing -setup_margin 12 -hold_margin 8 -skip_cell_moves -skip_pin_swap -skip_gate_cloning
}
eco_free $hold

# CHANGED CELLS
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    odb::dbBoolProperty_create $inst eco_cell 1
    lappend changed $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco fix: [llength $changed] cells new or resized"

# LEGALIZE
detailed_placement
eco_unlock $hold
check_placement

# REROUTE
set rerouted [dict create]
foreach inst $changed {
  eco_add_nets rerouted $inst
}
eco_destroy_wires $rerouted
puts "eco fix: [dict size $rerouted] nets rerouted"
global_route -end_incremental
eco_detailed_route 3_fix

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set stage 3_fix
source flow/common/stage_reports.tcl
