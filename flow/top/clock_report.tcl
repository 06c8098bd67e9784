# CLOCK SCHEDULE
# Callers set stage and have the clocks propagated. A lane's sinks lie between its pin's
# arrival plus the shortest and the longest clock tree path of its view, read from the
# table of its Liberty at the worst slew on the pin. The top's sinks are the registers and the
# SRAM clock pins. Rising edges at func SS and FF.
proc lane_tree_path {lib kind slew} {
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"clk_dsp\")" $text]
  set at [string first "timing_type : $kind" $text $start]
  if {$start < 0 || $at < 0 || ![regexp -start $at {values\("([^"]+)"\)} $text -> values]} {
    error "clock report: no $kind on clk_dsp in $lib"
  }
  set values [split $values ,]
  set template [string range $text [string last "cell_rise(" $text [expr {$at + 200}]] end]
  regexp {cell_rise\(([a-z_0-9]+)\)} $template -> name
  regexp "lu_table_template\\($name\\) \{\[^\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index
  set index [split $index ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc late_rise {scene pin} {
  with_output_to_variable text {report_arrival -scene $scene $pin}
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    error "clock report: no rising arrival at [get_full_name $pin] in $scene"
  }
  return $arrival
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

set clock_file [open $::env(RESULTS)/${stage}_clock.rpt w]
foreach {scene lib} [list func_ss $::env(LANE_LIB) func_ff $::env(LANE_FAST_LIB)] {
  set top_arrivals {}
  set memory_arrivals {}
  set lane_lines {}
  set lane_low {}
  set lane_high {}
  set lane_pins {}
  foreach pin [all_registers -clock clk_dsp -clock_pins] {
    set arrival [late_rise $scene $pin]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq "iqc_lane"} {
      set slew [get_property $pin slew_max]
      set low [expr {$arrival + [lane_tree_path $lib min_clock_tree_path $slew]}]
      set high [expr {$arrival + [lane_tree_path $lib max_clock_tree_path $slew]}]
      lappend lane_pins $arrival
      lappend lane_low $low
      lappend lane_high $high
      lappend lane_lines [format "  %s pin %.1f ps, slew %.1f ps, sinks %.1f to %.1f ps" [get_full_name $cell] $arrival $slew $low $high]
    } elseif {[string match fake* $master]} {
      lappend memory_arrivals $arrival
    } else {
      lappend top_arrivals $arrival
    }
  }
  set lane_mean [expr {([mean $lane_low] + [mean $lane_high]) / 2}]
  set all_low [concat $top_arrivals $memory_arrivals $lane_low]
  set all_high [concat $top_arrivals $memory_arrivals $lane_high]
  set earliest [tcl::mathfunc::min {*}$all_low]
  set latest [tcl::mathfunc::max {*}$all_high]
  puts $clock_file [format "%s clk_dsp: latest sink %.1f ps from the root, sinks spread over %.1f ps" $scene $latest [expr {$latest - $earliest}]]
  puts $clock_file [format "  lane pins %.1f to %.1f ps (H-tree mismatch %.1f ps), lane sinks %.1f to %.1f ps, mean %.1f ps" \
    [tcl::mathfunc::min {*}$lane_pins] [tcl::mathfunc::max {*}$lane_pins] \
    [expr {[tcl::mathfunc::max {*}$lane_pins] - [tcl::mathfunc::min {*}$lane_pins]}] \
    [tcl::mathfunc::min {*}$lane_low] [tcl::mathfunc::max {*}$lane_high] $lane_mean]
  puts $clock_file [format "  %d top registers %.1f to %.1f ps, mean %.1f ps, %.1f to %+.1f ps from the lanes' mean" \
    [llength $top_arrivals] [tcl::mathfunc::min {*}$top_arrivals] [tcl::mathfunc::max {*}$top_arrivals] [mean $top_arrivals] \
    [expr {[tcl::mathfunc::min {*}$top_arrivals] - $lane_mean}] [expr {[tcl::mathfunc::max {*}$top_arrivals] - $lane_mean}]]
  puts $clock_file [format "  %d SRAM clock pins %.1f to %.1f ps" [llength $memory_arrivals] \
    [tcl::mathfunc::min {*}$memory_arrivals] [tcl::mathfunc::max {*}$memory_arrivals]]
  foreach line $lane_lines {
    puts $clock_file $line
  }
  foreach clock {clk_obs pclk} {
    set arrivals [lmap pin [all_registers -clock $clock -clock_pins] { late_rise $scene $pin }]
    puts $clock_file [format "%s %s: %d sinks %.1f to %.1f ps" $scene $clock [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}
close $clock_file
puts [exec cat $::env(RESULTS)/${stage}_clock.rpt]
