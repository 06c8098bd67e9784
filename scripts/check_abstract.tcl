set results $::env(RESULTS)
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results/8_final.odb"}]
set abstract [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$results/iqc_lane.lef"}]
read_lef $abstract

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set m6 [$tech findLayer M6]
source scripts/verdict.tcl

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# TOP TRACKS
# Every third M6 track, from the die's lower edge, belongs to the top. A wire of the top
# on it needs the track's width and one spacing on each side free of the lane's metal.
set clear [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
set reserved {}
set index 0
foreach y [[$block findTrackGrid $m6] getGridY] {
  if {$index % 3 == 0} {
    lappend reserved [list [expr {$y - $clear}] [expr {$y + $clear}]]
  }
  incr index
}

proc on_reserved {low high} {
  foreach zone $::reserved {
    if {$high > [lindex $zone 0] && $low < [lindex $zone 1]} {
      return 1
    }
  }
  return 0
}

# LANE WIRES ON M6
set shapes {}
set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set walker [odb::dbWireShapeItr]
  $walker begin [$net getWire]
  set shape [odb::dbShape]
  while {[$walker next $shape]} {
    set pieces {}
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        continue
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $m6} {
          lappend pieces [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    } elseif {[$shape getTechLayer] eq $m6} {
      lappend pieces [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    foreach piece $pieces {
      lappend shapes $piece
      if {[on_reserved [lindex $piece 1] [lindex $piece 3]]} {
        lappend crossing "[$net getName] at y [um [lindex $piece 1]]"
      }
    }
  }
}
verdict m6_routes [expr {![llength $crossing]}] [expr {[llength $crossing] ? "[llength $crossing] wires on the top's tracks, such as [lindex $crossing 0]" : "[llength $shapes] signal shapes on M6, none on the [llength $reserved] tracks of the top"}]

# ABSTRACT
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  verdict abstract 0 "$abstract has no macro [$block getName]"
} else {
  verdict abstract_size [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
    "[um [$master getWidth]] x [um [$master getHeight]] um against a die of [um [$die dx]] x [um [$die dy]] um"

  set missing {}
  foreach bterm [$block getBTerms] {
    set mterm [$master findMTerm [$bterm getName]]
    if {$mterm eq "NULL" || [$mterm getIoType] ne [$bterm getIoType]} {
      lappend missing [$bterm getName]
    }
  }
  verdict abstract_pins [expr {![llength $missing]}] \
    [expr {[llength $missing] ? "[llength $missing] ports missing or turned, such as [lindex $missing 0]" : "[llength [$block getBTerms]] ports with their directions"}]

  # The obstruction must leave the top's tracks open and cover every M6 wire of the lane.
  set blocked {}
  set boxes {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne $m6} {
      continue
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[on_reserved [$box yMin] [$box yMax]]} {
      lappend blocked "[um [$box yMin]] to [um [$box yMax]]"
    }
  }
  set bare 0
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    set covered 0
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $x0 && $by0 <= $y0 && $bx1 >= $x1 && $by1 >= $y1} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      incr bare
    }
  }
  verdict abstract_m6 [expr {[llength $boxes] && ![llength $blocked] && !$bare}] \
    [expr {[llength $blocked] ? "the obstruction covers the top's tracks, such as [lindex $blocked 0]" : \
      ($bare ? "$bare lane shapes on M6 lie outside the obstruction" : "[llength $reserved] tracks open, [llength $shapes] lane shapes covered by [llength $boxes] obstructions")}]

  # Below M6 the lane owns the whole area.
  set open {}
  foreach level {1 2 3 4 5} {
    set layer [$tech findRoutingLayer $level]
    set whole 0
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $layer && [$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$die dx] && [$box yMax] >= [$die dy]} {
        set whole 1
      }
    }
    if {!$whole} {
      lappend open [$layer getName]
    }
  }
  verdict abstract_lower [expr {![llength $open]}] [expr {[llength $open] ? "not blocked over the die: $open" : "M1 to M5 blocked over the die"}]
}

# VERDICT
puts "abstract: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
