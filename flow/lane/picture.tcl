set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(MACROS) {}
source flow/common/lef.tcl
read_def $::env(PICTURE_DEF)

# VIEW
# Cells and signal wires; the supply straps and fill are left out so that the routes show.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -resolution [expr {[lindex $area 2] / 1600.0}] $::env(PICTURE)
exit
