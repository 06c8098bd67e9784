source flow/common/liberty.tcl
read_db $::env(RESULTS)/5_place.odb

# CONSTRAINTS FOR THE VIEWS
# A timing model counts the port's driving cell into every arc it writes, so the views
# are timed from copies of the constraints without their driving cells.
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
define_scene func_ss -mode func -liberty $slow_libs
define_scene shift_ss -mode shift -liberty $slow_libs
source $platform/setRC.tcl
estimate_parasitics -placement

# ABSTRACT AND TIMING VIEWS
# Placement-stage views, with estimated wires and ideal clocks, for the top until the lane
# is routed.
write_abstract_lef $::env(RESULTS)/iqc_lane.lef
write_timing_model -scene func_ss -library_name iqc_lane_ss $::env(RESULTS)/iqc_lane_ss.lib
write_timing_model -scene shift_ss -library_name iqc_lane_shift_ss $::env(RESULTS)/iqc_lane_shift_ss.lib
