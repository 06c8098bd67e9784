source flow/common/liberty.tcl
source flow/top/lane_views.tcl
read_db $::env(RESULTS)/2_floorplan.odb
source flow/common/timing.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 feed the cells, M5 and M6 join them to the mesh, M7 crosses the lanes and
# picks up their M6 straps, and M8 and M9, which carry supply only, spread the current from
# the source points. The M9 straps are the block's supply pins. M7 straps stand every
# 5.4 um: at 10.8 um, a 14.5 um pin channel beside an SRAM column held a single M7 strap
# of each rail, and cells there fed over 7 um of M6 read 5 mV more drop than their
# neighbours. M8 and M9 straps are 1.92 um wide, under the rules' 2 um, so that each rail
# covers 30% of both layers: with 1.6 um straps, the west block's SRAMs, 8 mW each at the
# die's edge, read 5 to 7 mV of drop across the whole 15 um channel beside them against
# 2 mV elsewhere, which is lateral drop on the top layers between them and the bumps.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.92 -pitch 6.4 -offset 1.6
add_pdn_stripe -grid core -layer M9 -width 1.92 -pitch 6.4 -offset 1.6

# Default via arrays break the cut spacing on V6 and V8, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANES
# Each lane brings its supply up to M6 straps, which the top's M7 straps cross.
define_pdn_grid -name lanes -macro -cells iqc_lane -voltage_domains Core -halo 0
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# SRAMS
# The SRAMs' supply pins run across them on M4. Each SRAM draws 5 to 8 mW at one spot,
# which the core's straps (one M7 strap of a rail across a bank, and the M5 and M6 straps
# below it) carried with a drop of up to 21 mV. Over the SRAMs, M5 straps stand every
# 1.08 um, wider M6 straps every 2.16 um and M7 straps every 2.7 um, and the M7 straps
# join the core's M8 straps. The grid has no halo, since the core's straps would otherwise
# stop short of the rows beside the SRAMs.
define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} \
  -voltage_domains Core -halo 0
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.2
add_pdn_stripe -grid srams -layer M6 -width 0.416 -spacing 0.664 -pitch 2.16 -offset 0.4
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# SOURCE POINTS
# The block is fed by bumps of 16 um on a 25 um by 50 um array centred on the die, VDD
# and VSS alternating along each row and from row to row, so each rail's bumps stand
# 50 um apart. A bump's pad joins every M9 strap of its rail that it covers, over the
# pad's whole length, so each such strap is fed at points 1.6 um apart along the pad.
# The points are written out for the sign-off configuration.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set columns [expr {int($die_width / 25.0)}]
set rows [expr {int($die_height / 50.0)}]
set bump 16.0
set feed_pitch 1.6

set sources [dict create VDD {} VSS {}]
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$die_height / 2 + ($row - ($rows - 1) / 2.0) * 50.0}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$die_width / 2 + ($column - ($columns - 1) / 2.0) * 25.0}]
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        set strap [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {abs($strap - $x) > $bump / 2 || [$box yMin] > $y * $dbu || [$box yMax] < $y * $dbu} {
          continue
        }
        for {set point 0} {$point < round($bump / $feed_pitch)} {incr point} {
          set feed [expr {$y - $bump / 2 + $feed_pitch / 2 + $feed_pitch * $point}]
          dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap $feed]
        }
      }
    }
  }
}
set file [open $::env(RESULTS)/power_sources.toml w]
puts $file {[power]}
dict for {net points} $sources {
  puts $file "sources.$net = \[[join $points {, }]\]"
}
close $file
puts "power sources: VDD [llength [dict get $sources VDD]], VSS [llength [dict get $sources VSS]] points on M9"

write_db $::env(RESULTS)/3_pdn.odb
