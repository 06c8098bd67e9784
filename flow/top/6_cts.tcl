source flow/common/liberty.tcl
source tools/hooks.tcl
source flow/top/lane_views.tcl
source flow/top/fast_views.tcl
read_db $::env(RESULTS)/5_place.odb
source flow/common/timing.tcl
define_scene func_ff -mode func -liberty $fast_libs
define_scene shift_ff -mode shift -liberty $shift_fast_libs
set_mode func
set_routing_layers -signal M2-M7 -clock M6-M7
source flow/common/hold_cells.tcl
source flow/common/port_buffers.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# CLOCK ROOTS
set roots {}
foreach mux {u_clock_mux_dsp u_clock_mux_obs u_clock_mux_apb} {
  dict set roots $mux [[[$block findInst $mux.u_mux] findITerm Y] getNet]
}
set dsp_root [dict get $roots u_clock_mux_dsp]

# MEMORY CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, which clocks them far
# from their flops. Each SRAM clock pin is taken off before the tree and then gets a leaf
# buffer of its own beside that of the nearest register of its clock. On the register's
# leaf net, the 25 fF of the pin would make that leaf late.
set memory_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "iqc_lane"} {
    continue
  }
  foreach pin {clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set place [pin_centre $iterm]
    set nearest ""
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getName] ne "CLK" || ![string match *DFF* [[[$other getInst] getMaster] getName]] &&
          ![string match SDF* [[[$other getInst] getMaster] getName]]} {
        continue
      }
      set gap [distance $place [pin_centre $other]]
      if {$nearest eq "" || $gap < $best} {
        set nearest $other
        set best $gap
      }
    }
    lappend memory_pins $iterm $nearest
    $iterm disconnect
  }
}
puts "clock: [expr {[llength $memory_pins] / 2}] memory clock pins off the tree"

# LANE CLOCK PINS
# The lanes take clk_dsp from an H-tree of their own, built below, so they leave the
# root net before the tree builder sees it.
set lane_pins {}
foreach iterm [$dsp_root getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "iqc_lane"} {
    lappend lane_pins $iterm
  }
}
foreach iterm $lane_pins {
  $iterm disconnect
}

# H-TREE
# The lanes' clock pins sit on their east edges at mid height. A column buffer in the row
# channel, east of each column's pins, drives the north and south lane of the column. Two
# pair buffers, each halfway between two columns, and a centre buffer halfway between the
# pairs make the H, and a trunk of buffers runs to the centre along the row channel from
# the clock mux on the east.
proc clock_buffer {name input place {master BUFx12_ASAP7_75t_L}} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  # The net takes its own name, since a netlist cannot give a cell and a net one name.
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $place 0] - [$master getWidth] / 2}] [expr {[lindex $place 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::tree_cells $inst
  lappend ::tree_nets $output
  return $output
}

set tree_cells {}
set tree_nets {}
set columns {}
foreach iterm $lane_pins {
  lassign [pin_centre $iterm] x y
  dict lappend columns $x $iterm
}
set column_x [lsort -integer [dict keys $columns]]
if {[llength $column_x] != 4} {
  error "clock: lane pins in [llength $column_x] columns, not 4"
}
set pin_y [lsort -integer [lmap iterm $lane_pins { lindex [pin_centre $iterm] 1 }]]
set middle [expr {([lindex $pin_y 0] + [lindex $pin_y end]) / 2}]
set offset [expr {round(3.0 * $dbu)}]
set taps [lmap x $column_x { expr {$x + $offset} }]
set pairs [list [expr {([lindex $taps 0] + [lindex $taps 1]) / 2}] [expr {([lindex $taps 2] + [lindex $taps 3]) / 2}]]
set centre [expr {([lindex $pairs 0] + [lindex $pairs 1]) / 2}]

set mux_place [pin_centre [[$block findInst u_clock_mux_dsp.u_mux] findITerm Y]]
set trunk_length [expr {[lindex $mux_place 0] - $centre}]
set trunk_count [expr {int(ceil($trunk_length / (75.0 * $dbu))) - 1}]
set trunk_y [expr {$middle + round(3 * 0.27 * $dbu)}]
set net $dsp_root
for {set index 0} {$index < $trunk_count} {incr index} {
  set x [expr {[lindex $mux_place 0] - ($index + 1) * $trunk_length / ($trunk_count + 1)}]
  set net [clock_buffer clk_dsp_trunk_$index $net [list $x $trunk_y]]
}
set centre_net [clock_buffer clk_dsp_htree_centre $net [list $centre $middle]]
foreach pair $pairs side {0 1} {
  set pair_net [clock_buffer clk_dsp_htree_pair_$side $centre_net [list $pair $middle]]
  foreach column [lrange $column_x [expr {2 * $side}] [expr {2 * $side + 1}]] {
    set index [lsearch $column_x $column]
    set column_net [clock_buffer clk_dsp_htree_column_$index $pair_net [list [lindex $taps $index] $middle]]
    foreach iterm [dict get $columns $column] {
      $iterm connect $column_net
    }
  }
}
puts "clock: H-tree of [llength $tree_cells] buffers, $trunk_count in the trunk"

# CLK_OBS TRUNK
# clk_obs enters on the east edge at the height of the north strip, and its mux moves
# beside the pin. A trunk of buffers runs from there west along the strip to the west
# block, where the loopback registers sit (all of clk_obs lies west of the array's
# middle), and the tree builder makes their tree from the trunk's end. The trunk itself
# gets no tree and no repair: the builder would hang it on a leaf of a tree of its own,
# and design repair strung four slew buffers along it.
set obs_root [dict get $roots u_clock_mux_obs]
set obs_mux [$block findInst u_clock_mux_obs.u_mux]
set obs_pin [[lindex [[$block findBTerm clk_obs] getBPins] 0] getBBox]
set strip_y [expr {([$obs_pin yMin] + [$obs_pin yMax]) / 2}]
set array_west [tcl::mathfunc::min {*}[lmap iterm $lane_pins { [[$iterm getInst] getBBox] xMin }]]
set array_east [tcl::mathfunc::max {*}[lmap iterm $lane_pins { [[$iterm getInst] getBBox] xMax }]]
$obs_mux setLocation [expr {[$obs_pin xMin] - round(4.0 * $dbu)}] $strip_y
$obs_mux setDoNotTouch 0
$obs_mux swapMaster [[ord::get_db] findMaster [regsub {_ASAP7_75t_[LR]$} [[$obs_mux getMaster] getName] _ASAP7_75t_SL]]
lappend tree_cells $obs_mux

set obs_sinks [lmap iterm [$obs_root getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
foreach iterm $obs_sinks {
  if {[lindex [pin_centre $iterm] 0] > ($array_west + $array_east) / 2} {
    error "clock: [[$iterm getInst] getName] takes clk_obs east of the array's middle"
  }
  $iterm disconnect
}

# Segments of up to 150 um on M6 and M7 cost less than a buffer more: at 85 um the trunk
# took 34 ps a stage.
set obs_start [expr {[$obs_pin xMin] - round(6.0 * $dbu)}]
set obs_length [expr {$obs_start - $array_west}]
set obs_count [expr {int(ceil($obs_length / (150.0 * $dbu)))}]
lappend tree_nets $obs_root
set net $obs_root
for {set index 0} {$index <= $obs_count} {incr index} {
  set x [expr {$obs_start - $index * $obs_length / $obs_count}]
  set net [clock_buffer clk_obs_trunk_$index $net [list $x $strip_y] BUFx24_ASAP7_75t_SL]
}
set obs_west $net
set tree_nets [lrange $tree_nets 0 end-1]
foreach iterm $obs_sinks {
  $iterm connect $obs_west
}
puts "clock: clk_obs trunk of [expr {$obs_count + 1}] buffers to [llength $obs_sinks] registers"

# The trees' buffers are legalized once and then stay where they are, so that later
# repairs cannot push them off their places.
detailed_placement
foreach inst $tree_cells {
  $inst setPlacementStatus FIRM
  set_dont_touch [$inst getName]
}
foreach net $tree_nets {
  set_dont_touch [$net getName]
}

# REGISTER TREES
# Clock nets run on M6 and M7, whose resistance is about 60% of M4's and M5's, and the
# builder may take buffers up to BUFx24 for the long wires. It balances the clk_dsp
# registers against the time behind the H-tree's trunk, the lanes' own insertion
# included, and would spend skew on timing unless it is bounded.
set_wire_rc -clock -layers {M6 M7}
estimate_parasitics -placement
clock_tree_bounded 20 50 -clk_nets [list $dsp_root [dict get $roots u_clock_mux_apb] $obs_west] -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
report_cts -out_file $::env(RESULTS)/6_cts_tree.rpt

# CLK_OBS IN SLVT
# clk_obs crosses the die from its east pin to the loopback block, about 460 um, in eight
# stages. Its mux, trunk and tree take the SLVT flavour of the same cells, about 7 ps less a
# stage at SS, and the trunk's nets get the tree's double spacing. Every clk_obs register
# moves alike, and the port delays count from their mean arrival.
set obs_tree {}
set nets [list $obs_west]
while {[llength $nets]} {
  set nets [concat {*}[lmap net $nets {
    lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      lappend obs_tree $inst
      [$inst findITerm Y] getNet
    }
  }]]
}
foreach inst $obs_tree {
  $inst swapMaster [[ord::get_db] findMaster [regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] _ASAP7_75t_SL]]
}
set rule [$obs_west getNonDefaultRule]
foreach index {0 1 2} {
  [$block findNet clk_obs_trunk_${index}_net] setNonDefaultRule $rule
}
puts "clock: [llength $obs_tree] clk_obs tree buffers in SLVT, trunk nets on [$rule getName]"

# MEMORY CLOCKS ON THE REGISTER TREE
# An SRAM's two clock pins stand a row apart, so their leaf buffers were legalized into
# neighbouring rows that share a rail, and two of them, 51 uW together once repaired to
# BUFx24, read 1.7 mV more drop than the rows around them. A buffer that would stand within
# two rows of another memory leaf is put three rows from it, so that no two share a rail.
set index 0
set leaf_places {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {iterm register} $memory_pins {
  set leaf [[lindex [lmap driver [[$register getNet] getITerms] {
    expr {[$driver getIoType] eq "OUTPUT" ? $driver : [continue]}
  }] 0] getInst]
  set buffer [odb::dbInst_create $block [$leaf getMaster] clk_memory_leaf_$index]
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  set net [odb::dbNet_create $block clk_memory_leaf_${index}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [pin_centre $iterm] x y
  foreach place $leaf_places {
    lassign $place other_x other_y
    if {abs($x - $other_x) < [[$buffer getMaster] getWidth] && abs($y - $other_y) < 2 * $row_height} {
      set y [expr {$y < $other_y ? $other_y - 3 * $row_height : $other_y + 3 * $row_height}]
    }
  }
  lappend leaf_places [list $x $y]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}

# PORT BUDGETS
# Port delays count from the mean clock arrival once the tree stands, so the constraints
# are read again.
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
estimate_parasitics -placement

# SHIFT CLOCK BALANCE
# In shift mode scan_clk reaches every domain through its clock mux, and the pclk and
# clk_obs trees are shallower than that of clk_dsp. Paths between the domains would then
# take hold buffers worth the difference at FF, which cost about twice as much at SS on
# the crossings' functional bounds. A chain of buffers on scan_clk ahead of each shallow
# mux delays that tree in shift mode alone, to the mean arrival of the clk_dsp registers.
proc shift_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene shift_ff -digits 3 $pin}
    set at [string first "(scan_clk ^) r " $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + 15}] end] %f:%f early late] == 2} {
      set total [expr {$total + ($early + $late) / 2}]
      incr count
    }
  }
  if {!$count} {
    error "clock: no scan_clk arrival at [llength $pins] register clock pins"
  }
  expr {$total / $count}
}

set_mode func
foreach clock {clk_dsp clk_obs pclk} {
  set pins [all_registers -rise_clock $clock -clock_pins -edge_triggered]
  set step [expr {max(1, [llength $pins] / 400)}]
  set balance_pins($clock) {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend balance_pins($clock) [lindex $pins $index]
  }
}
set_mode shift
foreach clock {clk_dsp clk_obs pclk} {
  set shift_mean($clock) [shift_arrival $balance_pins($clock)]
}
puts [format "clock: shift-mode mean arrivals at FF before balance: clk_dsp %.1f, clk_obs %.1f, pclk %.1f ps" \
  $shift_mean(clk_dsp) $shift_mean(clk_obs) $shift_mean(pclk)]

# A BUFx4 that drives the next one takes about 17 ps at FF with its wire.
set scan_net [[[$block findInst u_clock_mux_dsp.u_mux] findITerm A1] getNet]
foreach {clock mux} {pclk u_clock_mux_apb clk_obs u_clock_mux_obs} {
  set count [expr {int(round(($shift_mean(clk_dsp) - $shift_mean($clock)) / 17.0))}]
  if {$count < 1} {
    continue
  }
  set mux_cell [$block findInst $mux.u_mux]
  set held [$mux_cell isDoNotTouch]
  $mux_cell setDoNotTouch 0
  set iterm [$mux_cell findITerm A1]
  if {[$iterm getNet] ne $scan_net} {
    error "clock: $mux takes scan_clk from [[$iterm getNet] getName], not from [$scan_net getName]"
  }
  set place [pin_centre $iterm]
  $iterm disconnect
  set net $scan_net
  for {set index 0} {$index < $count} {incr index} {
    set net [clock_buffer scan_clk_${clock}_delay_$index $net $place BUFx4_ASAP7_75t_R]
  }
  $iterm connect $net
  $mux_cell setDoNotTouch $held
  for {set index 0} {$index < $count} {incr index} {
    set_dont_touch scan_clk_${clock}_delay_$index
    set_dont_touch scan_clk_${clock}_delay_${index}_net
  }
  set chain($clock) $count
}
estimate_parasitics -placement
foreach clock {clk_dsp clk_obs pclk} {
  set shift_mean($clock) [shift_arrival $balance_pins($clock)]
}
puts [format "clock: shift-mode mean arrivals at FF after %d pclk and %d clk_obs delay buffers: clk_dsp %.1f, clk_obs %.1f, pclk %.1f ps" \
  [expr {[info exists chain(pclk)] ? $chain(pclk) : 0}] [expr {[info exists chain(clk_obs)] ? $chain(clk_obs) : 0}] \
  $shift_mean(clk_dsp) $shift_mean(clk_obs) $shift_mean(pclk)]
set_mode func

# Port delays count from the new arrivals.
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
estimate_parasitics -placement

# SCHEDULED OFFSETS
# TOP_OFFSETS may name a file that gives register groups a later clock than the balanced
# tree, ahead of repair. Port delays then count from the new mean arrivals.
if {[info exists ::env(TOP_OFFSETS)] && $::env(TOP_OFFSETS) ne ""} {
  source $::env(TOP_OFFSETS)
  read_sdc -mode func $::env(FUNC_SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  estimate_parasitics -placement
}

# REPAIR
# Design and setup repair also put in hold buffers where a mode that met hold misses, so
# the cells named holdN are counted from before them.
source flow/top/hold_margins.tcl
set before [instance_names]
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 8
puts "hold cells: [mark_hold_cells [concat $before [lsearch -all -inline -regexp -not [instance_names] {^hold[0-9]+$}]]] added"
foreach {mode value pins} $hold_margins {
  set_mode $mode
  unset_clock_uncertainty -hold $pins
}
set_mode func

# LEGAL PLACEMENT
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
set stage 6_cts
source flow/common/stage_reports.tcl
source flow/top/clock_report.tcl
write_db $::env(RESULTS)/6_cts.odb
