source flow/common/corners.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set suffix [string tolower $corner]
set libs [corner_libs $corner]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(RESULTS)/$::env(VIEW_STAGE).odb
set routed [expr {$::env(VIEW_STAGE) ne "5_place"}]

# CONSTRAINTS FOR THE VIEWS
# A timing model counts the port's driving cell into every arc it writes, so the views
# are timed from copies of the constraints without their driving cells. Each corner has
# a session of its own: with several loaded, the fast view would take the slow corner's
# clock-to-output.
set ::clock_tree_built $routed
foreach {mode sdc} [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] {
  set source [open $sdc]
  set copy [open $::env(RESULTS)/views_$mode.sdc w]
  foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
  read_sdc -mode $mode $::env(RESULTS)/views_$mode.sdc
}
define_scene func_$suffix -mode func -liberty $libs
define_scene shift_$suffix -mode shift -liberty $libs
set_mode func
source $platform/setRC.tcl

# PARASITICS
# The routed lane is extracted; the placed one has estimates and ideal clocks, for the
# top until routing exists.
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(RESULTS)/views_$suffix.spef
  read_spef $::env(RESULTS)/views_$suffix.spef
} else {
  estimate_parasitics -placement
}

# TIMING VIEWS
write_timing_model -scene func_$suffix -library_name iqc_lane_$suffix $::env(RESULTS)/iqc_lane_$suffix.lib
write_timing_model -scene shift_$suffix -library_name iqc_lane_shift_$suffix $::env(RESULTS)/iqc_lane_shift_$suffix.lib

# CORNER REPORT
# Slack and clock pin slew as the views see them, without the ports' driving cells.
set report [open $::env(RESULTS)/views_$suffix.rpt w]
foreach scene [list func_$suffix shift_$suffix] {
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -scenes $scene]
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    puts $report "$scene [expr {$side eq "max" ? "setup" : "hold"}] slack $slack ps"
  }
}
set slew 0.0
foreach pin [all_registers -clock_pins] {
  set slew [expr {max($slew, [get_property $pin slew_max])}]
}
puts $report [format "worst register clock pin slew %.1f ps" $slew]
close $report
