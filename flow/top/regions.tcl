# Synthesis keeps the unit's name on registers and wrapped cells only. Each of these is
# held to its unit's block of the floorplan, and every other cell joins the block that
# most of its neighbours belong to. Nets with many pins (clocks, resets, enables) say
# little about where a cell belongs, so they count only for cells that no small net
# reaches.
set unit_regions {
  u_window north
  dac_q south
  u_engine west
  u_lb_capture west
  u_dac_capture west
  u_apb_slave east
  u_regs east
  u_tap_banks east
  u_tap_loader east
  u_irq_sync east
  irq_q east
  cap_complete_q east
  u_clock_mux_dsp east
  u_clock_mux_obs east
  u_clock_mux_apb east
  u_reset_sync_dsp east
  u_reset_sync_obs west
  u_reset_sync_apb east
}
set block [ord::get_db_block]

# BLOCKS OF THE FLOORPLAN
# The lane array's outline and the core give the four blocks around the array.
set core [$block getCoreArea]
set array_left 1e12
set array_bottom 1e12
set array_right 0
set array_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "iqc_lane"} {
    set box [$inst getBBox]
    set array_left [expr {min($array_left, [$box xMin])}]
    set array_bottom [expr {min($array_bottom, [$box yMin])}]
    set array_right [expr {max($array_right, [$box xMax])}]
    set array_top [expr {max($array_top, [$box yMax])}]
  }
}
set region_boxes [dict create \
  west [list [$core xMin] [$core yMin] $array_left [$core yMax]] \
  east [list $array_right [$core yMin] [$core xMax] [$core yMax]] \
  north [list $array_left $array_top $array_right [$core yMax]] \
  south [list $array_left [$core yMin] $array_right $array_bottom]]

# NAMED CELLS
set cells {}
set label [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  lappend cells $inst
  if {[regexp {^([A-Za-z0-9_]+)} [$inst getName] -> unit] && [dict exists $unit_regions $unit]} {
    dict set label $inst [dict get $unit_regions $unit]
  }
}

# SPREAD THROUGH THE LOGIC
# A cell takes the block that most of its labelled neighbours have, round after round,
# first over small nets and then, for cells that only large nets reach, over all nets.
proc spread {cells limit} {
  upvar label label
  set neighbours [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set iterms [$net getITerms]
    if {[$net getSigType] ne "SIGNAL" || [llength $iterms] > $limit} {
      continue
    }
    set insts [lmap iterm $iterms { $iterm getInst }]
    foreach inst $insts {
      dict lappend neighbours $inst {*}$insts
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    set found {}
    foreach inst $cells {
      if {[dict exists $label $inst] || ![dict exists $neighbours $inst]} {
        continue
      }
      set votes [dict create]
      foreach other [dict get $neighbours $inst] {
        if {[dict exists $label $other]} {
          dict incr votes [dict get $label $other]
        }
      }
      if {[dict size $votes]} {
        lappend found $inst [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
        set changed 1
      }
    }
    dict for {inst region} $found {
      dict set label $inst $region
    }
  }
}
spread $cells 16
spread $cells 100000

# CELLS AT THE PORTS
# A cell that only ports reach, such as a tie or a buffer at an output, joins the block
# nearest to its port.
foreach inst $cells {
  if {[dict exists $label $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![llength [$net getBTerms]]} {
      continue
    }
    set pin [[lindex [$net getBTerms] 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest ""
    dict for {name box} $region_boxes {
      lassign $box x0 y0 x1 y1
      set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $name
        set best $distance
      }
    }
    dict set label $inst $nearest
    break
  }
}

# REGIONS
# A region holds its members and lets other cells in, so buffers and unlabelled cells
# may still sit where their nets want them.
dict for {name box} $region_boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { expr {int($value)} }]
  dict set groups $name [odb::dbGroup_create $region $name]
}
set counts [dict create]
dict for {inst region} $label {
  [dict get $groups $region] addInst $inst
  dict incr counts $region
}
puts "regions: [llength $cells] cells, members $counts"
