source scripts/level_database.tcl

# Every RVT and LVT cell swapped to its SLVT twin.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t)_(R|L)$} $name -> base]} {
    continue
  }
  set twin [[ord::get_db] findMaster ${base}_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
file mkdir $::env(FAULT)
write_db $::env(FAULT)/$stage.odb
puts "all SLVT: $swapped cells swapped, in $::env(FAULT)/$stage.odb"
