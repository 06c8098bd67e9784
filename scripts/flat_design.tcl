# FLAT DESIGN
# Callers set flat_scenes (func_ss, func_ff, shift_ss, shift_ff). Both levels' netlists
# are linked into one design from Liberty, without LEF, and each lane instance is
# annotated from the lane's SPEF under its own path.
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

# LIBRARIES
# The slow corner is read first, so that pins and functions come from it. The memories
# have one view, which serves both corners.
source flow/common/corners.tcl
set corners [lsort -unique [lmap scene $flat_scenes { string toupper [lindex [split $scene _] 1] }]]
foreach corner [lsort -decreasing $corners] {
  set libs($corner) [corner_libs $corner]
  foreach macro $macros {
    lappend libs($corner) $platform/lib/NLDM/$macro.lib
  }
  foreach lib $libs($corner) {
    read_liberty $lib
  }
}

# LINK
read_verilog $flat/iqc_lane.v
read_verilog $flat/iqc_top.v
link_design iqc_top

# CONSTRAINTS
# Clocks are propagated only where both levels have their trees; port budgets then count
# from the mean arrival over every register of the flat design, the lanes' included.
set ::clock_tree_built [expr {[lindex $source(iqc_lane) 1] && [lindex $source(iqc_top) 1]}]
set modes [lsort -unique [lmap scene $flat_scenes { lindex [split $scene _] 0 }]]
foreach mode $modes {
  read_sdc -mode $mode [expr {$mode eq "func" ? "constraints/iqc_top.sdc" : "constraints/iqc_top_shift.sdc"}]
}
foreach scene $flat_scenes {
  lassign [split $scene _] mode corner
  define_scene $scene -mode $mode -liberty $libs([string toupper $corner])
}
if {$::clock_tree_built} {
  foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}
set_mode [lindex $modes 0]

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
set origin "lane parasitics [lindex $source(iqc_lane) 2], top parasitics [lindex $source(iqc_top) 2],\
  clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
puts "flat: $lanes from [lindex $source(iqc_lane) 0] and [lindex $source(iqc_top) 0], $origin"
