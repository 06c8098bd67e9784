# FLAT DESIGN
# Callers set flat_scenes (func_ss, func_ff, shift_ss, shift_ff), all of one corner. Both
# levels' netlists are linked into one design from Liberty, without LEF, and each lane
# instance is annotated from the lane's SPEF under its own path.
set flat $::env(FLAT)
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64}
foreach level {iqc_lane iqc_top} {
  foreach kind {v spef source} {
    if {![file exists $flat/$level.$kind]} {
      puts "FAIL flat: $flat/$level.$kind is missing"
      exit 1
    }
  }
  set file [open $flat/$level.source]
  set source($level) [read $file]
  close $file
}

# Port delays count from a register chosen at each corner, as in the sign-off, so a
# session holds the scenes of one corner only.
set corner [lsort -unique [lmap scene $flat_scenes { string toupper [lindex [split $scene _] 1] }]]
if {[llength $corner] != 1} {
  puts "FAIL flat: the scenes $flat_scenes span the corners $corner, and a session takes one"
  exit 1
}

# LIBRARIES
# The memories have one view, which serves every corner.
source flow/common/corners.tcl
set libs [corner_libs $corner]
foreach macro $macros {
  lappend libs $platform/lib/NLDM/$macro.lib
}
foreach lib $libs {
  read_liberty $lib
}

# LINK
read_verilog $flat/iqc_lane.v
read_verilog $flat/iqc_top.v
link_design iqc_top

# SCENES
set modes [lsort -unique [lmap scene $flat_scenes { lindex [split $scene _] 0 }]]
foreach mode $modes {
  set_mode $mode
}
foreach scene $flat_scenes {
  define_scene $scene -mode [lindex [split $scene _] 0] -liberty $libs
}

# PARASITICS
set file [open $flat/iqc_top.v]
set lanes [regexp -all -inline -line {^\s*iqc_lane\s+(\S+)\s*\(} [read $file]]
close $file
set lanes [lmap {match name} $lanes { set name }]
if {[llength $lanes] != 8} {
  puts "FAIL flat: [llength $lanes] lane instances in $flat/iqc_top.v, not 8"
  exit 1
}
read_spef $flat/iqc_top.spef
foreach lane $lanes {
  read_spef -path $lane $flat/iqc_lane.spef
}

# Every driver that loads a net must have its parasitics. Tie cells and outputs left
# open need none.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_ports -quiet $name]
  if {$driver eq ""} {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      puts "FAIL flat: unparsed line of the annotation report: $line"
      exit 1
    }
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      continue
    }
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    continue
  }
  lappend missing $name
}
if {[llength $missing]} {
  puts "FAIL flat: [llength $missing] loaded nets without parasitics, such as [lindex $missing 0]"
  exit 1
}

# PORT DELAY REFERENCE
# The sign-off times the lanes and memories as macros, which its port delay script
# leaves out of the mean clock arrival that port delays count from. Here they are
# ordinary cells, so each time the constraints source that script, its list of clock
# sinks is cut to the top's own registers, and the pin it chooses is kept for the report.
namespace eval flat {
  variable mode ""
  variable cut 0
  variable sinks {}
  variable references {}
}

proc flat::top_sinks {clock} {
  variable sinks
  set kept {}
  set count 0
  dict for {scene pins} [every_sink $clock] {
    set count [dict size $pins]
    dict for {pin time} $pins {
      if {[lindex [split [get_full_name $pin] /] 0] in $::lanes \
          || [get_property [get_cells -of_objects $pin] ref_name] in $::macros} {
        continue
      }
      dict set kept $scene $pin $time
    }
  }
  dict set sinks $clock [list [expr {[dict size $kept] ? [dict size [lindex $kept 1]] : 0}] $count]
  return $kept
}

proc flat::reference {clock} {
  variable mode
  variable sinks
  variable references
  set words [signoff_reference $clock]
  set at [lsearch -exact $words -reference_pin]
  set pin [expr {$at < 0 ? "its edge, ideal clock" : [get_full_name [lindex $words $at+1]]}]
  set counts [expr {[dict exists $sinks $clock] ? [dict get $sinks $clock] : {0 0}}]
  dict set references $mode $clock [list $pin {*}$counts]
  return $words
}

proc flat::after_source {args} {
  variable cut
  if {[info procs ::clock_arrival::sinks] eq "" || [info procs ::at_mean_arrival] eq ""} {
    return
  }
  foreach {original own} {::clock_arrival::sinks every_sink ::at_mean_arrival signoff_reference} {
    if {[info commands ::flat::$own] ne ""} {
      rename ::flat::$own {}
    }
    rename $original ::flat::$own
  }
  interp alias {} ::clock_arrival::sinks {} ::flat::top_sinks
  interp alias {} ::at_mean_arrival {} ::flat::reference
  set cut 1
}

# CONSTRAINTS
# Clocks are propagated only where both levels have their trees. The constraints are
# read after the parasitics, as the sign-off reads them, since the reference pins
# depend on the wires.
set ::clock_tree_built [expr {[lindex $source(iqc_lane) 1] && [lindex $source(iqc_top) 1]}]
set constraints(func) constraints/iqc_top.sdc
set constraints(shift) constraints/iqc_top_shift.sdc
if {[info exists ::env(FLAT_FUNC_SDC)]} {
  set constraints(func) $::env(FLAT_FUNC_SDC)
}
trace add execution source leave flat::after_source
foreach mode $modes {
  set flat::mode $mode
  set flat::cut 0
  read_sdc -mode $mode $constraints($mode)
  if {!$flat::cut || ![dict exists $flat::references $mode]} {
    puts "FAIL flat: the $mode constraints did not source the sign-off's port delay script, so the lanes' registers could not be left out"
    exit 1
  }
}
trace remove execution source leave flat::after_source
if {$::clock_tree_built} {
  foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}
set_mode [lindex $modes 0]
foreach mode $modes {
  dict for {clock chosen} [dict get $flat::references $mode] {
    lassign $chosen pin top count
    puts "flat: $mode $corner $clock port delays count from $pin ($top of $count registers, the lanes' and memories' left out)"
  }
}
set origin "lane parasitics [lindex $source(iqc_lane) 2], top parasitics [lindex $source(iqc_top) 2],\
  clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
if {"func" in $modes && $constraints(func) ne "constraints/iqc_top.sdc"} {
  append origin ", functional constraints $constraints(func)"
}
puts "flat: $lanes from [lindex $source(iqc_lane) 0] and [lindex $source(iqc_top) 0], $origin"
