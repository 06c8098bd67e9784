# HOLD CELLS
# Cells that hold repair adds are marked in the database by a property, so that every
# later stage can give their share of the standard-cell area.
proc instance_names {} {
  lmap inst [[ord::get_db_block] getInsts] { $inst getName }
}

proc mark_hold_cells {before} {
  set known [dict create]
  foreach name $before {
    dict set known $name 1
  }
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $known [$inst getName]]} {
      odb::dbBoolProperty_create $inst hold_cell 1
      incr added
    }
  }
  return $added
}
