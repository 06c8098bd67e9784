source flow/common/liberty.tcl
source flow/top/lane_views.tcl
source flow/top/fast_views.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
source flow/common/timing.tcl
source flow/eco/common.tcl
define_scene func_ff -mode func -liberty $fast_libs
define_scene shift_ff -mode shift -liberty $shift_fast_libs
set_mode func
set_routing_layers -signal M2-M7 -clock M6-M7

# The released wires, so that the chains can be spliced by clock arrival.
read_spef $::env(ECO_START_SPEF)
source $::env(RESULTS)/patch.tcl
set block [ord::get_db_block]
set db [ord::get_db]

proc eco_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      incr count
    }
  }
  return $count
}

proc eco_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# FILL
# Fill goes before the new cells are placed and comes back after routing.
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}

# REGISTERS
# A released register keeps its instance and loses its old data cone. An added one is
# made as its kit scan twin under the synthesized name; its scan input is spliced into a
# chain later.
set old_inputs {}
set added_registers {}
foreach entry $eco_registers {
  lassign $entry name master state d_net clock_net q_net reason
  set inst [$block findInst $name]
  if {$state eq "released"} {
    if {$inst eq "NULL"} {
      error "eco: released register $name is not in the database"
    }
    set iterm [$inst findITerm D]
    lappend old_inputs [[$iterm getNet] getName]
    $iterm disconnect
    continue
  }
  if {$inst ne "NULL"} {
    error "eco: added register $name is already in the database"
  }
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> edge size vt]} {
    error "eco: $name is a $master, which has no scan twin"
  }
  # The database keeps a netlist name's brackets escaped, as the released registers have
  # them; unescaped, the timer reads the name as a bus bit and misses its parasitics.
  set db_name [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt] $db_name]
  lappend added_registers $inst
}

# NETS
# Nets inside the cones are made anew. A cone input is the net on the same pin of the
# same cell in the database; a port is taken after its input buffer.
set nets [dict create]
foreach entry $eco_boundary {
  lassign $entry netlist_net kind name pin
  if {$kind eq "port"} {
    set net [[$block findBTerm $name] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
    if {[llength $loads] == 1} {
      set buffer [[lindex $loads 0] getInst]
      if {[string match BUF* [[$buffer getMaster] getName]]} {
        set net [[$buffer findITerm Y] getNet]
      }
    }
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: cone input $name/$pin is not in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $name has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block eco_net_[dict size $nets]]
      $iterm connect $net
    }
  }
  dict set nets $netlist_net $net
}

proc eco_net {netlist_net} {
  global nets block
  if {![dict exists $nets $netlist_net]} {
    dict set nets $netlist_net [odb::dbNet_create $block eco_net_[dict size $nets]]
  }
  dict get $nets $netlist_net
}

# GATES
set added_gates {}
foreach entry $eco_gates {
  lassign $entry name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] eco_[string trim $name _]]
  if {$inst eq "NULL"} {
    error "eco: could not make $name ($master)"
  }
  foreach {pin netlist_net} $connections {
    [$inst findITerm $pin] connect [eco_net $netlist_net]
  }
  lappend added_gates $inst
}
foreach entry $eco_registers {
  lassign $entry name master state d_net clock_net q_net reason
  set inst [$block findInst $name]
  [$inst findITerm D] connect [eco_net $d_net]
  if {$state eq "added"} {
    [$inst findITerm QN] connect [eco_net $q_net]
  }
}

# SWEEP
# Gates left without loads are removed, back through their inputs, until every cell
# drives something again. Registers, macros and the clock tree stay.
set swept {}
set lost_loads [dict create]
set work $old_inputs
while {[llength $work]} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [eco_loads $net] > 0} {
    continue
  }
  set iterm [eco_driver $net]
  if {$iterm eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || [regexp {^(DFF|SDF|DLL|ICG|TAPCELL)} $master] || [$inst isDoNotTouch]} {
    continue
  }
  set busy 0
  foreach output [$inst getITerms] {
    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" && [eco_loads [$output getNet]] > 0} {
      set busy 1
    }
  }
  if {$busy} {
    continue
  }
  set inputs {}
  foreach pin [$inst getITerms] {
    set pin_net [$pin getNet]
    if {$pin_net ne "NULL" && ![$pin_net isSpecial] && [$pin getIoType] eq "INPUT"} {
      lappend inputs [$pin_net getName]
    }
  }
  lappend swept [list [$inst getName] $master]
  foreach name $inputs {
    dict set lost_loads $name 1
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend work {*}$inputs
}
puts "eco: [llength $swept] gates swept"

# FIRST PLACES
# Each new cell starts at the mean of the cells that it connects to, over a few rounds,
# and the legalizer then finds free sites near there. Nets of more than 40 pins say
# little about where a cell belongs and are left out, but for the last rounds, which
# place the few cells that have no other nets.
set movable [concat $added_gates $added_registers]
set eco_places [dict create]
foreach inst $movable {
  dict set eco_places [$inst getName] [list 0 0 0]
}
for {set round 0} {$round < 40} {incr round} {
  set limit [expr {$round < 30 ? 40 : 100000}]
  set next [dict create]
  foreach inst $movable {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $limit} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set name [$neighbour getName]
        if {[dict exists $eco_places $name]} {
          lassign [dict get $eco_places $name] px py known
          if {!$known} {
            continue
          }
        } else {
          lassign [eco_center $neighbour] px py
        }
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        incr count
      }
    }
    lassign [dict get $eco_places [$inst getName]] px py known
    if {$count && ($limit == 40 || !$known)} {
      dict set next [$inst getName] [list [expr {round($x / $count)}] [expr {round($y / $count)}] 1]
    } else {
      dict set next [$inst getName] [dict get $eco_places [$inst getName]]
    }
  }
  set eco_places $next
}
foreach inst $movable {
  lassign [dict get $eco_places [$inst getName]] x y known
  if {!$known} {
    error "eco: no place found for [$inst getName]"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# CLOCK AND SCAN ENABLE OF ADDED REGISTERS
# The clock pin goes on the leaf net of the nearest released register that synthesis
# clocked from the same net, and the scan enable on that register's enable net.
foreach entry $eco_registers {
  lassign $entry name master state d_net clock_net q_net reason
  if {$state ne "added"} {
    continue
  }
  set inst [$block findInst $name]
  lassign [eco_center $inst] x y
  set best ""
  foreach twin [dict get $eco_clock_twins $clock_net] {
    set other [$block findInst $twin]
    if {$other eq "NULL" || [[$other findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    lassign [eco_center $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $other
      set nearest $distance
    }
  }
  if {$best eq ""} {
    error "eco: no clock leaf for $name"
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  set enable [$best findITerm SE]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
    error "eco: [$best getName] has no scan enable to share with $name"
  }
  [$inst findITerm SE] connect [$enable getNet]
  puts "eco: $name clocked from [[[$best findITerm CLK] getNet] getName] beside [$best getName]"
}

# SPARE CELLS AND CHAINS
source flow/eco/spares.tcl

# PLACE
# The global placer then places the new cells from those first places, timing-driven,
# with every start cell and every spare locked, and the legalizer finds their sites. The
# start cells and the nets that the patch left alone are held, since the placer's own
# design repair would otherwise buffer them.
set held_cells {}
set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $eco_places [$inst getName]]} {
    eco_add_nets touched $inst
  } else {
    lappend held_cells [$inst getName]
  }
}
set hold [eco_hold $held_cells $touched]
global_connect
estimate_parasitics -placement
global_placement -incremental -timing_driven -density 0.65
detailed_placement
eco_free $hold
eco_unlock $hold
check_placement

# MARKS
# Later stages repair and reroute only what the patch made or changed: the new cells'
# nets and the nets that lost a load.
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    odb::dbBoolProperty_create $inst eco_cell 1
  }
}
foreach name [dict keys $lost_loads] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    odb::dbBoolProperty_create $net eco_touched 1
  }
}

# LISTS
set out [open $::env(RESULTS)/swept.txt w]
foreach entry $swept {
  puts $out [join $entry " "]
}
close $out
set out [open $::env(RESULTS)/added.txt w]
foreach inst $movable {
  puts $out "[$inst getName] [[$inst getMaster] getName]"
}
close $out
puts "eco: [llength $added_gates] gates and [llength $added_registers] registers added, [llength $swept] gates swept"

write_db $::env(RESULTS)/1_patch.odb
