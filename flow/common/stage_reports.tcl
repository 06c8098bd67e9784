# STAGE SUMMARY
# Callers set stage and have the parasitics of the stage in place. Setup is judged at SS
# and hold at FF, in both modes, beside the clock tree's latency and skew and the area of
# the hold cells.
set summary [open $::env(RESULTS)/${stage}_timing.rpt w]
foreach {scene side} {func_ss max shift_ss max func_ff min shift_ff min func_ss min shift_ss min} {
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  # The paths come grouped by clock, so the worst is the least over all groups.
  set slack none
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "none" || $value < $slack} {
      set slack [format %.1f $value]
    }
  }
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  puts $summary [format "%s worst %s slack %s ps, total negative slack %.1f ps, %d failing endpoints" $scene $check $slack $total $failing]
  report_checks -path_delay $side -scenes $scene -group_path_count 5 -fields {slew capacitance} > $::env(RESULTS)/${stage}_${check}_${scene}.rpt
}

# CLOCK TREE
foreach scene {func_ss func_ff} {
  with_output_to_variable text {report_clock_latency -clocks clk_dsp -scenes $scene}
  if {![regexp {([-0-9.]+)\s+([-0-9.]+) latency\s+([-0-9.]+) skew} $text -> early late skew]} {
    error "stage reports: no clock latency for $scene"
  }
  puts $summary [format "%s clk_dsp latency %.1f to %.1f ps, spread %.1f ps" $scene $early $late $skew]
}
set slew 0.0
foreach pin [all_registers -clock_pins] {
  set slew [expr {max($slew, [get_property $pin slew_max])}]
}
puts $summary [format "worst register clock pin slew %.1f ps (SS)" $slew]
report_clock_skew -scenes func_ss > $::env(RESULTS)/${stage}_skew.rpt
report_clock_latency -scenes func_ss >> $::env(RESULTS)/${stage}_skew.rpt

# LIMITS
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(RESULTS)/${stage}_limits.rpt

# AREA
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER} || [$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[odb::dbBoolProperty_find $inst hold_cell] ne "NULL"} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
puts $summary [format "standard cells %.1f um2, hold cells %d of %.1f um2 (%.2f%%)" $cell_area $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}]]
close $summary
