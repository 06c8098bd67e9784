# PROCEDURES OF THE ECO STAGES
# Shared by the patch, repair and route stages, in the router's session.
source flow/common/hold_cells.tcl

# The output pin on a net, or "" where only a port drives it.
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Adds the signal nets on the pins of a cell to the dict in the caller's variable, keyed
# by net name.
proc eco_add_nets {var inst} {
  upvar 1 $var nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}

# Holds the named cells and every signal net that is not a key of the dict touched: the
# placed ones among those cells are locked, so that the legalizer leaves them, and the
# timer sets dont_touch on the cells and the nets, so that no repair changes them. Returns
# the hold for eco_free and eco_unlock.
proc eco_hold {cells touched} {
  set block [ord::get_db_block]
  set locked {}
  foreach name $cells {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
  set_dont_touch [get_cells $cells]
  set_dont_touch [get_nets $nets]
  dict create locked $locked cells $cells nets $nets
}

# Takes the timer's dont_touch off again.
proc eco_free {hold} {
  unset_dont_touch [get_cells [dict get $hold cells]]
  unset_dont_touch [get_nets [dict get $hold nets]]
}

# Gives the locked cells back their placed status.
proc eco_unlock {hold} {
  foreach inst [dict get $hold locked] {
    $inst setPlacementStatus PLACED
  }
}

# Runs a repair script with the released top's hold margins, takes the margins off again,
# so that the reports hold the constraints alone, and marks the hold buffers that it added.
# Returns the cell names from before the repair.
proc eco_repair {script} {
  uplevel #0 {source flow/top/hold_margins.tcl}
  set before [instance_names]
  uplevel #0 $script
  foreach {mode value pins} $::hold_margins {
    set_mode $mode
    unset_clock_uncertainty -hold $pins
  }
  set_mode func
  set added [lsearch -all -inline -regexp -not [instance_names] {^hold[0-9]+$}]
  puts "hold cells: [mark_hold_cells [concat $before $added]] added"
  return $before
}

# Takes the wires off the nets in a dict of nets, so that the router lays them again.
proc eco_destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Detailed routing, a second pass where violations are left, the antenna check and the
# stage's database.
proc eco_detailed_route {stage} {
  set drc $::env(RESULTS)/${stage}_drc.rpt
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc -verbose 1
  if {[detailed_route_num_drvs] > 0} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc -verbose 1
  }
  check_antennas -report_file $::env(RESULTS)/${stage}_antennas.rpt
  write_db $::env(RESULTS)/$stage.odb
}
