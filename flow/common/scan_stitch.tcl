# Callers set scan_enable (a port), scan_chains (one {scan_in scan_out} port pair for each
# chain) and scan_band (height in um of the bands that the chains snake through). At the
# top, scan_sync_first (a regular expression on instance names) marks the first stages of
# synchronizers and scan_sync_next ({pattern replacement}) gives the name of the stage
# that follows each one.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set enable_net [[$block findBTerm $scan_enable] getNet]
foreach name {scan_sync_first scan_sync_next} {
  if {![info exists $name]} {
    set $name {}
  }
}

# CLOCK DOMAINS
# A flop's domain is the port, mux or other cell at the root of its clock net, looked up
# through clock gates, so gated branches share the domain of their gate's clock.
proc scan_clock_root {net} {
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
    if {$driver eq ""} {
      return [$net getName]
    }
    if {![string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm CLK] getNet]
  }
}

# The net at that root, the clock of a chain's enable register.
proc scan_clock_net {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm CLK] getNet]
  }
}

# ORDER BY PLACE
# Flops are taken domain by domain, snaking east and west through bands of rows from the
# south edge, so each chain covers one stretch of the die and the lockup latches are few.
set band [expr {max(1, round($scan_band * $dbu))}]
set entries {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  set domain [scan_clock_root [[$inst findITerm CLK] getNet]]
  lappend entries [list $domain $row $along $inst]
}
set sorted [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $entries]]]
set order [lmap entry $sorted { lindex $entry 3 }]

# SYNCHRONIZER STAGES
# A first stage is followed in its chain by its own next stage, whose scan input it then
# drives beside the data input, so the first stage feeds that flop alone and never ends
# a chain.
set followers {}
if {$scan_sync_first ne ""} {
  foreach inst $order {
    if {[regexp $scan_sync_first [$inst getName]]} {
      set next [$block findInst [regsub [lindex $scan_sync_next 0] [$inst getName] [lindex $scan_sync_next 1]]]
      if {$next eq "NULL"} {
        error "scan: no stage follows [$inst getName]"
      }
      dict set followers $inst $next
    }
  }
}
set led [dict values $followers]
set linked {}
foreach inst $order {
  if {$inst in $led} {
    continue
  }
  lappend linked $inst
  if {[dict exists $followers $inst]} {
    lappend linked [dict get $followers $inst]
  }
}

# CHAIN LENGTHS
# Every chain stays in one domain. Each domain gets one chain, and each further chain goes
# to the domain whose chains are then the longest. Domains take the ports in order of size.
set domains {}
foreach inst $linked {
  dict lappend domains [scan_clock_root [[$inst findITerm CLK] getNet]] $inst
}
set count [llength $scan_chains]
if {$count < [dict size $domains]} {
  error "scan: [dict size $domains] clock domains and only $count chains"
}
set shares [dict map {domain members} $domains { expr 1 }]
for {set index [dict size $domains]} {$index < $count} {incr index} {
  set longest ""
  dict for {domain members} $domains {
    set length [expr {double([llength $members]) / [dict get $shares $domain]}]
    if {$longest eq "" || $length > $most} {
      set longest $domain
      set most $length
    }
  }
  dict incr shares $longest
}
set chains {}
set by_size [lsort -integer -decreasing -stride 2 -index 1 [dict map {domain members} $domains { llength $members }]]
foreach domain [dict keys $by_size] {
  set members [dict get $domains $domain]
  set share [dict get $shares $domain]
  set total [llength $members]
  set start 0
  for {set index 0} {$index < $share} {incr index} {
    set end [expr {($index + 1) * $total / $share}]
    if {$end < $total && [dict exists $followers [lindex $members [expr {$end - 1}]]]} {
      incr end
    }
    lappend chains [lrange $members $start [expr {$end - 1}]]
    set start $end
  }
}

# STITCH
set gate_master [[ord::get_db] findMaster NOR2x1_ASAP7_75t_R]
set register_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
set enable_registers {}
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set latches 0
set index 0
foreach ports $scan_chains members $chains {
  lassign $ports in_port out_port
  set net [[$block findBTerm $in_port] getNet]
  set previous ""
  foreach flop $members {
    if {$previous ne "" && [scan_clock_root [[$previous findITerm CLK] getNet]] ne [scan_clock_root [[$flop findITerm CLK] getNet]]} {
      # Lockup latch, open while the launching clock is low, where the chain changes domain.
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$latches]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block scan_lockup_${latches}_net]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      incr latches
    }
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_[$flop getId]]
      $output connect $net
    }
    set previous $flop
  }

  # ENABLE REGISTER
  # The gate takes scan_en from a register, one for each clock that ends a chain and
  # outside every chain, so that no path runs from the scan_en port to scan_out in one
  # shift cycle. scan_out then follows scan_en one clock edge later.
  set clock_net [scan_clock_net [[$previous findITerm CLK] getNet]]
  if {![dict exists $enable_registers $clock_net]} {
    set register [odb::dbInst_create $block $register_master scan_enable_register_[dict size $enable_registers]]
    [$register findITerm D] connect $enable_net
    [$register findITerm CLK] connect $clock_net
    set held [odb::dbNet_create $block scan_enable_held_[dict size $enable_registers]]
    [$register findITerm QN] connect $held
    $register setLocation {*}[$previous getLocation]
    $register setPlacementStatus PLACED
    dict set enable_registers $clock_net $held
  }

  # The chain leaves through a NOR with the register's inverted output, so scan_out is 0
  # outside shift and carries the complement of the last flop's QN.
  set out_net [[$block findBTerm $out_port] getNet]
  set dead {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend dead [$iterm getInst]
      $iterm disconnect
    }
  }
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [dict get $enable_registers $clock_net]
  [$gate findITerm Y] connect $out_net
  $gate setLocation {*}[$previous getLocation]
  $gate setPlacementStatus PLACED

  # The constant that drove scan_out before goes, with whatever fed only it.
  while {[llength $dead]} {
    set inst [lindex $dead 0]
    set dead [lrange $dead 1 end]
    set nets {}
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      lappend nets $net
      if {[$iterm getIoType] eq "OUTPUT" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          lappend drivers [$iterm getInst]
        }
      }
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > [llength $drivers]} {
        continue
      }
      if {[llength $drivers]} {
        lappend dead {*}$drivers
      } else {
        odb::dbNet_destroy $net
      }
    }
  }
  puts [format "scan: chain %d from %s to %s, %d flops" $index $in_port $out_port [llength $members]]
  incr index
}
puts "scan: $latches lockup latches, [dict size $enable_registers] enable registers"
