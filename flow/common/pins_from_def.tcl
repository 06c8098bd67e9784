# PINS FROM A RELEASED LAYOUT
# Each signal pin of the DEF that pins_def names gets the same layer and shape.
# Supply pins are the power grid's and are left out.
proc place_pins_from_def {pins_def} {
  set file [open $pins_def]
  set lines [split [read $file] \n]
  close $file
  set inside 0
  set placed 0
  foreach line $lines {
    set words [string map {( "" ) "" ; ""} $line]
    if {[lindex $words 0] eq "PINS"} {
      set inside 1
      continue
    }
    if {!$inside} {
      continue
    }
    if {[lrange $words 0 1] eq {END PINS}} {
      break
    }
    if {[lindex $words 0] eq "-"} {
      set name [lindex $words 1]
      set use [expr {[string match "*USE POWER*" $line] || [string match "*USE GROUND*" $line] ? "supply" : "signal"}]
      set layer ""
    } elseif {[lrange $words 0 1] eq {+ LAYER}} {
      lassign [lrange $words 3 6] x0 y0 x1 y1
      set layer [lindex $words 2]
    } elseif {[lrange $words 0 1] eq {+ PLACED} && $use eq "signal"} {
      lassign [lrange $words 2 4] x y orient
      if {$layer eq "" || $orient ne "N"} {
        error "pins: $name in $pins_def has no layer or is not placed N"
      }
      # The shape goes in as the DEF gives it, since place_pin centres a pin and would round
      # an odd-sized shape one unit off.
      set bterm [[ord::get_db_block] findBTerm $name]
      if {$bterm eq "NULL"} {
        error "pins: $name in $pins_def is no port of the design"
      }
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
        [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
      $bpin setPlacementStatus PLACED
      incr placed
    }
  }
  if {!$placed} {
    error "pins: no signal pin in $pins_def"
  }
  return $placed
}
