# ECO PICTURE
# The placed ECO database over the whole die, with the patch's cells (added.txt) in the
# first highlight colour (green) and the spare cells (spares.txt) in the second (yellow).
# Routing is hidden. Patch cells that the repair later replaced are counted and left out.
# Only lines that give a cell and its kit master count, so the summary rows of
# spares.txt are skipped, and a name is taken as the list gives it, with the database's
# escapes, which Tcl list parsing would strip.
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/common/lef.tcl
read_lef $::env(LANE_LEF)
read_def $::env(PICTURE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set gone 0
foreach {list group} [list $::env(PICTURE_ADDED) 0 $::env(PICTURE_SPARES) 1] {
  set in [open $list]
  foreach line [split [read $in] \n] {
    if {![regexp {^(\S+)\s+\S+_ASAP7_75t_\S+} $line -> name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr gone
      continue
    }
    gui::highlight_inst $name $group
  }
  close $in
}
puts "picture: $gone listed cells are no longer in the database"
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -resolution [expr {[lindex $area 2] / 2000.0}] $::env(PICTURE)
exit
