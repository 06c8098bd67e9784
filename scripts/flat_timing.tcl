set flat_scenes {func_ss func_ff shift_ss shift_ff}
source scripts/flat_design.tcl

# SLACK
# Setup and hold in every scene. Each report holds the ten worst paths over all path
# groups, one for each endpoint, and the summary lists them by endpoint. Port delays
# count from the register nearest the mean clock arrival of the flat design, which the
# lanes' registers pull early, so the worst path between registers is given apart.
set summary [open $flat/timing.rpt w]
puts $summary "flat timing, $origin"
puts $summary "port delays count from the register nearest the mean clock arrival of the flat design, lanes included"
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
    puts $summary [format "\n%s worst %s slack %.1f ps, %.1f ps between registers" $scene $check $slack $inner_slack]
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
lassign [dict get $worst setup] setup setup_scene
lassign [dict get $worst hold] hold hold_scene
lassign [dict get $worst inner_setup] inner_setup inner_setup_scene
lassign [dict get $worst inner_hold] inner_hold inner_hold_scene
# The verdict is on paths between registers, which cross the hierarchy and which the top's
# sign-off, timing the lanes by their Liberty, cannot see. Port paths are judged by that
# sign-off, whose reference for port delays leaves the lanes' registers out; here they
# are only reported.
set ok [expr {$inner_setup >= 0.0 && $inner_hold >= 0.0}]
puts [format "%s flat timing: between registers setup %.1f ps (%s) and hold %.1f ps (%s);\
  with ports, reported only, setup %.1f ps (%s) and hold %.1f ps (%s), %s" \
  [expr {$ok ? "PASS" : "FAIL"}] $inner_setup $inner_setup_scene $inner_hold $inner_hold_scene \
  $setup $setup_scene $hold $hold_scene $origin]
exit [expr {!$ok}]
