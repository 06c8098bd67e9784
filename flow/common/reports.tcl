# TIMING
# Setup at SS in each mode, with wires estimated from the placement and ideal clocks.
estimate_parasitics -placement
set summary [open $::env(RESULTS)/timing.rpt w]
foreach scene {func_ss shift_ss} {
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  # The paths come grouped by clock, so the worst is the least over all groups.
  set slack none
  foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "none" || $value < $slack} {
      set slack [format %.1f $value]
    }
  }
  puts $summary [format "%s worst setup slack %s ps, total negative slack %.1f ps, %d failing endpoints" $scene $slack $total $failing]
  report_checks -path_delay max -scenes $scene -group_path_count 5 > $::env(RESULTS)/timing_$scene.rpt
}
close $summary

# AREA
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set report $::env(RESULTS)/area.rpt
report_design_area > $report
set area [open $report a]
puts $area [format "cells %d without taps, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $area
