# STANDARD CELLS
# Every standard cell of the block, fill left out, as {instance area marked named}: its
# area in um2, whether the flow marked it with the property hold_cell, and whether hold
# repair named it holdN. The hold share and the hold classes count the same cells.
proc standard_cells {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type eq "CORE_SPACER"} {
      continue
    }
    lappend cells [list $inst [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}] \
      [expr {[odb::dbBoolProperty_find $inst hold_cell] ne "NULL"}] [regexp {^hold[0-9]+$} [$inst getName]]]
  }
  return $cells
}
