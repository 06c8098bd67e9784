# LIBRARIES AND DATABASE
# The top times its lanes by their own views, the FF ones for hold.
set level $::env(DESIGN)
source flow/common/liberty.tcl
if {$level eq "iqc_top"} {
  source flow/top/lane_views.tcl
  source flow/top/fast_views.tcl
} else {
  source flow/common/fast.tcl
  set shift_fast_libs $fast_libs
}
source scripts/level_database.tcl
if {!$clock_tree} {
  puts "FAIL $level hold classes: $stage comes before hold repair"
  exit 1
}
set block [ord::get_db_block]

# CELL KINDS
# Every sequential cell of the kit has a CLK pin and no combinational one has, so that pin
# marks a register (flop, latch or clock gate). A cell without signal inputs is a tie.
set memories {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64}
set lane_master iqc_lane

proc master_kind {master} {
  global master_kinds memories lane_master
  set name [$master getName]
  if {[info exists master_kinds($name)]} {
    return $master_kinds($name)
  }
  set inputs 0
  set clocked 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
    if {[$mterm getName] eq "CLK"} {
      set clocked 1
    }
  }
  if {$name in $memories} {
    set kind memory
  } elseif {$name eq $lane_master} {
    set kind lane
  } elseif {[$master getType] eq "BLOCK"} {
    set kind block
  } elseif {$clocked} {
    set kind register
  } elseif {$inputs == 0} {
    set kind tie
  } else {
    set kind logic
  }
  set master_kinds($name) $kind
  return $kind
}

proc signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq $direction && [$iterm getNet] ne "NULL"
        && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# ENDPOINT KINDS
# A scan hop ends at a scan input: the SI pin of a scan flop, the D pin of a lockup latch
# that the chain stitching added, a scan_out port, or a lane's scan_in pin at the top. The
# first stage of a synchronizer is sync_q[0] of iqc_sync or iqc_reset_sync, under the
# flattened name that synthesis leaves (u_regs.u_req_sync.sync_q[0]$_DFF_P_).
proc end_kind {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  switch [master_kind [$inst getMaster]] {
    memory {
      return memory
    }
    lane {
      return [expr {[string match scan_in* $pin] ? "scan" : "lane"}]
    }
    block {
      return block
    }
    register {
      if {$pin eq "SI" || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")} {
        return scan
      }
      if {[regexp {\.sync_q\\?\[0\\?\]} [$inst getName]]} {
        return sync
      }
      return register
    }
  }
  return ""
}

# FORWARD TRACE
# Loads are followed through every combinational cell, buffers and other hold cells among
# them, to the register, macro and port pins that end the paths.
proc endpoints {net} {
  set found {}
  set queue [list $net]
  set seen [dict create $net 1]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        set kind [expr {[string match scan_out* [$bterm getName]] ? "scan" : "output"}]
        dict set found [$bterm getName] $kind
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set kind [end_kind $iterm]
      if {$kind ne ""} {
        dict set found "[$inst getName]/[[$iterm getMTerm] getName]" $kind
        continue
      }
      foreach output [signal_iterms $inst OUTPUT] {
        set next [$output getNet]
        if {![dict exists $seen $next]} {
          dict set seen $next 1
          lappend queue $next
        }
      }
    }
  }
  return $found
}

# BACKWARD TRACE
# Drivers are followed back through combinational cells to the kinds of start point that
# reach the net. Ties start no timed path and are passed over. The answer for each net is
# kept, since the buffers of one chain share their fan-in.
proc start_kinds {net} {
  global start_memo
  set kinds {}
  set queue [list $net]
  set seen [dict create $net 1]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[info exists start_memo($net)]} {
      foreach kind $start_memo($net) {
        dict set kinds $kind 1
      }
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set kinds input 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set kind [master_kind [$inst getMaster]]
      switch $kind {
        memory - lane - block - register {
          dict set kinds $kind 1
        }
        logic {
          foreach input [signal_iterms $inst INPUT] {
            set next [$input getNet]
            if {![dict exists $seen $next]} {
              dict set seen $next 1
              lappend queue $next
            }
          }
        }
      }
    }
  }
  set kinds [dict keys $kinds]
  set start_memo($net) $kinds
  return $kinds
}

# PATH CLASSES
set classes {
  input     "port inputs"
  to_lane   "top to lane"
  from_lane "lane to top"
  memory    "SRAM paths"
  scan      "scan hops"
  sync      "synchronizers"
  output    "port outputs"
  other     "other register to register"
  untimed   "several classes, untimed"
}

# A path from a start kind to an end kind takes the first rule that it meets, so a path
# from a port or a lane to a scan input is a scan hop, and one from a port to a
# synchronizer is a synchronizer path.
proc path_class {start end} {
  if {$start eq "memory" || $end eq "memory"} {
    return memory
  }
  if {$end eq "scan"} {
    return scan
  }
  if {$end eq "lane"} {
    return to_lane
  }
  if {$start eq "lane"} {
    return from_lane
  }
  if {$end eq "sync"} {
    return sync
  }
  if {$start eq "input" && $end eq "register"} {
    return input
  }
  if {$end eq "output"} {
    return output
  }
  return other
}

# HOLD CELLS
# The same cells as the hold share counts: marked by the flow or named by hold repair.
source scripts/standard_cells.tcl
set cell_area 0.0
set cell_count 0
set hold_cells {}
foreach cell [standard_cells] {
  lassign $cell inst area marked named
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {$marked || $named} {
    lappend hold_cells $inst $area
  }
}
if {![llength $hold_cells]} {
  puts "FAIL $level hold classes: no hold cell in $database"
  exit 1
}

# TRACES
set traced {}
set untraced {}
foreach {inst area} $hold_cells {
  set input [lindex [signal_iterms $inst INPUT] 0]
  set output [lindex [signal_iterms $inst OUTPUT] 0]
  set reached [expr {$output eq "" ? {} : [endpoints [$output getNet]]}]
  set ends [lsort -unique [dict values $reached]]
  set starts [expr {$input eq "" ? {} : [start_kinds [$input getNet]]}]
  if {![llength $ends] || ![llength $starts]} {
    lappend untraced [$inst getName]
    continue
  }
  set found {}
  foreach start $starts {
    foreach end $ends {
      dict set found [path_class $start $end] 1
    }
  }
  dict set traced $inst [dict keys $found]
  dict set first_end $inst [list [lindex [dict keys $reached] 0] [dict size $reached]]
}
set hold_count [expr {[llength $hold_cells] / 2}]
if {[llength $untraced]} {
  puts "FAIL $level hold classes: [llength $untraced] of $hold_count hold cells traced to no endpoint or start point ([lrange $untraced 0 2]), $stage"
  exit 1
}

# TIMING
# Hold at FF in both modes, as the stages judge it. The top takes the extra hold margins
# that its repair worked to, so that the worst hold path through a buffer is the one that
# repair saw. Without them, a buffer added for a synchronizer path in shift can be
# charged to another path that it also sits on.
set ::clock_tree_built 1
source flow/common/timing.tcl
define_scene func_ff -mode func -liberty $fast_libs
define_scene shift_ff -mode shift -liberty $shift_fast_libs
if {$level eq "iqc_top"} {
  source flow/top/hold_margins.tcl
}
set_mode func
source scripts/level_parasitics.tcl

# WORST HOLD PATH
# A buffer whose traces meet one class takes it. A buffer on paths of several classes
# takes the class of the worst hold path through its output, over both modes, because
# that is the path it was added for.
proc timed_kind {pin side} {
  if {[get_property $pin is_port]} {
    if {$side eq "start"} {
      return input
    }
    return [expr {[string match scan_out* [get_full_name $pin]] ? "scan" : "output"}]
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$side eq "end"} {
    return [end_kind $iterm]
  }
  return [master_kind [[$iterm getInst] getMaster]]
}

proc worst_hold_path {pin} {
  set worst ""
  foreach path [find_timing_paths -path_delay min -through $pin -scenes {func_ff shift_ff} \
                  -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# CLASSIFY
# Each buffer is listed with its class, the rule that gave it and the worst hold path where
# that decided.
set counts {}
set areas {}
set by_timing {}
foreach {class label} $classes {
  dict set counts $class 0
  dict set areas $class 0.0
  dict set by_timing $class 0
}
set untimed 0
set listing [open $::env(CLASS_OUTPUT)_buffers.txt w]
puts $listing "# written by scripts/hold_classes.tcl from $database"
puts $listing "# worst hold path at FF over both modes, with the hold margins that repair worked to"
puts $listing "# buffer master area_um2 class rule traced_classes first_endpoint endpoints worst_hold_start worst_hold_end slack_ps"
foreach {inst area} $hold_cells {
  set name [$inst getName]
  set found [dict get $traced $inst]
  set rule trace
  set path ""
  if {[llength $found] == 1} {
    set class $found
  } else {
    set path [worst_hold_path [sta::db_to_sta_pin [lindex [signal_iterms $inst OUTPUT] 0]]]
    if {$path eq ""} {
      set class untimed
      set rule untimed
      incr untimed
    } else {
      set rule worst_hold
      set from [get_property $path startpoint]
      set to [get_property $path endpoint]
      set class [path_class [timed_kind $from start] [timed_kind $to end]]
      dict incr by_timing $class
    }
  }
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + $area}]
  set line [format "%s %s %.4f %s %s %s %s %d" $name [[$inst getMaster] getName] $area $class $rule [join $found ,] \
    {*}[dict get $first_end $inst]]
  if {$path ne ""} {
    append line [format " %s %s %.1f" [get_full_name $from] [get_full_name $to] [get_property $path slack]]
  }
  puts $listing $line
}
close $listing

# TOTALS
set hold_area 0.0
foreach {inst area} $hold_cells {
  set hold_area [expr {$hold_area + $area}]
}
set class_count 0
set class_area 0.0
dict for {class area} $areas {
  set class_area [expr {$class_area + $area}]
  incr class_count [dict get $counts $class]
}
if {$class_count != $hold_count || abs($class_area - $hold_area) > 1e-6 * $hold_area} {
  puts [format "FAIL %s hold classes: the classes hold %d cells of %.4f um2, the hold cells are %d of %.4f um2, %s" \
    $level $class_count $class_area $hold_count $hold_area $stage]
  exit 1
}

# TABLE
# The classes of the level are always listed, and those of the other level only where
# they hold cells.
if {$level eq "iqc_top"} {
  set shown {input to_lane from_lane memory scan sync output other}
} else {
  set shown {input scan output other}
}
proc table_row {label count area timed} {
  global cell_area
  string trimright [format "%-30s %6s %10.1f %7.2f%% %9s" $label $count $area [expr {100.0 * $area / $cell_area}] $timed]
}
set border "[string repeat = 30] [string repeat = 6] [string repeat = 10] [string repeat = 8] [string repeat = 9]"
set timed [tcl::mathop::+ {*}[dict values $by_timing]]
set table [open $::env(CLASS_OUTPUT).rst w]
puts $table ".. Written by scripts/hold_classes.tcl."
puts $table ""
puts $table "Hold buffers of $level, read from $database (stage $stage, parasitics $parasitics)."
puts $table "The rows below Hold buffers split them by path class. Shares are of the standard-cell"
puts $table "area, fill left out, and By timing counts the buffers whose class the worst hold path decided."
puts $table ""
puts $table $border
puts $table [format "%-30s %6s %10s %8s %9s" Cells Count "Area um2" Share "By timing"]
puts $table $border
puts $table [table_row "Standard cells" $cell_count $cell_area ""]
puts $table [table_row "Hold buffers" $hold_count $hold_area $timed]
foreach {class label} $classes {
  if {$class in $shown || [dict get $counts $class]} {
    puts $table [table_row [string totitle $label 0 0] [dict get $counts $class] [dict get $areas $class] [dict get $by_timing $class]]
  }
}
puts $table $border
close $table

# VERDICT
set largest ""
set used 0
dict for {class area} $areas {
  if {$largest eq "" || $area > [dict get $areas $largest]} {
    set largest $class
  }
  if {[dict get $counts $class]} {
    incr used
  }
}
puts [format "PASS %s hold classes: %d hold cells of %.1f um2 (%.2f%% of %.1f um2) in %d classes, most in %s (%.2f%%), %d placed by the worst hold path, %d untimed, %s" \
  $level $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area $used \
  [dict get $classes $largest] [expr {100.0 * [dict get $areas $largest] / $cell_area}] $timed $untimed $stage]
