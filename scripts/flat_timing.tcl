if {![info exists ::env(FLAT_CORNER)] || [string toupper $::env(FLAT_CORNER)] ni {SS FF}} {
  puts "FAIL flat timing: FLAT_CORNER must be SS or FF"
  exit 1
}
set corner [string toupper $::env(FLAT_CORNER)]
set flat_scenes [lmap mode {func shift} { string cat $mode _ [string tolower $corner] }]
source scripts/flat_design.tcl

# SLACK
# Setup and hold in every scene of the corner. Each report holds the ten worst paths over
# all path groups, one for each endpoint, and the summary lists them by endpoint. The
# worst path between registers is given apart, because the top's sign-off, timing the
# lanes by their Liberty, cannot see those that cross the hierarchy.
set summary [open $flat/timing_[string tolower $corner].rpt w]
puts $summary "flat timing at $corner, $origin"
puts $summary "port delays count from the register nearest the mean clock arrival of the top's own registers:"
dict for {mode clocks} $flat::references {
  dict for {clock chosen} $clocks {
    puts $summary "  $mode $clock [lindex $chosen 0]"
  }
}
set worst [dict create setup {} hold {} inner_setup {} inner_hold {}]
set starts [all_registers -clock_pins]
set ends [all_registers -data_pins]
foreach scene $flat_scenes {
  foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts "FAIL flat timing: no $check paths in $scene"
      exit 1
    }
    set ranked [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]]
    set paths [lmap entry [lrange $ranked 0 9] { lindex $entry 1 }]
    set slack [get_property [lindex $paths 0] slack]
    set tenth [get_property [lindex $paths end] slack]
    set inner [find_timing_paths -path_delay $side -scenes $scene -from $starts -to $ends -group_path_count 1]
    if {![llength $inner]} {
      puts "FAIL flat timing: no $check paths between registers in $scene"
      exit 1
    }
    set inner_slack [tcl::mathfunc::min {*}[lmap path $inner { get_property $path slack }]]
    set outer [concat \
      [find_timing_paths -path_delay $side -scenes $scene -from [all_inputs -no_clocks] -group_path_count 1] \
      [find_timing_paths -path_delay $side -scenes $scene -to [all_outputs] -group_path_count 1]]
    if {![llength $outer]} {
      puts "FAIL flat timing: no $check paths from or to ports in $scene"
      exit 1
    }
    set port_path [lindex [lsort -real -index 0 [lmap path $outer { list [get_property $path slack] $path }]] 0 1]
    puts $summary [format "\n%s worst %s slack %.1f ps, %.1f ps between registers, %.1f ps on port paths (%s -> %s)" \
      $scene $check $slack $inner_slack [get_property $port_path slack] \
      [get_full_name [get_property $port_path startpoint]] [get_full_name [get_property $port_path endpoint]]]
    foreach path $paths {
      puts $summary [format "  %8.1f  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    report_checks -path_delay $side -scenes $scene -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
      -slack_max $tenth -fields {slew capacitance} > $flat/${scene}_$check.rpt
    foreach {key value} [list $check $slack inner_$check $inner_slack] {
      set previous [dict get $worst $key]
      if {$previous eq "" || $value < [lindex $previous 0]} {
        dict set worst $key [list $value $scene]
      }
    }
  }
}
close $summary

# VERDICT
# Port paths are judged like those between registers.
lassign [dict get $worst setup] setup setup_scene
lassign [dict get $worst hold] hold hold_scene
lassign [dict get $worst inner_setup] inner_setup inner_setup_scene
lassign [dict get $worst inner_hold] inner_hold inner_hold_scene
set ok [expr {$setup >= 0.0 && $hold >= 0.0}]
puts [format "%s flat timing at %s: setup %.1f ps (%s) and hold %.1f ps (%s) with port paths,\
  setup %.1f ps (%s) and hold %.1f ps (%s) between registers, %s" \
  [expr {$ok ? "PASS" : "FAIL"}] $corner $setup $setup_scene $hold $hold_scene \
  $inner_setup $inner_setup_scene $inner_hold $inner_hold_scene $origin]
exit [expr {!$ok}]
