# SETUP BUDGET BY ENDPOINT GROUP
# Times a routed layout at SS with the functional constraints that BUDGET_SDC names and
# writes, for every group of endpoints whose worst setup slack is under BUDGET_LIMIT ps,
# that slack, the number of such endpoints and the worst path's two ends. A group is an
# endpoint register's name with its bit indices and lane number taken out, so that one
# register bus of all eight lanes is one row. The plan's budget for the 1.2 GHz grade
# compares the rows of one layout under the 1.0625 GHz and the 1.2 GHz constraints.
#
#   BUDGET_LEVEL=lane: the lane's netlist and SPEF in FLAT, with the lane's constraints
#   BUDGET_LEVEL=flat: both levels linked flat from FLAT, with the top's constraints, as
#     the flat timing check reads them
set level $::env(BUDGET_LEVEL)
set limit $::env(BUDGET_LIMIT)
set out $::env(BUDGET_OUT)
set sdc $::env(BUDGET_SDC)
set ::clock_tree_built 1

if {$level eq "flat"} {
  set flat_scenes {func_ss}
  set ::env(FLAT_FUNC_SDC) $sdc
  source scripts/flat_design.tcl
  set scene func_ss
} elseif {$level eq "lane"} {
  source flow/common/corners.tcl
  set flat $::env(FLAT)
  foreach lib [corner_libs SS] {
    read_liberty $lib
  }
  read_verilog $flat/iqc_lane.v
  link_design iqc_lane
  read_spef $flat/iqc_lane.spef
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set scene ""
} else {
  puts "FAIL budget: BUDGET_LEVEL must be lane or flat"
  exit 1
}

set options [list -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
if {$scene ne ""} {
  lappend options -scenes $scene
}
set paths [find_timing_paths {*}$options]
set groups [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set key [regsub -all {\[[0-9]+\]} $end {}]
  set key [regsub -all {u_lane_[0-9]+} $key {u_lane_*}]
  set key [regsub {(\$_[A-Z0-9_]+_)?/[A-Z]+$} $key {}]
  set key [regsub -all {_[0-9]+$} $key {}]
  if {![dict exists $groups $key] || $slack < [lindex [dict get $groups $key] 0]} {
    set count [expr {[dict exists $groups $key] ? [lindex [dict get $groups $key] 1] : 0}]
    dict set groups $key [list $slack [incr count] $start $end]
  } else {
    dict set groups $key [lreplace [dict get $groups $key] 1 1 [expr {[lindex [dict get $groups $key] 1] + 1}]]
  }
}
set rows [lsort -real -index 1 [lmap {key value} $groups { list $key [lindex $value 0] {*}[lrange $value 1 end] }]]
set file [open $out w]
puts $file "# $level at SS, constraints $sdc, endpoints under $limit ps of setup slack"
puts $file "# group, worst slack ps, endpoints under the limit, worst path start, worst path end"
foreach row $rows {
  lassign $row key slack count start end
  puts $file [format "%s,%.1f,%d,%s,%s" $key $slack $count $start $end]
}
close $file
puts "budget: [llength $paths] endpoints in [llength $rows] groups under $limit ps, written to $out"

# WORST PATHS
# With BUDGET_PATHS set, the worst path of each group is written out in full there.
if {[info exists ::env(BUDGET_PATHS)] && $::env(BUDGET_PATHS) ne ""} {
  set scene_option [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  with_output_to_variable text {
    foreach row $rows {
      lassign $row key slack count start end
      puts "GROUP $key"
      report_checks -path_delay max {*}$scene_option -through [get_pins -quiet $end] -fields {slew capacitance} -digits 1
    }
  }
  set file [open $::env(BUDGET_PATHS) w]
  puts $file $text
  close $file
}
