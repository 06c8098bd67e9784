set input 7_route
source flow/lane/session.tcl
read_spef $::env(RESULTS)/7_route.spef
source flow/common/hold_cells.tcl

# CELLS BEFORE
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR ON EXTRACTED WIRES
# Detailed routing can take a port path off the hold margin that the earlier stages left,
# so hold is repaired again to the same 8 ps at FF. Setup is repaired only where it
# misses, by sizes and thresholds, and never by a smaller cell, which would undo hold
# buffers. Hold buffers keep 8 ps of setup clear, since the sign-off's extraction reads
# port paths a few ps slower than ours.
remove_fillers
global_route -start_incremental
set before [instance_names]
repair_timing -hold -hold_margin 8 -setup_margin 8
puts "hold cells: [mark_hold_cells $before] added"
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 3 -sequence size,vt_swap -skip_size_down -skip_last_gasp
}

# LEGALIZE
# Unchanged cells are locked, so only new and resized cells move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $changed] cells new or resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# REROUTE
# Each net on a changed cell loses its wires, and the router lays them again.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $::env(RESULTS)/7_2_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(RESULTS)/7_2_eco_antennas.rpt

# Written ahead of extraction, which drops the router's patches.
write_db $::env(RESULTS)/7_2_eco.odb

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS)/7_2_eco.spef
read_spef $::env(RESULTS)/7_2_eco.spef
set stage 7_2_eco
source flow/common/stage_reports.tcl
