read_db $::env(METAL_START)
source flow/eco/common.tcl
source flow/metal/patch.tcl
set block [ord::get_db_block]

# SPARES
# The spare cells of release 1.1 are named spare_GROUP_INDEX; the tie cell of each group
# is index 0, and its net is spare_GROUP_low. The 1.1 repair gave many tied pins a tie
# cell of their own. A spare is free while its output is open (gates) or its D pin is
# driven by a tie cell (flops).
proc spare_kind {inst} {
  regsub {_ASAP7_75t_[RLS]+$} [[$inst getMaster] getName] {} kind
  return $kind
}

proc spare_free {inst} {
  if {[spare_kind $inst] eq "SDFHx1"} {
    set driver [eco_driver [[$inst findITerm D] getNet]]
    return [expr {$driver ne "" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Database names keep the netlist's escapes before brackets.
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [regsub -all {([][])} $name {\\\1}]]
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set free {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_([0-9]+)$} [$inst getName] -> group index] && $index > 0 && [spare_free $inst]} {
    dict lappend free [spare_kind $inst] $inst
  }
}
dict for {kind insts} $free {
  puts "metal: $kind [llength $insts] free"
}

# NETS OF THE PATCH
# A net is an existing net by name, or the output of a patch gate by the gate's name.
set gate_output {}
foreach gate $metal_gates {
  dict set gate_output [lindex $gate 0] metal_[lindex $gate 0]
}

proc patch_net {name} {
  global block gate_output
  if {[dict exists $gate_output $name]} {
    return ""
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal: net $name is not in the database"
  }
  return $net
}

# ANCHORS
# Each gate goes to the free spare of its kind nearest to the mean place of the pins that
# it joins: the drivers of its existing input nets, the pins that it rewires, and the
# anchors of the patch gates next to it, found again a few times over.
set fixed {}
set neighbours {}
foreach gate $metal_gates {
  lassign $gate name kind inputs
  set points {}
  foreach {pin net} $inputs {
    if {[dict exists $gate_output $net]} {
      dict lappend neighbours $name $net
      dict lappend neighbours $net $name
    } else {
      set driver [eco_driver [patch_net $net]]
      if {$driver ne ""} {
        lappend points [center [$driver getInst]]
      }
    }
  }
  dict set fixed $name $points
}
foreach rewire $metal_rewires {
  lassign $rewire inst_name pin net reason
  set inst [find_inst $inst_name]
  if {$inst eq "NULL"} {
    error "metal: rewired cell $inst_name is not in the database"
  }
  if {[dict exists $gate_output $net]} {
    dict set fixed $net [concat [dict get $fixed $net] [list [center $inst]]]
  }
}

set anchor {}
for {set round 0} {$round < 8} {incr round} {
  foreach gate $metal_gates {
    set name [lindex $gate 0]
    set points [dict get $fixed $name]
    if {[dict exists $neighbours $name]} {
      foreach other [dict get $neighbours $name] {
        if {[dict exists $anchor $other]} {
          lappend points [dict get $anchor $other]
        }
      }
    }
    if {[llength $points]} {
      set x 0.0
      set y 0.0
      foreach point $points {
        set x [expr {$x + [lindex $point 0] / [llength $points]}]
        set y [expr {$y + [lindex $point 1] / [llength $points]}]
      }
      dict set anchor $name [list $x $y]
    }
  }
}

# ASSIGNMENT
# In the order of the list, each gate takes the nearest free spare of its kind. A gate
# with a sixth element is placed near that gate or cell instead, as a driver of a long
# net is.
set used {}
foreach gate $metal_gates {
  lassign $gate name kind inputs function near
  if {$near ne "" && [dict exists $used $near]} {
    dict set anchor $name [center [dict get $used $near]]
  } elseif {$near ne ""} {
    error "metal: $name is to be placed near $near, which is not a gate assigned before it"
  }
  if {![dict exists $anchor $name]} {
    error "metal: gate $name joins no placed pin"
  }
  lassign [dict get $anchor $name] x y
  set best ""
  set best_distance 0
  if {[dict exists $free $kind]} {
    foreach inst [dict get $free $kind] {
      lassign [center $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "metal: no free $kind spare for $name"
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  dict set used $name $best
}

# CONNECTIONS
# Every net whose pins change is marked, so that the route stage lays it again.
proc touch {net} {
  if {[odb::dbBoolProperty_find $net metal_touched] eq "NULL"} {
    odb::dbBoolProperty_create $net metal_touched 1
  }
}

proc output_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# The used spare flops come first, so that their output nets carry the patch's names
# before the gates connect to them.
foreach gate $metal_gates {
  lassign $gate name kind
  if {$kind eq "SDFHx1"} {
    set inst [dict get $used $name]
    set net [[$inst findITerm QN] getNet]
    if {[$block findNet [dict get $gate_output $name]] ne "NULL"} {
      error "metal: flop output [dict get $gate_output $name] exists already"
    }
    puts "metal: $name is [$inst getName], output [$net getName] renamed"
    $net rename [dict get $gate_output $name]
  }
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set list [open $::env(RESULTS)/spares_used.txt w]
puts $list "# group instance master x_um y_um gate function"
foreach gate $metal_gates {
  lassign $gate name kind inputs function
  set inst [dict get $used $name]
  $inst setDoNotTouch 0
  foreach {pin net_name} $inputs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "metal: $kind has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      touch $old
      $iterm disconnect
    }
    set net [expr {[dict exists $gate_output $net_name] ? [output_net [dict get $gate_output $net_name]] : [patch_net $net_name]}]
    $iterm connect $net
    touch $net
  }
  if {$kind ne "SDFHx1"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set net [output_net [dict get $gate_output $name]]
        $iterm connect $net
        touch $net
      }
    }
  }
  regexp {^spare_(.+)_[0-9]+$} [$inst getName] -> group
  lassign [center $inst] x y
  puts $list [format "%s %s %s %.3f %.3f %s {%s}" $group [$inst getName] $kind [expr {$x / $dbu}] [expr {$y / $dbu}] $name $function]
}
close $list

foreach rewire $metal_rewires {
  lassign $rewire inst_name pin net_name reason
  set iterm [[find_inst $inst_name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [expr {[dict exists $gate_output $net_name] ? [output_net [dict get $gate_output $net_name]] : [patch_net $net_name]}]
  $iterm connect $net
  touch $net
  puts "metal: $inst_name/$pin now on [$net getName] ($reason)"
}

# SPARES LEFT
# The used spares and those left, with their kit masters, for the picture and the
# integration notes.
set out [open $::env(RESULTS)/used.txt w]
dict for {name inst} $used {
  puts $out "[$inst getName] [[$inst getMaster] getName]"
}
close $out
set left {}
dict for {kind insts} $free {
  foreach inst $insts {
    regexp {^spare_(.+)_[0-9]+$} [$inst getName] -> group
    dict lappend left $group $kind
  }
}
set out [open $::env(RESULTS)/spares_left.txt w]
puts $out "# group: free spares by kind"
foreach group [lsort [dict keys $left]] {
  set counts {}
  foreach kind [lsort [dict get $left $group]] {
    dict incr counts $kind
  }
  puts $out "$group: [join [lmap {kind count} $counts {string cat $count " " $kind}] {, }]"
}
close $out

set count 0
foreach net [$block getNets] {
  if {[odb::dbBoolProperty_find $net metal_touched] ne "NULL"} {
    incr count
  }
}
puts "metal: [dict size $used] spares used, $count nets touched"
write_db $::env(RESULTS)/1_rewire.odb
