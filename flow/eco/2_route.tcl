set input 1_patch
source flow/top/session.tcl
set_wire_rc -clock -layers {M6 M7}
source flow/common/hold_cells.tcl
set block [ord::get_db_block]

# NETS OF THE PATCH
proc eco_touched_nets {} {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbBoolProperty_find $inst eco_cell] eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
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
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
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
# and nets alone. Every start cell is locked and held, and so is every net that the patch
# left alone. The spare gates are held too. The patch's read mux comes from synthesis as a long chain, which this
# repair rebuilds.
set start_cells {}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend start_cells [$inst getName]
  } elseif {[odb::dbBoolProperty_find $inst eco_cell] eq "NULL"} {
    lappend start_cells [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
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
source flow/top/hold_margins.tcl
set before [instance_names]
repair_design
repair_timing -setup_margin 12 -hold_margin 8 -skip_cell_moves
foreach {mode value pins} $hold_margins {
  set_mode $mode
  unset_clock_uncertainty -hold $pins
}
set_mode func
puts "hold cells: [mark_hold_cells [concat $before [lsearch -all -inline -regexp -not [instance_names] {^hold[0-9]+$}]]] added"
unset_dont_touch [get_cells $start_cells]
unset_dont_touch [get_nets $held_nets]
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
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ROUTE
set touched [eco_touched_nets]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $::env(RESULTS)/2_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(RESULTS)/2_route_drc.rpt -verbose 1
if {[detailed_route_num_drvs] > 0} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(RESULTS)/2_route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(RESULTS)/2_route_antennas.rpt
write_db $::env(RESULTS)/2_route.odb

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set stage 2_route
source flow/common/stage_reports.tcl
