read_db $::env(RESULTS)/$::env(VIEW_STAGE).odb

# ABSTRACT
# Every third M6 track is the top's. The lane's own wires keep one spacing clear of its
# blockage, so the M6 obstruction is cut back to the bands between those tracks, and the
# top's wires can run over the lane.
write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/iqc_lane_abstract.lef
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set m6 [$tech findLayer M6]
set clear [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
set bands {}
set low [$die yMin]
set index 0
foreach y [[$block findTrackGrid $m6] getGridY] {
  if {$index % 3 == 0} {
    if {$y - $clear > $low} {
      lappend bands [list $low [expr {$y - $clear}]]
    }
    set low [expr {$y + $clear}]
  }
  incr index
}
if {$low < [$die yMax]} {
  lappend bands [list $low [$die yMax]]
}
set rects [lmap band $bands {
  format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $dbu}] [expr {double([lindex $band 0]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([lindex $band 1]) / $dbu}]
}]

set source [open $::env(RESULTS)/iqc_lane_abstract.lef]
set lines [split [read $source] \n]
close $source
set abstract [open $::env(RESULTS)/iqc_lane.lef w]
set section ""
foreach line $lines {
  if {[regexp {^  OBS} $line]} {
    set section obs
  } elseif {$section ne "" && [regexp {^    LAYER (\S+)} $line -> layer]} {
    set section [expr {$layer eq "M6" ? "m6" : "obs"}]
    if {$section eq "m6"} {
      puts $abstract $line
      puts $abstract [join $rects \n]
      continue
    }
  } elseif {[regexp {^  END} $line]} {
    set section ""
  }
  if {$section eq "m6"} {
    continue
  }
  puts $abstract $line
}
close $abstract
file delete $::env(RESULTS)/iqc_lane_abstract.lef
