# Sourced by the patch stage, after flow/eco/common.tcl.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sync_first {_sync\.sync_q\\?\[0\\?\]}  ;# database names keep the escapes of the netlist
set chain_limit 1200

# The root of a clock net is the port, mux or other cell above the tree's buffers,
# inverters and clock gates, and a flop is gated when a clock gate lies on the way.
proc clock_source {net} {
  set gated 0
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $gated]
    }
    set driver [eco_driver $net]
    if {$driver eq ""} {
      return [list [$net getName] $gated]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list [$inst getName] $gated]
    }
  }
}

proc clock_root {inst} {
  lindex [clock_source [[$inst findITerm CLK] getNet]] 0
}

# A top chain is traced back from its scan_out port through buffers, the output gate and
# the flops to its scan_in port. A lane chain gives an empty list.
proc top_chain {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set flops {}
  set gate ""
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        if {$gate eq ""} {
          return {}
        }
        return [list [$bterm getName] [lreverse $flops]]
      }
    }
    set driver [eco_driver $net]
    if {$driver eq ""} {
      error "spares: scan path to $port is open at net [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "iqc_lane"} {
      return {}
    } elseif {[string match SDF* $master]} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
      if {$net eq "NULL"} {
        error "spares: [$inst getName] on the chain to $port has no scan input"
      }
    } elseif {[string match scan_out_gate_* [$inst getName]]} {
      set gate $inst
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(BUF|HB|DLL)} $master]} {
      set net [[$inst findITerm [expr {[string match DLL* $master] ? "D" : "A"}]] getNet]
    } else {
      error "spares: scan path to $port passes [$inst getName] ($master)"
    }
  }
}

proc micron {value} {
  format %.3f [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# TOP CHAINS
set chains [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
    set traced [top_chain [$bterm getName]]
    if {[llength $traced]} {
      dict set chains [$bterm getName] [dict create in [lindex $traced 0] flops [lindex $traced 1]]
    }
  }
}
set chained 0
dict for {port chain} $chains {
  set flops [dict get $chain flops]
  dict set chains $port before [llength $flops]
  dict set chains $port length [llength $flops]
  dict set chains $port root [clock_root [lindex $flops 0]]
  incr chained [llength $flops]
}
puts "spares: [dict size $chains] top chains, $chained flops"

# LINKS
# A link is a flop whose QN net carries the scan input of the next flop in its chain.
# Links through hold buffers or lockup latches are left alone, and so is every link out
# of a synchronizer first stage, whose QN must feed its own next stage alone.
set links {}
dict for {port chain} $chains {
  set flops [dict get $chain flops]
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    set net [[$from findITerm QN] getNet]
    if {$net eq "NULL" || [[$to findITerm SI] getNet] ne $net || [regexp $sync_first [$from getName]]} {
      continue
    }
    lappend links [list $from $to $port {*}[$from getLocation] {*}[$to getLocation]]
  }
}
puts "spares: [llength $links] direct links"

# CLOCK ARRIVALS
# Where the session has timing, each flop's earliest clock arrival is read before any
# change, so that a splice can prefer a launching flop whose clock is no earlier.
set arrivals [dict create]
if {![catch {llength [all_clocks]} clock_count] && $clock_count > 0} {
  dict for {port chain} $chains {
    foreach flop [dict get $chain flops] {
      dict set arrivals $flop [get_property [get_pins [$flop getName]/CLK] arrival_min_rise]
    }
  }
}

# NEW FLOPS
# A new flop that is not placed yet stands where the placed cells on its nets are.
set new_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] ne "NULL"} {
    continue
  }
  if {[regexp $sync_first [$inst getName]]} {
    error "spares: new flop [$inst getName] is a synchronizer first stage and needs its own next stage after it"
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    set xs {}
    set ys {}
    foreach pin {D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[[$other getInst] getPlacementStatus] ni {NONE UNPLACED}} {
          lassign [[$other getInst] getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {![llength $xs]} {
      error "spares: new flop [$inst getName] is not placed and has no placed neighbour"
    }
    set middle [expr {[llength $xs] / 2}]
    $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
    $inst setPlacementStatus PLACED
  }
  if {[dict size $arrivals]} {
    dict set arrivals $inst [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
  }
  lappend new_flops $inst
}
puts "spares: [llength $new_flops] new flops without a scan input"

# STANDARD-CELL AREA
# Every standard cell of the top counts, fill and taps excepted. Lanes and memories are
# blocks and do not count.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {BLOCK CORE_SPACER CORE_WELLTAP} || [string match spare_* [$inst getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set target_area [expr {0.01 * $cell_area}]

# GROUPS
# Each group takes the cells whose names match its pattern, in this order, and is placed
# at their median. Most logic lost its hierarchy in synthesis, so the flops and the
# named cells locate a unit.
set groups {
  regs {^u_regs\.}
  apb_slave {^u_apb_slave\.}
  engine_gradient {^u_engine\.u_gradient_ring\.}
  engine_window {^u_engine\.u_window\.}
  engine_coefficients {^u_engine\.u_coefficients\.}
  engine {^u_engine\.}
  tap_loader {^u_tap_loader\.}
  tap_banks {^u_tap_banks\.}
  dac_capture {^u_dac_capture\.}
  lb_capture {^u_lb_capture\.}
  window {^u_window\.}
  dac_output {^(dac_q|flush_q)}
}
set members [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  foreach {group pattern} $groups {
    if {[regexp $pattern [$inst getName]]} {
      dict lappend members $group $inst
      break
    }
  }
}
set places [dict create]
set weights [dict create]
set weight_total 0.0
foreach {group pattern} $groups {
  if {![dict exists $members $group]} {
    error "spares: no placed cell matches group $group ($pattern)"
  }
  set xs {}
  set ys {}
  set weight 0.0
  foreach inst [dict get $members $group] {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    set master [$inst getMaster]
    set weight [expr {$weight + double([$master getWidth]) * [$master getHeight]}]
  }
  set middle [expr {[llength $xs] / 2}]
  dict set places $group [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
  dict set weights $group $weight
  set weight_total [expr {$weight_total + $weight}]
}

# SPARE SETS
# One set holds a few of each kind that a fix needs. HB4xp67 is on the dont-use list,
# which binds the tools and not a cell wired by hand, and it is the slowest of the kit's
# hold buffers (34 ps at FF against 13 ps for BUFx2).
set spare_set {
  INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R OA22x2_ASAP7_75t_R
  XOR2x1_ASAP7_75t_R HB4xp67_ASAP7_75t_R SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
}
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set set_area 0.0
foreach name $spare_set {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  set set_area [expr {$set_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set tie_area [expr {double([$tie_master getWidth]) * [$tie_master getHeight] / ($dbu * $dbu)}]

# Sets go to the groups by the area of their cells, at least one to each.
set set_total [expr {int(round(($target_area - [dict size $places] * $tie_area) / $set_area))}]
set sets [dict create]
dict for {group weight} $weights {
  dict set sets $group [expr {max(1, int(round($set_total * $weight / $weight_total)))}]
}

# FREE SITES
# Fill counts as free space, so the stage must remove the fill before it legalizes, as
# the release ECO does. Macros with a margin of 2 um and the soft blockages of the lane
# channels count as used.
set margin [expr {2 * $dbu}]
set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_ys [lsort -integer [dict keys $row_segments]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set used [dict create]
set boxes {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_SPACER" || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  if {$type eq "BLOCK"} {
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  } else {
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend used $y [list [$box xMin] [$box xMax]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  foreach y $row_ys {
    if {$y + $row_height > $y0 && $y < $y1} {
      dict lappend used $y [list $x0 $x1]
    }
  }
}

# Free gaps of a row
proc row_gaps {y} {
  upvar #0 row_segments row_segments used used
  set taken [expr {[dict exists $used $y] ? [lsort -integer -index 0 [dict get $used $y]] : {}}]
  set gaps {}
  foreach segment [dict get $row_segments $y] {
    lassign $segment start end orient site
    set x $start
    foreach interval $taken {
      lassign $interval from to
      if {$to <= $x || $from >= $end} {
        continue
      }
      if {$from > $x} {
        lappend gaps [list $x $from $start $orient $site]
      }
      set x [expr {max($x, $to)}]
    }
    if {$x < $end} {
      lappend gaps [list $x $end $start $orient $site]
    }
  }
  return $gaps
}

# The nearest free run of sites for the cell to the group's place. The legalizer takes
# a gap of one site as a fault, so no such gap is left beside the cell.
proc free_place {width target_x target_y rows} {
  upvar #0 used used
  set best ""
  foreach y $rows {
    set rise [expr {abs($y - $target_y)}]
    if {$best ne "" && $rise >= [lindex $best 0]} {
      break
    }
    foreach gap [row_gaps $y] {
      lassign $gap from to start orient site
      set x [expr {min(max($target_x, $from), $to - $width)}]
      set x [expr {$start + ($x - $start + $site - 1) / $site * $site}]
      foreach x [list $x [expr {$x + $site}] $from [expr {$to - $width}]] {
        if {$x < $from || $x + $width > $to || $x - $from == $site || $to - $x - $width == $site} {
          continue
        }
        set cost [expr {abs($x - $target_x) + $rise}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $y $orient]
        }
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free site near [micron $target_x] [micron $target_y]"
  }
  lassign $best cost x y orient
  dict lappend used $y [list $x [expr {$x + $width}]]
  return [list $x $y $orient]
}

# SPARE CELLS
# Every input is tied low by the group's own tie cell, and outputs stay open. The gates
# are marked dont_touch. The flops are not, since a dont_touch flop stops the tree builder.
set spares {}
set spare_flops {}
foreach {group pattern} $groups {
  lassign [dict get $places $group] target_x target_y
  set rows [lmap pair [lsort -integer -index 0 [lmap y $row_ys { list [expr {abs($y - $target_y)}] $y }]] {
    lindex $pair 1
  }]
  set masters [concat TIELOx1_ASAP7_75t_R [lrepeat [dict get $sets $group] {*}$spare_set]]
  set index 0
  foreach name $masters {
    set master [[ord::get_db] findMaster $name]
    set inst [odb::dbInst_create $block $master spare_${group}_$index]
    lassign [free_place [$master getWidth] $target_x $target_y $rows] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$index == 0} {
      set tie [odb::dbNet_create $block spare_${group}_low]
      [$inst findITerm L] connect $tie
    } elseif {[string match SDFH* $name]} {
      [$inst findITerm D] connect $tie
      lappend spare_flops $inst
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          $iterm connect $tie
        }
      }
    }
    if {![string match SDFH* $name]} {
      $inst setDoNotTouch 1
    }
    lappend spares [list $inst $group]
    incr index
  }
}
global_connect

# SPARE FLOP CLOCKS
# Clock and scan enable come from the nearest ungated clk_dsp flop of a top chain: its
# clock leaf and the scan_en branch that it uses.
set donors {}
dict for {port chain} $chains {
  if {![string match u_clock_mux_dsp.* [dict get $chain root]]} {
    continue
  }
  foreach flop [dict get $chain flops] {
    if {![lindex [clock_source [[$flop findITerm CLK] getNet]] 1]} {
      lappend donors [list $flop {*}[$flop getLocation]]
    }
  }
}
foreach flop $spare_flops {
  lassign [$flop getLocation] x y
  set nearest ""
  foreach donor $donors {
    lassign $donor other other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "" || $distance < $closest} {
      set nearest $other
      set closest $distance
    }
  }
  [$flop findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
  if {[dict exists $arrivals $nearest]} {
    dict set arrivals $flop [dict get $arrivals $nearest]
  }
}

# SPLICES
# Each new flop goes into the link of its own clock root that adds the least wire. Among
# links within 5 um of the best, the first whose launching flop is clocked no earlier is
# taken, to spare hold buffers. No chain grows past its limit.
set slack [expr {5 * $dbu}]
set splices {}
foreach flop [concat $new_flops $spare_flops] {
  lassign [$flop getLocation] x y
  set root [clock_root $flop]
  set candidates {}
  set index 0
  foreach link $links {
    lassign $link from to port from_x from_y to_x to_y
    if {[dict get $chains $port root] eq $root && [dict get $chains $port length] < $chain_limit} {
      set detour [expr {abs($from_x - $x) + abs($from_y - $y) + abs($to_x - $x) + abs($to_y - $y) \
        - abs($from_x - $to_x) - abs($from_y - $to_y)}]
      lappend candidates [list $detour $index]
    }
    incr index
  }
  if {![llength $candidates]} {
    error "spares: no top chain link clocked from $root for [$flop getName]"
  }
  set candidates [lsort -integer -index 0 $candidates]
  lassign [lindex $candidates 0] detour chosen
  if {[dict exists $arrivals $flop]} {
    set limit [expr {[lindex $candidates 0 0] + $slack}]
    foreach candidate $candidates {
      lassign $candidate length index
      if {$length > $limit} {
        break
      }
      set from [lindex $links $index 0]
      if {[dict exists $arrivals $from] && [dict get $arrivals $from] >= [dict get $arrivals $flop]} {
        set detour $length
        set chosen $index
        break
      }
    }
  }

  lassign [lindex $links $chosen] from to port from_x from_y to_x to_y
  set output [$flop findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block [$flop getName]_scan]
  }
  [$flop findITerm SI] connect [[$from findITerm QN] getNet]
  [$to findITerm SI] disconnect
  [$to findITerm SI] connect [$output getNet]
  set links [lreplace $links $chosen $chosen [list $from $flop $port $from_x $from_y $x $y] \
    [list $flop $to $port $x $y $to_x $to_y]]
  dict set chains $port length [expr {[dict get $chains $port length] + 1}]
  set skew -
  if {[dict exists $arrivals $flop] && [dict exists $arrivals $from]} {
    set skew [format %.1f [expr {[dict get $arrivals $from] - [dict get $arrivals $flop]}]]
  }
  lappend splices [list $flop $from $to $port [micron $detour] $skew]
}

# CHAIN CHECKS
# Every chain is traced again. It must hold its spliced flops, keep one clock root and
# its limit, and not end on a synchronizer first stage.
set on_chain [dict create]
dict for {port chain} $chains {
  lassign [top_chain $port] in flops
  if {$in ne [dict get $chain in] || [llength $flops] != [dict get $chain length]} {
    error "spares: chain to $port runs from $in with [llength $flops] flops, [dict get $chain length] expected"
  }
  if {[llength [lsort -unique [lmap flop $flops { clock_root $flop }]]] != 1 || [llength $flops] > $chain_limit} {
    error "spares: chain to $port mixes clock roots or holds [llength $flops] flops"
  }
  if {[regexp $sync_first [[lindex $flops end] getName]]} {
    error "spares: chain to $port ends on [[lindex $flops end] getName]"
  }
  foreach flop $flops {
    dict set on_chain $flop $port
  }
}
foreach splice $splices {
  lassign $splice flop from to port
  if {![dict exists $on_chain $flop] || [dict get $on_chain $flop] ne $port} {
    error "spares: [$flop getName] is not on the chain to $port"
  }
}

# LISTS
set file [open $::env(RESULTS)/spares.txt w]
puts $file "# name master group x_um y_um"
set totals [dict create]
set areas [dict create]
foreach spare $spares {
  lassign $spare inst group
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts $file [format "%s %s %s %s %s" [$inst getName] [$master getName] $group [micron $x] [micron $y]]
  dict incr totals $group
  if {![dict exists $areas $group]} {
    dict set areas $group 0.0
  }
  dict set areas $group [expr {[dict get $areas $group] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
puts $file ""
puts $file [format "# standard-cell area %.2f um2, target %.2f um2 (1%%)" $cell_area $target_area]
puts $file "# group place_x_um place_y_um sets cells area_um2"
set spare_area 0.0
foreach {group pattern} $groups {
  lassign [dict get $places $group] x y
  puts $file [format "%s %s %s %d %d %.3f" $group [micron $x] [micron $y] [dict get $sets $group] \
    [dict get $totals $group] [dict get $areas $group]]
  set spare_area [expr {$spare_area + [dict get $areas $group]}]
}
puts $file [format "total %d cells %.3f um2, %.3f%% of the standard-cell area" [llength $spares] $spare_area \
  [expr {100 * $spare_area / $cell_area}]]
close $file

set file [open $::env(RESULTS)/chains.txt w]
puts $file "# flop after before chain detour_um launch_minus_capture_clock_ps"
foreach splice $splices {
  lassign $splice flop from to port detour skew
  puts $file "[$flop getName] [$from getName] [$to getName] $port $detour $skew"
}
puts $file ""
puts $file "# chain scan_in flops_before flops_after"
dict for {port chain} $chains {
  puts $file "$port [dict get $chain in] [dict get $chain before] [dict get $chain length]"
}
close $file
puts [format "spares: %d cells, %.2f um2 of %.2f um2 target, %d flops spliced" [llength $spares] $spare_area \
  $target_area [llength $splices]]
