set design $::env(DESIGN)
set results $::env(RESULTS)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results/5_place.odb"}]
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  expr {double($value) / $::dbu}
}

source scripts/verdict.tcl

proc master_name {inst} {
  [$inst getMaster] getName
}

# Loads of a net, followed through buffers and inverters that repair may have put in.
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [master_name $inst]]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend found {*}[loads_of [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# The port at the root of a net, looked up through buffers and inverters.
proc source_port {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [master_name $driver]]} {
      return ""
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        set net [$iterm getNet]
      }
    }
  }
}

# The ports that a net reaches, looked up through buffers and inverters.
proc sink_ports {net} {
  set found [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|INV|HB)} [master_name [$iterm getInst]]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend found {*}[sink_ports [$output getNet]]
        }
      }
    }
  }
  return $found
}

# The plain flop at the root of a net, looked up through buffers and inverters.
proc source_register {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^DFF} [master_name $driver]]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} [master_name $driver]]} {
      return ""
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        set net [$iterm getNet]
      }
    }
  }
}

proc edge_of {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set die $::die
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box xMin] == [$die xMin]} { return west }
  return inside
}

# TARGETS
if {$design eq "iqc_lane"} {
  set top_layer M6
  set supply_layer M6
  set edges {win_data* north out_data* south * east}
} else {
  set top_layer M7
  set supply_layer M9
  set edges {smp_* north dac_data* south lb_* west * east}
}
set longest_chain 1200
set channel_limit 12.0

# STARTING UTILIZATION
# The synthesized cells against the core, as the floorplan sized it.
if {$design eq "iqc_lane"} {
  set area 0.0
  set netlist [open $results/1_synth.v]
  foreach line [split [read $netlist] \n] {
    if {[regexp {^\s*(\S+_ASAP7_75t_\S+)\s} $line -> cell]} {
      set master [[ord::get_db] findMaster $cell]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  close $netlist
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set start [expr {100.0 * $area / $core_area}]
  verdict utilization [expr {abs($start - 58.0) <= 0.5}] [format "%.2f%% of a %.1f x %.1f um core (target 58%%)" $start [um [$core dx]] [um [$core dy]]]
}

# PIN SIDES
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach {pattern side} $edges {
    if {[string match $pattern $name]} {
      break
    }
  }
  if {[edge_of $bterm] ne $side} {
    lappend misplaced "$name on [edge_of $bterm], not $side"
  }
}
verdict pin_sides [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] ", "] : "every signal pin on its edge"}]

if {$design eq "iqc_lane"} {
  set box [lindex [[lindex [[$block findBTerm clk_dsp] getBPins] 0] getBoxes] 0]
  set offset [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0)}]
  verdict clock_pin [expr {[um $offset] <= 1.0}] [format "clk_dsp %.2f um from mid height" [um $offset]]
}

# TOP TRACKS ON M6
if {$design eq "iqc_lane"} {
  set m6 [$tech findLayer M6]
  set half [expr {[$m6 getWidth] / 2}]
  set covered {}
  foreach blockage [$block getObstructions] {
    set box [$blockage getBBox]
    if {[$box getTechLayer] ne $m6} {
      continue
    }
    if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      lappend covered [list [$box yMin] [$box yMax]]
    }
  }
  set wrong {}
  set index 0
  foreach y [[$block findTrackGrid $m6] getGridY] {
    set held 0
    foreach span $covered {
      if {[lindex $span 0] <= $y - $half && [lindex $span 1] >= $y + $half} {
        set held 1
      }
    }
    if {$held != ($index % 3 == 0)} {
      lappend wrong [format "track %d at %.3f um" $index [um $y]]
    }
    incr index
  }
  verdict m6_tracks [expr {![llength $wrong]}] [expr {[llength $wrong] ? "[llength $wrong] tracks wrong, such as [lindex $wrong 0]" : "every third of $index tracks blocked across the die"}]
}

# ROUTING LAYERS
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend high "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
        lappend high "[$net getName] strap on [$layer getName]"
      }
    }
  }
}
verdict layers [expr {[$block getMaxRoutingLayer] == $top_level && ![llength $high]}] \
  [expr {[llength $high] ? [join [lrange $high 0 3] ", "] : "signals to $top_layer, supply to $supply_layer"}]

# MACROS AND CHANNELS
if {$design eq "iqc_top"} {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  verdict outline [expr {abs($ratio / 2.5 - 1.0) <= 0.01}] [format "%.1f x %.1f um, %.3f:1" [um [$die dx]] [um [$die dy]] $ratio]

  set lanes {}
  set memories {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[master_name $inst] eq "iqc_lane"} {
      lappend lanes $inst
    } else {
      lappend memories $inst
    }
  }

  # Plain channels between neighbouring lanes, across and along the rows: for each lane
  # the gap to its nearest lane to the east and to the north.
  set widest 0.0
  foreach first $lanes {
    set a [$first getBBox]
    set east {}
    set north {}
    foreach second $lanes {
      set b [$second getBBox]
      set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
      set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
      if {$overlap_y > 0 && [$b xMin] >= [$a xMax]} {
        lappend east [um [expr {[$b xMin] - [$a xMax]}]]
      }
      if {$overlap_x > 0 && [$b yMin] >= [$a yMax]} {
        lappend north [um [expr {[$b yMin] - [$a yMax]}]]
      }
    }
    foreach gaps [list $east $north] {
      if {[llength $gaps]} {
        set widest [expr {max($widest, [tcl::mathfunc::min {*}$gaps])}]
      }
    }
  }
  verdict channels [expr {[llength $lanes] == 8 && $widest <= $channel_limit}] [format "%d lanes, widest gap %.2f um" [llength $lanes] $widest]

  # Each memory stands upright and its pin edge faces open space, not another block.
  set blocked {}
  foreach memory $memories {
    set box [$memory getBBox]
    set pins_x {}
    foreach iterm [$memory getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        lappend pins_x [[$iterm getBBox] xMin]
      }
    }
    set west [expr {[llength $pins_x] && [tcl::mathfunc::max {*}$pins_x] - [$box xMin] < [$box xMax] - [tcl::mathfunc::min {*}$pins_x]}]
    set front_min [expr {$west ? [$box xMin] - round(5.0 * $dbu) : [$box xMax]}]
    set front_max [expr {$front_min + round(5.0 * $dbu)}]
    foreach other [concat $lanes $memories] {
      set o [$other getBBox]
      if {$other ne $memory && [$o xMax] > $front_min && [$o xMin] < $front_max && [$o yMax] > [$box yMin] && [$o yMin] < [$box yMax]} {
        lappend blocked "[$memory getName] faces [$other getName]"
      }
    }
    if {[$memory getOrient] ni {R0 MY}} {
      lappend blocked "[$memory getName] in [$memory getOrient]"
    }
  }
  verdict macros [expr {![llength $blocked]}] [expr {[llength $blocked] ? [join [lrange $blocked 0 3] ", "] : "[llength $memories] memories upright, pin edges open"}]
}

# SCAN CHAINS
# Each chain is traced from its scan_in port over the scan inputs of the flops and any
# lockup latch, and must end in a NOR that drives its scan_out port, with a register
# outside the chains that takes scan_en on its other input.
set first_stage {_sync\.sync_q\[0\]}
set chained {}
set chains 0
set problems {}
set lengths {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  while {1} {
    set next {}
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDF* [master_name $inst]] && $pin eq "SI") || ([string match DLL* [master_name $inst]] && $pin eq "D")} {
        lappend next $inst
      }
      if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend next $inst
      }
    }
    if {[llength $next] != 1} {
      if {[llength $next] > 1} {
        lappend problems "[$bterm getName] forks"
      }
      break
    }
    set inst [lindex $next 0]
    if {[[$inst getMaster] isBlock]} {
      set last $inst
      break
    }
    if {$inst in $chained} {
      lappend problems "[$inst getName] twice"
      break
    }
    lappend chained $inst
    set output [expr {[string match DLL* [master_name $inst]] ? "Q" : "QN"}]
    if {$output eq "QN"} {
      incr length
    }
    set last $inst
    set net [[$inst findITerm $output] getNet]
  }
  if {$last eq "" || [[$last getMaster] isBlock]} {
    continue
  }
  incr chains
  lappend lengths $length

  set gate ""
  foreach iterm [loads_of $net] {
    if {[string match NOR2* [master_name [$iterm getInst]]]} {
      set gate $iterm
    }
  }
  set gated 0
  if {$gate ne ""} {
    set inst [$gate getInst]
    set other [expr {[[$gate getMTerm] getName] eq "A" ? "B" : "A"}]
    set register [source_register [[$inst findITerm $other] getNet]]
    set ports [sink_ports [[$inst findITerm Y] getNet]]
    set gated [expr {$register ne "" && [source_port [[$register findITerm D] getNet]] eq "scan_en" \
      && [llength $ports] == 1 && [string match scan_out* [lindex $ports 0]]}]
  }
  if {!$gated} {
    lappend problems "[$bterm getName] does not leave through a NOR with a register of scan_en"
  }
  if {[regexp $first_stage [$last getName]]} {
    lappend problems "[$bterm getName] ends on the synchronizer stage [$last getName]"
  }
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [master_name $inst]]} {
    incr flops
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      lappend problems "[$inst getName] has SE off scan_en"
    }
    if {$inst ni $chained} {
      lappend problems "[$inst getName] in no chain"
    }
    if {[regexp $first_stage [$inst getName]]} {
      set readers [lmap iterm [loads_of [[$inst findITerm QN] getNet]] { $iterm getInst }]
      if {[llength [lsort -unique $readers]] != 1} {
        lappend problems "synchronizer stage [$inst getName] feeds [llength [lsort -unique $readers]] cells"
      }
    }
  }
}
set enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
if {$enable_loads > 16} {
  lappend problems "scan_en drives $enable_loads pins without a buffer tree"
}
# Two chains in each lane; the top's own are six in clk_dsp, one in clk_obs and one in pclk.
set expected [expr {$design eq "iqc_lane" ? 2 : 8}]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
verdict scan_chains [expr {$chains == $expected && $longest <= $longest_chain && ![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 3] ", "] : "$chains chains of [join $lengths {, }] flops ($flops scan flops), at most $longest_chain"}]

# VERDICT
puts "floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
