set handoff $::env(HANDOFF)
set lef [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$handoff/iqc_top.lef"}]
set netlist $handoff/iqc_top.v
set views {iqc_top_ss iqc_top_tt iqc_top_ff iqc_top_shift_ss iqc_top_shift_tt iqc_top_shift_ff}
read_db $::env(RESULTS)/9_eco.odb
read_lef $lef

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
source scripts/verdict.tcl

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Compares a dict of pin directions with the netlist's and gives a verdict.
proc compare_pins {name pins} {
  set missing {}
  set extra {}
  set turned {}
  dict for {pin direction} $::ports {
    if {![dict exists $pins $pin]} {
      lappend missing $pin
    } elseif {[dict get $pins $pin] ne $direction} {
      lappend turned "$pin [dict get $pins $pin] for $direction"
    }
  }
  dict for {pin direction} $pins {
    if {![dict exists $::ports $pin]} {
      lappend extra $pin
    }
  }
  set faults {}
  if {[llength $missing]} {
    lappend faults "[llength $missing] missing, such as [lindex $missing 0]"
  }
  if {[llength $extra]} {
    lappend faults "[llength $extra] not in the netlist, such as [lindex $extra 0]"
  }
  if {[llength $turned]} {
    lappend faults "[llength $turned] turned, such as [lindex $turned 0]"
  }
  verdict $name [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [join $faults "; "] : "[dict size $pins] pins agree with the netlist"}]
}

# NETLIST PORTS
# Every bus is taken bit by bit. A declaration that the pattern does not read fails.
set source [open $netlist]
set ports [dict create]
set unread {}
set header {}
set in_header 0
while {[gets $source line] >= 0} {
  if {[regexp {^module iqc_top\s*\((.*)$} $line -> rest]} {
    set in_header 1
    set line $rest
  }
  if {$in_header} {
    append header " $line"
    if {[string first ";" $line] >= 0} {
      set in_header 0
    }
    continue
  }
  if {[regexp {^\s*endmodule} $line]} {
    break
  }
  if {![regexp {^\s*(input|output|inout)\s} $line]} {
    continue
  }
  if {[regexp {^\s*(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\w+)\s*;\s*$} $line -> direction msb lsb name]} {
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
      dict set ports "$name\[$bit\]" $direction
    }
  } elseif {[regexp {^\s*(input|output|inout)\s+(\w+)\s*;\s*$} $line -> direction name]} {
    dict set ports $name $direction
  } else {
    lappend unread [string trim $line]
  }
}
close $source
set declared [lsort -unique [lmap port [dict keys $ports] { regsub {\[\d+\]$} $port "" }]]
set listed [lsort [regexp -all -inline {\w+} [string map {");" ""} $header]]]
verdict netlist_ports [expr {[dict size $ports] && ![llength $unread] && $declared eq $listed}] \
  [expr {[llength $unread] ? "[llength $unread] declarations not read, such as '[lindex $unread 0]'" : \
    ($declared ne $listed ? "the module header lists [llength $listed] ports and [llength $declared] are declared" : \
    "[dict size $ports] port bits in [llength $declared] ports of $netlist")}]

# ABSTRACT
set master [[ord::get_db] findMaster iqc_top]
if {$master eq "NULL"} {
  verdict lef_size 0 "$lef has no macro iqc_top"
} else {
  verdict lef_size [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
    "SIZE [um [$master getWidth]] by [um [$master getHeight]] um against a die of [um [$die dx]] by [um [$die dy]] um"

  set pins [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
  compare_pins lef_pins $pins
}

# TIMING VIEWS
# Each view must hold the cell iqc_top with the netlist's pins, and the die area.
foreach view $views {
  if {[catch {read_liberty $handoff/$view.lib} message]} {
    verdict ${view}_pins 0 "$handoff/$view.lib not read: $message"
    continue
  }
  set cell [get_lib_cells -quiet $view/iqc_top]
  if {![llength $cell]} {
    verdict ${view}_pins 0 "$handoff/$view.lib has no cell iqc_top in a library $view"
    continue
  }
  set pins [dict create]
  foreach pin [get_lib_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    dict set pins [get_name $pin] [expr {$direction eq "bidirect" ? "inout" : $direction}]
  }
  compare_pins ${view}_pins $pins

  set area [get_property $cell area]
  verdict ${view}_area [expr {$area ne "" && abs($area - $die_area) < 0.01}] \
    [format "area %s um2 against a die of %.3f um2" [expr {$area eq "" ? "none" : [format %.3f $area]}] $die_area]
}

# VERDICT
puts "top abstract: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
