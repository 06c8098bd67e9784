set input 2_route
source flow/top/session.tcl
source flow/common/hold_cells.tcl
set block [ord::get_db_block]

# PARASITICS
# The patch was repaired on estimated wires. This round times the routed wires and mends
# what they left, on the patch's cells alone, with the same margins.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
global_route -start_incremental

# HELD CELLS AND NETS
set start_cells {}
set locked {}
set touched [dict create]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || [odb::dbBoolProperty_find $inst eco_cell] eq "NULL"} {
    lappend start_cells [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    lappend held_nets [$net getName]
  }
}
set_dont_touch [get_cells $start_cells]
set_dont_touch [get_nets $held_nets]

# REPAIR
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
source flow/top/hold_margins.tcl
set before [instance_names]
repair_timing -setup_margin 12 -hold_margin 8 -skip_cell_moves -skip_pin_swap -skip_gate_cloning
foreach {mode value pins} $hold_margins {
  set_mode $mode
  unset_clock_uncertainty -hold $pins
}
set_mode func
puts "hold cells: [mark_hold_cells [concat $before [lsearch -all -inline -regexp -not [instance_names] {^hold[0-9]+$}]]] added"
unset_dont_touch [get_cells $start_cells]
unset_dont_touch [get_nets $held_nets]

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
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# REROUTE
set rerouted [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco fix: [dict size $rerouted] nets rerouted"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(RESULTS)/3_fix_drc.rpt -verbose 1
if {[detailed_route_num_drvs] > 0} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(RESULTS)/3_fix_drc.rpt -verbose 1
}
check_antennas -report_file $::env(RESULTS)/3_fix_antennas.rpt
write_db $::env(RESULTS)/3_fix.odb

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set stage 3_fix
source flow/common/stage_reports.tcl
