source flow/common/corners.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set handoff $::env(HANDOFF)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_SDC)
set suffix [string tolower $corner]

# LIBRARIES
# One corner and one mode, as the sign-off times them: the kit's cells at the corner, the
# memories' one view and the lane's view of the mode at the corner.
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_liberty $::env(LANE)/iqc_lane[expr {$mode eq "shift" ? "_shift" : ""}]_$suffix.lib

# LAYOUT AND CONSTRAINTS
# at_mean_arrival gives a reference pin only once the tree is built, and it sets the
# clocks propagated as it measures them.
read_db $::env(RESULTS)/9_eco.odb
read_spef $handoff/iqc_top.spef
set ::clock_tree_built 1
read_sdc $sdc

# SIGN-OFF REFERENCE PINS
# The pins are taken from the effective constraints of the top's sign-off on this layout,
# not from the pick that at_mean_arrival made above. The sign-off times its own extraction,
# and many registers lie within a picosecond of the mean, so a pick made here on the
# hand-off SPEF names other registers.
set timing build/signoff/iqc_top/timing
if {[info exists ::env(SIGNOFF_TIMING)] && $::env(SIGNOFF_TIMING) ne ""} {
  set timing $::env(SIGNOFF_TIMING)
}
set effective $timing/$mode/$corner/effective.sdc
set report [file dirname $timing]/report.json
foreach file [list $effective $report] {
  if {![file exists $file]} {
    error "handoff sdc: $file is missing, so the sign-off's reference pins are unknown (run the top's sign-off first)"
  }
  if {[file mtime $file] < [file mtime $::env(RESULTS)/9_eco.odb]} {
    error "handoff sdc: $file is older than $::env(RESULTS)/9_eco.odb"
  }
}
set source [open $effective]
set text [read $source]
close $source
set signoff_pins {}
set pattern {-clock \[get_clocks \{(\S+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]}
foreach {match clock pin} [regexp -all -inline -- $pattern $text] {
  if {[dict exists $signoff_pins $clock] && [dict get $signoff_pins $clock] ne $pin} {
    error "handoff sdc: $effective gives $clock two reference pins, [dict get $signoff_pins $clock] and $pin"
  }
  dict set signoff_pins $clock $pin
}
set source [open $report]
set figures [read $source]
close $source

# The words that the constraints took from at_mean_arrival, with the sign-off's pin for
# each clock. The pin must be a clock pin of a register of that clock in this netlist.
set source [open $sdc]
set lines [split [read -nonewline $source] \n]
close $source
set words {}
foreach line $lines {
  if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    continue
  }
  if {![info exists ::$name]} {
    error "handoff sdc: $name is not set after reading $sdc"
  }
  set value [set ::$name]
  if {[llength $value] != 4 || [lindex $value 0] ne "-clock" || [lindex $value 2] ne "-reference_pin"} {
    error "handoff sdc: $name is '$value', with no reference pin for $clock"
  }
  if {![dict exists $signoff_pins $clock]} {
    error "handoff sdc: $effective gives $clock no reference pin"
  }
  set pin [dict get $signoff_pins $clock]
  set registers [lmap register [all_registers -clock $clock -clock_pins] { get_full_name $register }]
  if {$pin ni $registers} {
    error "handoff sdc: the sign-off's $clock reference pin $pin is no $clock register clock pin of $::env(RESULTS)/9_eco.odb"
  }
  set key clock_arrival_${clock}_${mode}_${corner}_ns
  if {![regexp "\"$key\":\\s*(\[-+0-9.eE\]+)\[,\\s\]" $figures -> mean]} {
    error "handoff sdc: $report has no figure $key"
  }
  set mean [format %.1f [expr {$mean * 1000.0}]]
  dict set words $name [list $clock $pin $mean]
  puts "reference $mode $corner $clock $pin (sign-off mean $mean ps; here at_mean_arrival gave [get_full_name [lindex $value 3]])"
}
if {![dict size $words]} {
  error "handoff sdc: $sdc calls no at_mean_arrival"
}

# STANDALONE COPY
# Each port delay gets its reference pin written out, and the clocks are propagated as
# at_mean_arrival would have set them, so that a timer without it reads the same
# constraints.
set target $handoff/iqc_top_${mode}_$suffix.sdc
set copy [open $target.new w]
puts $copy "# Written by flow/top/handoff_sdc.tcl from $sdc for the $corner corner."
foreach line $lines {
  if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
    puts $copy "# The reference pins below are those of the sign-off's timing of the released layout"
    puts $copy "# at $corner, which counted from its own extraction. Each corner has its own pin. A timer"
    puts $copy "# on other parasitics reads other arrivals at these pins, so each pin is given with the"
    puts $copy "# mean clock arrival that the sign-off measured."
    puts $copy "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s} $line -> name]} {
    lassign [dict get $words $name] clock pin mean
    puts $copy "# $clock at $corner: $pin (sign-off mean arrival $mean ps)"
    continue
  }
  dict for {name entry} $words {
    lassign $entry clock pin
    set line [string map [list "{*}\$$name " "-clock $clock -reference_pin \[get_pins {$pin}\] "] $line]
  }
  if {[string match "*\{\*\}\$*" $line] || [string match *at_mean_arrival* $line]} {
    error "handoff sdc: line not expanded: $line"
  }
  puts $copy $line
}
close $copy
file rename -force $target.new $target
