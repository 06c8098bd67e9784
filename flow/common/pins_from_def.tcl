# PINS FROM A RELEASED LAYOUT
# Each signal pin of the DEF that pins_def names goes on the same layer, place and size.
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
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x + ($x0 + $x1) / 2.0) / $dbu}] [expr {($y + ($y0 + $y1) / 2.0) / $dbu}]] \
        -pin_size [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
      incr placed
    }
  }
  if {!$placed} {
    error "pins: no signal pin in $pins_def"
  }
  return $placed
}
