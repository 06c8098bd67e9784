# SPARE CELLS
# The 1.1 groups, kinds and number of sets, put in after the first global placement so
# that the timing pass spreads them and the chains take the spare flops.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# GROUPS
# Each group takes the cells whose names match its pattern, in this order, and is placed
# at their median.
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
  if {[[$inst getMaster] getType] ne "CORE"} {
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
    error "spares: no cell matches group $group ($pattern)"
  }
  set xs {}
  set ys {}
  set weight 0.0
  foreach inst [dict get $members $group] {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    set master [$inst getMaster]
    set weight [expr {$weight + double([$master getWidth]) * [$master getHeight]}]
  }
  set middle [expr {[llength $xs] / 2}]
  dict set places $group [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
  dict set weights $group $weight
  set weight_total [expr {$weight_total + $weight}]
}

# SPARE SETS
# The kinds of a 1.1 set. HB4xp67 is on the dont-use list, which binds the tools and not a
# cell wired by hand.
set spare_set {
  INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R OA22x2_ASAP7_75t_R
  XOR2x1_ASAP7_75t_R HB4xp67_ASAP7_75t_R SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
}

# Sets go to the groups by the area of their cells, at least one to each. The total is
# release 1.1's 32 sets, which were 1% of the finished top's cell area; at this stage the
# top holds only about two thirds of its final cells, so its own area would give too few.
set set_total 32
set sets [dict create]
dict for {group weight} $weights {
  dict set sets $group [expr {max(1, int(round($set_total * $weight / $weight_total)))}]
}

# CLOCK AND SCAN ENABLE
# A spare flop hangs on the clk_dsp root, so that the tree builder and the chains take it
# as any other clk_dsp flop, and on the scan enable as the swapped flops do.
set dsp_root [[[$block findInst u_clock_mux_dsp.u_mux] findITerm Y] getNet]
set enable_net [[$block findBTerm scan_en] getNet]

# CELLS
# Every input is tied low by the group's own tie cell, and outputs stay open. The gates
# are dont_touch; the flops are not, since a dont_touch flop stops the tree builder.
set count 0
set flops 0
set area 0.0
foreach {group pattern} $groups {
  lassign [dict get $places $group] x y
  set masters [concat TIELOx1_ASAP7_75t_R [lrepeat [dict get $sets $group] {*}$spare_set]]
  set index 0
  foreach name $masters {
    set master [[ord::get_db] findMaster $name]
    set inst [odb::dbInst_create $block $master spare_${group}_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$index == 0} {
      set tie [odb::dbNet_create $block spare_${group}_low]
      [$inst findITerm L] connect $tie
    } elseif {[string match SDFH* $name]} {
      [$inst findITerm D] connect $tie
      [$inst findITerm CLK] connect $dsp_root
      [$inst findITerm SE] connect $enable_net
      incr flops
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          $iterm connect $tie
        }
      }
      $inst setDoNotTouch 1
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr count
    incr index
  }
}
global_connect
puts [format "spares: %d cells of %.1f um2 in %d groups, %d scan flops on clk_dsp" $count $area [dict size $places] $flops]
