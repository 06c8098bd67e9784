# SESSION
# One corner a session, since with several loaded a clock's latency mixes them.
set record_dir $::env(RECORD)
set record_corner [string toupper $::env(SCHEDULE_CORNER)]
if {$record_corner ni {SS FF}} {
  puts "FAIL schedule: SCHEDULE_CORNER is '$record_corner', not SS or FF"
  exit 1
}
set record_scene [string tolower $record_corner]
set record_file $record_dir/schedule_$record_scene.tsv
file delete $record_file

# RELEASED DATABASES
# The flat views must come from the top's ECO database and the lane's final database, and
# must be newer than both, so that a record is never written from a stale view.
set top_database build/iqc_top/9_eco.odb
if {[info exists ::env(SCHEDULE_TOP_DB)] && $::env(SCHEDULE_TOP_DB) ne ""} {
  set top_database $::env(SCHEDULE_TOP_DB)
}
set lane_database build/iqc_lane/8_final.odb
if {[info exists ::env(SCHEDULE_LANE_DB)] && $::env(SCHEDULE_LANE_DB) ne ""} {
  set lane_database $::env(SCHEDULE_LANE_DB)
}
set released [list iqc_lane $lane_database iqc_top $top_database]
foreach {level database} $released {
  set view $::env(FLAT)/$level.source
  foreach file [list $database $view $::env(FLAT)/$level.v $::env(FLAT)/$level.spef] {
    if {![file exists $file]} {
      puts "FAIL schedule: $file is missing"
      exit 1
    }
  }
  set file [open $view]
  set view_database [lindex [read $file] 0]
  close $file
  if {[file normalize $view_database] ne [file normalize $database]} {
    puts "FAIL schedule: the $level view in $::env(FLAT) comes from $view_database, not $database"
    exit 1
  }
  if {[file mtime $database] > [file mtime $::env(FLAT)/$level.spef]} {
    puts "FAIL schedule: $database is newer than its view in $::env(FLAT)"
    exit 1
  }
}

# SIGN-OFF REFERENCE PINS
# Optional. The effective constraints of the sign-off's timing step name the pin that
# each clock's port delays count from.
set signoff_pins [dict create]
if {[info exists ::env(SIGNOFF_TIMING)] && $::env(SIGNOFF_TIMING) ne ""} {
  foreach mode {func shift} {
    set path $::env(SIGNOFF_TIMING)/$mode/$record_corner/effective.sdc
    if {![file exists $path]} {
      puts "FAIL schedule: $path is missing"
      exit 1
    }
    set file [open $path]
    set text [read $file]
    close $file
    set pattern {-clock \[get_clocks \{(\S+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]}
    foreach {match clock pin} [regexp -all -inline -- $pattern $text] {
      set key [list $mode $clock]
      if {![dict exists $signoff_pins $key] || $pin ni [dict get $signoff_pins $key]} {
        dict lappend signoff_pins $key $pin
      }
    }
  }
}

# FLAT DESIGN
set flat_scenes [list func_$record_scene shift_$record_scene]
source scripts/flat_design.tcl
if {!$::clock_tree_built} {
  puts "FAIL schedule: a level has no clock tree ($origin)"
  exit 1
}

set output [open $record_file w]
proc emit {args} {
  puts $::output [join $args \t]
}
emit corner $record_corner
emit origin $origin

# ARRIVALS
# The arrival at a clock pin is the midpoint of its early and late latency from the
# clock port's rising edge, derated, as the port delay helper takes it. It is empty where
# the clock does not reach the pin.
proc midpoint {pin scene clock} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc arrival {pin scene clock} {
  set time [midpoint $pin $scene $clock]
  if {$time eq ""} {
    puts "FAIL schedule: no $clock arrival at [get_full_name $pin] in $scene"
    exit 1
  }
  return $time
}

# A lane register's group is its lane and a top register's group its unit. Cells outside
# any unit, such as the DAC register, belong to iqc_top itself.
proc unit_of {name} {
  if {[regexp {^(u_lane_[0-9]+)/} $name -> lane]} {
    return $lane
  }
  if {[regexp {^([^./]+)\.} $name -> unit]} {
    return $unit
  }
  return iqc_top
}

# Every rising-edge clock pin that a clock reaches, as name -> {kind arrival pin}. The
# kind is lane or top for a register, memory for an SRAM clock pin, and gate for a clock
# gate, which passes the clock on and counts as no sink.
proc sinks {clock scene} {
  set found [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set clock_outputs [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]
    if {[string match fake* [get_property $cell ref_name]]} {
      set kind memory
    } elseif {1 in $clock_outputs} {
      set kind gate
    } elseif {[string match u_lane_* [unit_of $name]]} {
      set kind lane
    } else {
      set kind top
    }
    dict set found $name [list $kind [arrival $pin $scene $clock] $pin]
  }

  # A memory's write clock launches nothing, so the register search passes over it.
  foreach cell [get_cells -quiet -filter "ref_name =~ fake*" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set name [get_full_name $pin]
      if {[dict exists $found $name] || ![sta::is_clock $pin]} {
        continue
      }
      set time [midpoint $pin $scene $clock]
      if {$time ne ""} {
        dict set found $name [list memory $time $pin]
      }
    }
  }
  if {![dict size $found]} {
    puts "FAIL schedule: $clock reaches no register in $scene"
    exit 1
  }
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set scene func_$record_scene
set_mode func
foreach clock {clk_dsp clk_obs pclk} {
  set arrivals($clock) [sinks $clock $scene]
}
set_mode shift
set arrivals(scan_clk) [sinks scan_clk shift_$record_scene]
set_mode func

# BALANCED ARRIVAL
# The mean over every register that the clock reaches, the lanes' included, with memory
# clock pins and clock gates left out.
foreach clock {clk_dsp clk_obs} {
  array unset part
  foreach kind {lane top memory} {
    set part($kind) {}
  }
  dict for {name sink} $arrivals($clock) {
    lassign $sink kind time
    lappend part($kind) $time
  }
  set registers [concat $part(lane) $part(top)]
  if {![llength $registers]} {
    puts "FAIL schedule: $clock reaches no register, so it has no balanced arrival"
    exit 1
  }
  set balanced($clock) [mean $registers]
  set row [list balanced $clock [format %.2f $balanced($clock)] [llength $registers] \
    [format %.2f [tcl::mathfunc::min {*}$registers]] [format %.2f [tcl::mathfunc::max {*}$registers]]]
  foreach kind {lane top memory} {
    if {[llength $part($kind)]} {
      lappend row [llength $part($kind)] [format %.2f [mean $part($kind)]] \
        [format %.2f [tcl::mathfunc::min {*}$part($kind)]] [format %.2f [tcl::mathfunc::max {*}$part($kind)]]
    } else {
      lappend row 0 - - -
    }
  }
  emit {*}$row
}

# The lanes' clock pins split the H-tree from the lanes' own trees.
foreach pin [get_pins -quiet u_lane_*/clk_dsp] {
  emit lane_pin [get_full_name $pin] [format %.2f [arrival $pin $scene clk_dsp]]
}

# PORT REFERENCE
# The mean over the top's own registers of the clock, with lanes, memories and clock gates
# left out, and the register that the port delay helper picked when the flat design read
# the constraints.
foreach {mode clock} {func clk_dsp func clk_obs func pclk shift scan_clk} {
  set times {}
  dict for {name sink} $arrivals($clock) {
    lassign $sink kind time
    if {$kind eq "top"} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    puts "FAIL schedule: $clock reaches none of the top's own registers in $mode"
    exit 1
  }
  set average [mean $times]
  set pin [lindex [dict get $flat::references $mode $clock] 0]
  if {![dict exists $arrivals($clock) $pin] || [lindex [dict get $arrivals($clock) $pin] 0] ne "top"} {
    puts "FAIL schedule: the $mode $clock port reference $pin is none of the top's own registers"
    exit 1
  }
  set time [lindex [dict get $arrivals($clock) $pin] 1]
  set row [list reference $mode $clock [format %.2f $average] [llength $times] $pin [format %.2f $time]]
  if {[dict size $signoff_pins]} {
    set key [list $mode $clock]
    if {![dict exists $signoff_pins $key]} {
      puts "FAIL schedule: the sign-off's $mode constraints at $record_corner give $clock no reference pin"
      exit 1
    }
    foreach chosen [dict get $signoff_pins $key] {
      if {![dict exists $arrivals($clock) $chosen]} {
        puts "FAIL schedule: the sign-off's $clock reference pin $chosen is no $clock register here"
        exit 1
      }
      lappend row $chosen [format %.2f [lindex [dict get $arrivals($clock) $chosen] 1]]
    }
  }
  emit {*}$row
}

# SINK GROUPS
# Offsets from the balanced arrival, by group. The sinks more than 20 ps off are chosen
# at SS, and the FF session reads that list back, so that both corners judge the same
# sinks.
source scripts/offset_group.tcl

set off_limit 20.0
set groups [dict create]
foreach clock {clk_dsp clk_obs} {
  dict for {name sink} $arrivals($clock) {
    lassign $sink kind time pin
    if {$kind eq "gate"} {
      continue
    }
    set group [expr {$kind eq "memory" ? "[unit_of $name] memories" : [unit_of $name]}]
    if {$kind ne "memory" && [set scheduled [offset_group $pin]] ne ""} {
      set group "scheduled $scheduled"
    }
    dict lappend groups [list $clock $group] [list $name [expr {$time - $balanced($clock)}]]
  }
}
dict for {key members} $groups {
  set offsets [lmap member $members { lindex $member 1 }]
  set beyond 0
  foreach offset $offsets {
    incr beyond [expr {abs($offset) > $off_limit}]
  }
  emit group {*}$key [llength $members] $beyond [format %.2f [tcl::mathfunc::min {*}$offsets]] \
    [format %.2f [tcl::mathfunc::max {*}$offsets]] [format %.2f [mean $offsets]]
}

set listed [dict create]
if {$record_corner eq "SS"} {
  dict for {key members} $groups {
    foreach member $members {
      if {abs([lindex $member 1]) > $off_limit} {
        dict lappend listed $key [lindex $member 0]
      }
    }
  }
} else {
  set slow_file $record_dir/schedule_ss.tsv
  if {![file exists $slow_file]} {
    puts "FAIL schedule: $slow_file is missing, and the FF session takes its sinks from it"
    exit 1
  }
  set file [open $slow_file]
  foreach line [split [read $file] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "off_sink"} {
      dict lappend listed [lrange $fields 1 2] [lindex $fields 3]
    }
  }
  close $file
}
if {![dict size $listed]} {
  puts "FAIL schedule: no sink lies more than $off_limit ps from its balanced arrival, so the sink table would be empty"
  exit 1
}

# SLACK AROUND A GROUP
# The worst path into the group's listed sinks (their data pins, or a memory's inputs)
# and the worst out of them, setup at SS and hold at FF in the functional mode. The
# units at the other ends of the 50 worst paths on each side are the paths it serves.
set side [expr {$record_corner eq "SS" ? "max" : "min"}]
proc end_unit {pin} {
  if {[$pin is_top_level_port]} {
    return ports
  }
  return [unit_of [get_full_name $pin]]
}
proc worst {paths} {
  if {![llength $paths]} {
    return -
  }
  format %.2f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}
dict for {key names} $listed {
  lassign $key clock group
  set pins {}
  set offsets {}
  foreach name $names {
    if {![dict exists $arrivals($clock) $name]} {
      puts "FAIL schedule: the $clock sink $name of the SS list is not a sink at $record_corner"
      exit 1
    }
    lassign [dict get $arrivals($clock) $name] kind time pin
    lappend pins $pin
    lappend offsets [expr {$time - $balanced($clock)}]
  }
  set cells [get_cells -of_objects $pins]
  set into [find_timing_paths -path_delay $side -scenes $scene -to $cells -group_path_count 50 -endpoint_path_count 1]
  set out [find_timing_paths -path_delay $side -scenes $scene -from $cells -group_path_count 50 -endpoint_path_count 1]
  set sources [lsort -unique [lmap path $into { end_unit [get_property $path startpoint] }]]
  set targets [lsort -unique [lmap path $out { end_unit [get_property $path endpoint] }]]
  emit listed $clock $group [llength $names] [format %.2f [tcl::mathfunc::min {*}$offsets]] \
    [format %.2f [tcl::mathfunc::max {*}$offsets]] [format %.2f [mean $offsets]] \
    [worst $into] [worst $out] [join $sources " "] [join $targets " "]
  if {$record_corner eq "SS"} {
    foreach name $names {
      emit off_sink $clock $group $name
    }
  }
}

# PLANNED OFFSETS
# The paths that the implementation plan expected to need a scheduled offset. Each class
# names its launching and capturing cells by pattern, and an empty list takes any cell.
set classes {
  {{tap-bank SRAM reads} {u_tap_banks.g_bank*.u_sram.u_ram} {u_tap_banks.bank_rdata_q* u_tap_banks.g_extra_words.early_q*}}
  {{tap bus into the lanes} {u_tap_loader.tap_*_q*} {u_lane_*/tap_*_q*}}
  {{window into the lanes} {u_window.*} {u_lane_*/win_q*}}
  {{lane outputs into the DAC register} {u_lane_*/out_data*} {dac_q*}}
  {{DAC capture writes} {u_dac_capture.*_q*} {u_dac_capture.gen_bank*.u_bank.u_ram}}
  {{engine capture reads} {u_dac_capture.gen_bank*.u_bank.u_ram u_lb_capture.gen_bank*.u_bank.u_ram}
    {u_dac_capture.en_rdata_q* u_lb_capture.en_rdata_q*}}
  {{engine coefficient loop} {u_engine.u_coefficients.coefficient_*} {u_engine.u_coefficients.coefficient_*}}
  {{engine accumulator loop} {u_engine.u_accumulator.sum_*} {u_engine.u_accumulator.sum_*}}
}
if {[info exists ::env(SCHEDULE_EXTRA_CLASSES)] && $::env(SCHEDULE_EXTRA_CLASSES) ne ""} {
  source $::env(SCHEDULE_EXTRA_CLASSES)
}

# The arrival at the clock pin of a path's launching or capturing cell, taken from the
# sinks of the path's clock; a two-clock memory has a pin on each. A port has none.
proc clock_arrival {pin clock} {
  if {[$pin is_top_level_port]} {
    return -
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  dict for {name sink} $::arrivals($clock) {
    if {[get_full_name [get_cells -of_objects [lindex $sink 2]]] eq $cell} {
      return [format %.2f [lindex $sink 1]]
    }
  }
  puts "FAIL schedule: $cell has no $clock clock pin among the sinks"
  exit 1
}

# A class ends at the D pins of its capturing registers, so that the scan path into SI,
# which the functional mode leaves timed, does not stand for the functional one.
foreach class $classes {
  lassign $class name from to
  set options {}
  foreach {option patterns} [list -from $from -to $to] {
    if {![llength $patterns]} {
      continue
    }
    set cells [get_cells -quiet $patterns]
    if {![llength $cells]} {
      puts "FAIL schedule: path class '$name' finds no cell for $option {$patterns}"
      exit 1
    }
    if {$option eq "-to"} {
      set memories [get_cells -quiet -filter "ref_name =~ fake*" $cells]
      set registers [get_cells -quiet -filter "ref_name !~ fake*" $cells]
      set cells [concat $memories [get_pins -quiet -of_objects $registers -filter "lib_pin_name == D"]]
      if {![llength $cells]} {
        puts "FAIL schedule: path class '$name' finds no D pin or memory for -to {$patterns}"
        exit 1
      }
    }
    lappend options $option $cells
  }
  set paths [find_timing_paths -path_delay $side -scenes $scene {*}$options -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts "FAIL schedule: path class '$name' finds no path in $scene"
    exit 1
  }
  set path [lindex [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]] 0 1]
  set start_clock [get_name [get_property $path startpoint_clock]]
  set end_clock [get_name [get_property $path endpoint_clock]]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  emit class $name [format %.2f [get_property $path slack]] $start_clock [clock_arrival $start $start_clock] \
    $end_clock [clock_arrival $end $end_clock] [get_full_name $start] [get_full_name $end]
}
close $output

# VERDICT
puts [format "PASS schedule %s: clk_dsp balanced at %.1f ps, clk_obs at %.1f ps, %d sink groups listed, %d path classes, %s" \
  $record_corner $balanced(clk_dsp) $balanced(clk_obs) [dict size $listed] [llength $classes] $record_file]
