set platform $::env(FLOW_HOME)/platforms/asap7
source flow/common/lef.tcl
read_lef $::env(LANE_LEF)
read_def $::env(PICTURE_DEF)

# VIEW
# Cells, macros and pins, and with PICTURE_WIRES the signal and clock wires: the supply
# mesh and fill would hide the rest at this scale.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
if {[info exists ::env(PICTURE_WIRES)]} {
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
} else {
  gui::set_display_controls "Shape Types/Routing/*" visible false
}
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -resolution [expr {[lindex $area 2] / 2000.0}] $::env(PICTURE)
exit
