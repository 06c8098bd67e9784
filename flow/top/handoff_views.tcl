source flow/common/corners.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set handoff $::env(HANDOFF)
set work $::env(HANDOFF_WORK)
set corner $::env(HANDOFF_CORNER)
set suffix [string tolower $corner]

# LIBRARIES
# The shift view of the lane is read first, since the first view read gives the cell its
# arcs and the func view has no scan_en check.
set libs [corner_libs $corner]
foreach macro $::env(MACROS) {
  lappend libs $platform/lib/NLDM/$macro.lib
}
foreach lib $libs {
  read_liberty $lib
}
set lane_shift $::env(LANE)/iqc_lane_shift_$suffix.lib
set lane_func $::env(LANE)/iqc_lane_$suffix.lib
read_liberty $lane_shift
read_liberty $lane_func
read_db $::env(RESULTS)/9_eco.odb

# CONSTRAINTS FOR THE VIEWS
# The hand-off constraints of this corner, without their driving cells, because a timing
# model counts the port's driving cell into every arc it writes.
foreach mode {func shift} {
  set source [open $handoff/iqc_top_${mode}_$suffix.sdc]
  set copy [open $work/views_${mode}_$suffix.sdc w]
  foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
  read_sdc -mode $mode $work/views_${mode}_$suffix.sdc
}
define_scene func_$suffix -mode func -liberty [concat $libs [list $lane_func]]
define_scene shift_$suffix -mode shift -liberty [concat $libs [list $lane_shift]]
set_mode func
read_spef $handoff/iqc_top.spef

# TIMING VIEWS
# The model carries the cells' area, while the chip places the block by its outline, so
# the die area is written in its place.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set die_area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
foreach {scene name} [list func_$suffix iqc_top_$suffix shift_$suffix iqc_top_shift_$suffix] {
  write_timing_model -scene $scene -library_name $name $work/$name.lib
  set source [open $work/$name.lib]
  set text [read $source]
  close $source
  if {[regsub {(\n\s*area\s*:\s*)[0-9.eE+-]+\s*;} $text "\\1$die_area;" text] != 1} {
    error "handoff views: no cell area in $work/$name.lib"
  }
  set target [open $handoff/$name.lib w]
  puts -nonewline $target $text
  close $target
}

# CORNER REPORT
set report [open $work/views_$suffix.rpt w]
foreach scene [list func_$suffix shift_$suffix] {
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -scenes $scene]
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    puts $report "$scene [expr {$side eq "max" ? "setup" : "hold"}] slack $slack ps"
  }
}
close $report
