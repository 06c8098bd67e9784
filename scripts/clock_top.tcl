set flat_scenes {func_ss}
source scripts/flat_design.tcl
source scripts/offset_group.tcl
if {!$::clock_tree_built} {
  puts "FAIL iqc_top clock: a level has no clock tree ($origin)"
  exit 1
}

# The latest rising arrival at each pin, derated, from the edge at the clock port.
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || $value > 1e6} {
    puts "FAIL iqc_top clock: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  return $value
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# CLK_DSP SINKS
# Registers and memory clock pins of the top and every register inside the lanes. A
# register whose clock comes from a buffer of the scheduled-offset step (clk_offset_GROUP_*)
# is scheduled, and is held to 120 ps from the balanced arrival instead of the spread.
set lane_sinks [dict create]
set top_sinks {}
set memory_sinks {}
set scheduled [dict create]
foreach pin [all_registers -rise_clock clk_dsp -clock_pins -edge_triggered] {
  set time [arrival $pin]
  set group [offset_group $pin]
  if {$group ne ""} {
    dict lappend scheduled $group $time
  } elseif {[regexp {^(u_lane_[0-9]+)/} [get_full_name $pin] -> lane]} {
    dict lappend lane_sinks $lane $time
  } elseif {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend memory_sinks $time
  } else {
    lappend top_sinks $time
  }
}
if {[lsort [dict keys $lane_sinks]] ne [lsort $lanes] || ![llength $top_sinks] || ![llength $memory_sinks]} {
  puts "FAIL iqc_top clock: clk_dsp sinks in lanes [dict keys $lane_sinks], [llength $top_sinks] top registers,\
    [llength $memory_sinks] memory pins"
  exit 1
}
set all [concat $top_sinks $memory_sinks {*}[dict values $lane_sinks]]
set gap [spread $all]
set registers [concat $top_sinks {*}[dict values $lane_sinks]]
set balanced [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
set latest [tcl::mathfunc::max {*}$all {*}[concat {*}[dict values $scheduled]]]
set farthest 0.0
dict for {group times} $scheduled {
  foreach time $times {
    set farthest [expr {max($farthest, abs($time - $balanced))}]
  }
}

# LANES IN PLACE
set report [open $flat/clock.rpt w]
puts $report "clock budget at SS, func, late arrivals from the clock ports, $origin"
set pins {}
set lane_insertion 0.0
set lane_skew 0.0
foreach lane [lsort -dictionary $lanes] {
  set pin [arrival [get_pins $lane/clk_dsp]]
  lappend pins $pin
  set sinks [dict get $lane_sinks $lane]
  set inside [expr {[tcl::mathfunc::max {*}$sinks] - $pin}]
  set skew [spread $sinks]
  set lane_insertion [expr {max($lane_insertion, $inside)}]
  set lane_skew [expr {max($lane_skew, $skew)}]
  puts $report [format "  %s pin %.1f ps, insertion %.1f ps, skew %.1f ps, %d sinks" $lane $pin $inside $skew [llength $sinks]]
}

# OTHER CLOCKS
foreach clock {clk_obs pclk} {
  set times [lmap pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] { arrival $pin }]
  if {![llength $times]} {
    puts "FAIL iqc_top clock: $clock reaches no register"
    exit 1
  }
  set insertion($clock) [tcl::mathfunc::max {*}$times]
  puts $report [format "%s: %d sinks %.1f to %.1f ps" $clock [llength $times] [tcl::mathfunc::min {*}$times] $insertion($clock)]
}
puts $report [format "clk_dsp: latest sink %.1f ps, all %d unscheduled sinks within %.1f ps, registers' balanced arrival %.1f ps" \
  $latest [llength $all] $gap $balanced]
dict for {group times} $scheduled {
  puts $report [format "  scheduled %s: %d registers %.1f to %.1f ps, mean %+.1f ps from the balanced arrival" $group \
    [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $balanced}]]
}
puts $report [format "  %d top registers %.1f to %.1f ps, %d memory pins %.1f to %.1f ps" \
  [llength $top_sinks] [tcl::mathfunc::min {*}$top_sinks] [tcl::mathfunc::max {*}$top_sinks] \
  [llength $memory_sinks] [tcl::mathfunc::min {*}$memory_sinks] [tcl::mathfunc::max {*}$memory_sinks]]
puts $report [format "  lane pins %.1f to %.1f ps (H-tree mismatch %.1f ps), lane insertion up to %.1f ps, lane skew up to %.1f ps" \
  [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] [spread $pins] $lane_insertion $lane_skew]
close $report
puts [exec cat $flat/clock.rpt]

# VERDICT
# Latest clk_dsp sink 595 ps, clk_obs 350 ps, every unscheduled clk_dsp sink within
# 100 ps, every scheduled one within 120 ps of the balanced arrival, and each lane in
# place within its own 350 ps and 80 ps.
set ok [expr {$latest <= 595.0 && $insertion(clk_obs) <= 350.0 && $gap <= 100.0 && $farthest <= 120.0 &&
  $lane_insertion <= 350.0 && $lane_skew <= 80.0}]
puts [format "%s iqc_top clock: clk_dsp latest sink %.1f ps (limit 595), unscheduled sinks within %.1f ps (limit 100),\
  %d scheduled sinks at most %.1f ps from the balanced arrival (limit 120), clk_obs %.1f ps (limit 350),\
  lanes in place %.1f ps and skew %.1f ps (limits 350, 80)" \
  [expr {$ok ? "PASS" : "FAIL"}] $latest $gap [llength [concat {*}[dict values $scheduled]]] $farthest \
  $insertion(clk_obs) $lane_insertion $lane_skew]
exit [expr {!$ok}]
