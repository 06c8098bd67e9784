source scripts/level_database.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Buffers named and marked as hold repair leaves them, until they take a tenth of the
# standard-cell area.
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[odb::dbBoolProperty_find $inst hold_cell] ne "NULL"} {
      set hold_area [expr {$hold_area + $area}]
    }
  }
}
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
set index 900000
while {$hold_area < 0.1 * $cell_area} {
  set inst [odb::dbInst_create $block $master hold$index]
  odb::dbBoolProperty_create $inst hold_cell 1
  set hold_area [expr {$hold_area + $area}]
  set cell_area [expr {$cell_area + $area}]
  incr index
}
file mkdir $::env(FAULT)
write_db $::env(FAULT)/$stage.odb
puts "extra hold: [expr {$index - 900000}] buffers added, in $::env(FAULT)/$stage.odb"
