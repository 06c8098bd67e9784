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

# REFERENCE PINS
# The values that the constraints took from at_mean_arrival in this session.
set source [open $sdc]
set lines [split [read -nonewline $source] \n]
close $source
set words {}
foreach line $lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    if {![info exists ::$name]} {
      error "handoff sdc: $name is not set after reading $sdc"
    }
    set value [set ::$name]
    if {[llength $value] != 4 || [lindex $value 0] ne "-clock" || [lindex $value 2] ne "-reference_pin"} {
      error "handoff sdc: $name is '$value', with no reference pin for $clock"
    }
    set pin [get_full_name [lindex $value 3]]
    dict set words $name [list $clock $pin]
    puts "reference $mode $corner $clock $pin"
  }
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
    puts $copy "# The reference pins below are those that the sign-off's at_mean_arrival returned"
    puts $copy "# for the released layout at $corner, in a session of that corner alone with"
    puts $copy "# extracted parasitics. Each corner picks its own pin."
    puts $copy "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s} $line -> name]} {
    lassign [dict get $words $name] clock pin
    puts $copy "# $clock at $corner: $pin"
    continue
  }
  dict for {name pair} $words {
    lassign $pair clock pin
    set line [string map [list "{*}\$$name " "-clock $clock -reference_pin \[get_pins {$pin}\] "] $line]
  }
  if {[string match "*\{\*\}\$*" $line] || [string match *at_mean_arrival* $line]} {
    error "handoff sdc: line not expanded: $line"
  }
  puts $copy $line
}
close $copy
file rename -force $target.new $target
