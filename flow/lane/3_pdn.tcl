source flow/common/liberty.tcl
read_db $::env(RESULTS)/2_floorplan.odb
source flow/common/timing.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on M1 and M2 follow the rows, M5 and M6 straps carry the supply across, and the
# M6 straps are the block's supply pins, since the lane owns no layer above M6.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
pdngen

# TOP TRACKS ON M6
# Every third M6 track (index 0, 3, 6 from the die's lower edge) is left to the top's
# buses. A blockage one wire wide over the track keeps the lane's signal routes off it.
# The blockages come after the grid, because the grid builder cuts its straps around
# them even where they exempt supply nets.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set m6 [$tech findLayer M6]
set width [$m6 getWidth]
set index 0
foreach y [[$block findTrackGrid $m6] getGridY] {
  if {$index % 3 == 0} {
    set blockage [odb::dbObstruction_create $block $m6 [$die xMin] [expr {$y - $width / 2}] [$die xMax] [expr {$y + $width / 2}]]
    $blockage setExceptPGNetsObstruction
    $blockage setEffectiveWidth $width
  }
  incr index
}

# CHECK
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
write_db $::env(RESULTS)/3_pdn.odb
