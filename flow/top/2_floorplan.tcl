source flow/common/liberty.tcl
source flow/common/lef.tcl
read_lef $::env(LANE_LEF)
source flow/top/lane_views.tcl
read_verilog $::env(RESULTS)/1_synth.v
link_design $::env(DESIGN)
source flow/common/timing.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height 0.270
set site_width 0.054

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc macros_of {master_name} {
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend named [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }]
}

proc floor_to {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc ceil_to {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

proc bus_bits {name first count} {
  set bits {}
  for {set i $first} {$i < $first + $count} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# LANE ARRAY
# Lane corners sit on steps of 0.576 um in x and 0.192 um in y, common multiples of the M3
# to M7 pitches, so that the pins of all eight copies land on the top's tracks and the M6
# tracks that each lane leaves to the top (one in three) line up with the top's own.
set lanes [macros_of iqc_lane]
if {[llength $lanes] != 8} {
  error "expected 8 lanes, found [llength $lanes]"
}
lassign [master_size iqc_lane] lane_width lane_height
set lane_step_x 0.576
set lane_step_y 0.192
set channel_limit 12.0

set column_pitch [floor_to [expr {$lane_width + $channel_limit}] $lane_step_x]
set row_pitch [floor_to [expr {$lane_height + $channel_limit}] $lane_step_y]
set column_channel [expr {$column_pitch - $lane_width}]
set row_channel [expr {$row_pitch - $lane_height}]
set array_width [expr {3 * $column_pitch + $lane_width}]
set array_height [expr {$row_pitch + $lane_height}]

# SIDE BLOCKS AND STRIPS
# Each side block holds its SRAMs in two columns, each column with a pin channel of 14.5 um
# on the side that its pins face. Rows narrower than 14 um get no tap, so no channel that
# holds rows is narrower. The wider of the two needs sets both side blocks, and the strips
# are as high as the 2.5:1 outline then asks, or as the tallest macro column with a pin
# channel's height above and below it. Each side keeps 2 um more for the placement grids.
lassign [master_size fakeram_256x64] bank_width bank_height
lassign [master_size fakeregfile_128x64] loop_width loop_height
lassign [master_size fakeram7_128x64] dac_width dac_height
set pin_channel 14.5
set side_min [expr {max(2 * $bank_width, $loop_width + $dac_width) + 2 * $pin_channel + 2.0}]
set column_max [expr {3 * max($bank_height, $loop_height, $dac_height) + 2 * $pin_channel}]
set margin 1.08
set ratio 2.5
set strip_min 20.0

set strip [expr {(($array_width + 2 * $side_min + 2 * $margin) / $ratio - 2 * $margin - $array_height) / 2}]
set strip [expr {max($strip, $strip_min, ($column_max - $array_height) / 2)}]
set core_height [ceil_to [expr {$array_height + 2 * $strip}] $row_height]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [ceil_to [expr {$ratio * $die_height}] $site_width]
set core_width [expr {$die_width - 2 * $margin}]

# OUTLINE
# The placed lane's abstract is 58.932 x 48.547 um. On the pin grid its pitches come to
# 70.848 um across and 60.480 um up, which leaves channels of 11.916 and 11.933 um and an
# array of 271.476 x 109.027 um. A side block needs two bank columns of 16.72 um, two pin
# channels and the grid margin, 64.44 um. The 2.5:1 outline then asks for strips of
# 24.91 um, above the 20 um floor and the 22.99 um that the 155 um bank column needs. On
# whole rows the core is 159.030 um high, the die 403.002 x 161.190 um, and the side blocks
# come out at 64.584 um (west) and 64.782 um (east).
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# ROUTING LAYERS
# The top routes M2 to M7, and M8 and M9 carry supply only.
set tech [ord::get_db_tech]
set_routing_layers -signal M2-M7 -clock M4-M7
$block setMinRoutingLayer [[$tech findLayer M2] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer M7] getRoutingLevel]

set core_left $margin
set core_right [expr {$die_width - $margin}]
set core_bottom $margin
set core_top [expr {$die_height - $margin}]
set core_middle [expr {($core_bottom + $core_top) / 2}]

# LANE PLACEMENT
# Column c holds lane 2c in the north row and lane 2c+1 in the south row, all R0.
set array_left [floor_to [expr {$core_left + ($core_width - $array_width) / 2}] $lane_step_x]
set array_bottom [floor_to [expr {$core_middle - $array_height / 2}] $lane_step_y]
set array_right [expr {$array_left + $array_width}]
set array_top [expr {$array_bottom + $array_height}]

foreach lane $lanes index {0 1 2 3 4 5 6 7} {
  set column [expr {$index / 2}]
  set x [expr {$array_left + $column * $column_pitch}]
  set y [expr {$index % 2 == 0 ? $array_bottom + $row_pitch : $array_bottom}]
  place_macro -macro_name [$lane getName] -location [list $x $y] -orientation R0 -exact
}

# TAP BANKS
# Column A is flush with the east core edge and holds three banks, column B holds two. Both
# are centred on the lane array's middle and face their pins west.
set macro_step_x 0.432
set macro_step_y 0.192
set banks [macros_of fakeram_256x64]
set column_a_x [floor_to [expr {$core_right - $bank_width}] $macro_step_x]
set column_b_x [floor_to [expr {$column_a_x - $pin_channel - $bank_width}] $macro_step_x]

# Memories in one column stand at least 0.2 um apart: 48 nm between two banks broke the
# M4 spacing rule at their edges.
set macro_gap 0.2
set bank_pitch [ceil_to [expr {$bank_height + $macro_gap}] $macro_step_y]
set column_a_bottom [floor_to [expr {$core_middle - 1.5 * $bank_pitch}] $macro_step_y]
set column_b_bottom [floor_to [expr {$core_middle - $bank_pitch}] $macro_step_y]

foreach bank $banks index {0 1 2 3 4} {
  if {$index < 3} {
    set location [list $column_a_x [expr {$column_a_bottom + (2 - $index) * $bank_pitch}]]
  } else {
    set location [list $column_b_x [expr {$column_b_bottom + (4 - $index) * $bank_pitch}]]
  }
  place_macro -macro_name [$bank getName] -location $location -orientation R0 -exact
}

# CAPTURE BANKS
# The loopback banks stand flush with the west core edge and the DAC-input banks in a
# second column east of them. Both are mirrored, so that their pins face east: the
# loopback write side sits in the channel between the columns, and the engine, which
# reads both, east of the second.
set loop_x [ceil_to $core_left $macro_step_x]
set dac_x [ceil_to [expr {$loop_x + $loop_width + $pin_channel}] $macro_step_x]
set loop_pitch [ceil_to [expr {$loop_height + $macro_gap}] $macro_step_y]
set dac_pitch [ceil_to [expr {$dac_height + $macro_gap}] $macro_step_y]
set loop_bottom [floor_to [expr {$core_middle - 1.5 * $loop_pitch}] $macro_step_y]
set dac_bottom [floor_to [expr {$core_middle - 1.5 * $dac_pitch}] $macro_step_y]

foreach bank [macros_of fakeregfile_128x64] index {0 1 2} {
  set location [list $loop_x [expr {$loop_bottom + (2 - $index) * $loop_pitch}]]
  place_macro -macro_name [$bank getName] -location $location -orientation MY -exact
}
foreach bank [macros_of fakeram7_128x64] index {0 1 2} {
  set location [list $dac_x [expr {$dac_bottom + (2 - $index) * $dac_pitch}]]
  place_macro -macro_name [$bank getName] -location $location -orientation MY -exact
}

foreach inst [concat $lanes [macros_of fakeram_256x64] [macros_of fakeregfile_128x64] [macros_of fakeram7_128x64]] {
  $inst setPlacementStatus FIRM
}

# CHECKS OF THE OUTLINE
set channels [dict create \
  "east block channel A" [expr {$column_a_x - $column_b_x - $bank_width}] \
  "east block channel B" [expr {$column_b_x - $array_right}] \
  "west block channel A" [expr {$dac_x - $loop_x - $loop_width}] \
  "west block channel B" [expr {$array_left - $dac_x - $dac_width}]]
dict for {name value} $channels {
  if {$value < $pin_channel} {
    error [format "%s is %.2f um, less than %.2f um" $name $value $pin_channel]
  }
}
if {abs($die_width / $die_height - $ratio) > 0.01 * $ratio} {
  error "outline ratio [expr {$die_width / $die_height}] is not within 1% of $ratio"
}

# ROWS AND HALOS
# Rows stop 2 um short of every macro, and the lane channels take repeaters and clock buffers
# only: soft blockages keep the global placer's logic out and let later buffers in.
cut_rows -halo_width_x 2 -halo_width_y 2

for {set column 0} {$column < 3} {incr column} {
  set x [expr {$array_left + $column * $column_pitch + $lane_width}]
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x] [ord::microns_to_dbu $array_bottom] \
                  [ord::microns_to_dbu [expr {$x + $column_channel}]] [ord::microns_to_dbu $array_top]]
  $blockage setSoft
}
set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $array_left] \
                [ord::microns_to_dbu [expr {$array_bottom + $lane_height}]] \
                [ord::microns_to_dbu $array_right] [ord::microns_to_dbu [expr {$array_bottom + $row_pitch}]]]
$blockage setSoft

# PINS
# Samples of lanes 2c and 2c+1 enter above column c and leave below it. Loopback enters on
# the west, APB, clocks, resets and test on the east, with clk_dsp at mid height where
# the trunk to the array starts and clk_obs at the height of the north strip, along which
# its trunk runs west. Side pins use M6, which passes over the macros that are flush with
# the west and east core edges.
for {set column 0} {$column < 4} {incr column} {
  set left [expr {$array_left + $column * $column_pitch}]
  set span [format "%.3f-%.3f" $left [expr {$left + $lane_width}]]
  set_io_pin_constraint -pin_names [bus_bits smp_data [expr {48 * $column}] 48] -region top:$span -group -order
  set_io_pin_constraint -pin_names [bus_bits dac_data [expr {48 * $column}] 48] -region bottom:$span -group -order
}
set middle_channel [expr {$array_left + 1 * $column_pitch + $lane_width}]
set_io_pin_constraint -pin_names {smp_valid smp_frame} \
  -region [format "top:%.3f-%.3f" $middle_channel [expr {$middle_channel + $column_channel}]]

set_io_pin_constraint -pin_names [concat [bus_bits lb_data 0 192] lb_valid] -region left:* -group -order

set clock_ports {clk_dsp pclk scan_clk rst_dsp_n rst_obs_n presetn}
set apb_ports [concat psel penable pwrite [bus_bits paddr 0 16] [bus_bits pwdata 0 32] \
                 [bus_bits prdata 0 32] pready pslverr irq]
set scan_width [llength [get_ports scan_in*]]
set test_ports [concat test_mode scan_en [bus_bits scan_in 0 $scan_width] [bus_bits scan_out 0 $scan_width]]
set_io_pin_constraint -pin_names $clock_ports \
  -region [format "right:%.3f-%.3f" [expr {$core_middle - 5}] [expr {$core_middle + 5}]] -group
set north_strip [expr {($array_top + $core_top) / 2}]
set_io_pin_constraint -pin_names clk_obs \
  -region [format "right:%.3f-%.3f" [expr {$north_strip - 1}] [expr {$north_strip + 1}]]
set_io_pin_constraint -pin_names $apb_ports \
  -region [format "right:%.3f-%.3f" [expr {$core_middle + 10}] [expr {$north_strip - 5}]] -group
set_io_pin_constraint -pin_names $test_ports \
  -region [format "right:%.3f-%.3f" [expr {$core_bottom + 5}] [expr {$core_middle - 10}]] -group

# A later grade of the top keeps the released pins, which it reads from the released
# layout (TOP_PINS), so that it replaces that release in place.
if {[info exists ::env(TOP_PINS)] && $::env(TOP_PINS) ne ""} {
  source flow/common/pins_from_def.tcl
  puts "pins: [place_pins_from_def $::env(TOP_PINS)] placed from $::env(TOP_PINS)"
} else {
  place_pins -hor_layers M6 -ver_layers M5 -corner_avoidance 5
}

# SUMMARY
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
}
puts [format "die %.3f x %.3f um, ratio %.4f, core %.3f x %.3f um" \
        $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]
puts [format "lane %.3f x %.3f um, array %.3f x %.3f um at (%.3f, %.3f)" \
        $lane_width $lane_height $array_width $array_height $array_left $array_bottom]
puts [format "channels: columns %.3f um, rows %.3f um; strips: south %.3f um, north %.3f um" \
        $column_channel $row_channel [expr {$array_bottom - $core_bottom}] [expr {$core_top - $array_top}]]
puts [format "side blocks: west %.3f um, east %.3f um" [expr {$array_left - $core_left}] [expr {$core_right - $array_right}]]
dict for {name value} $channels {
  puts [format "%s %.3f um" $name $value]
}
puts [format "macro area %.1f um2, core area %.1f um2" $macro_area [expr {$core_width * $core_height}]]
report_design_area

write_db $::env(RESULTS)/2_floorplan.odb
