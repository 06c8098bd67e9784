source scripts/level_database.tcl
set block [ord::get_db_block]

proc hold_cell {inst} {
  expr {[odb::dbBoolProperty_find $inst hold_cell] ne "NULL"}
}

# The first hold buffer that is a chain of its own, with no hold cell before or after it,
# loses its output net. It is then the only cell that the trace cannot follow.
set chosen ""
foreach inst [$block getInsts] {
  if {![hold_cell $inst]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set neighbours [lmap iterm [concat [$input getITerms] [$output getITerms]] {
    expr {[$iterm getInst] ne $inst && [hold_cell [$iterm getInst]] ? 1 : [continue]}
  }]
  if {![llength $neighbours]} {
    set chosen $inst
    break
  }
}
if {$chosen eq ""} {
  error "open hold: no lone hold buffer in $database"
}
[$chosen findITerm Y] disconnect
file mkdir $::env(FAULT)
write_db $::env(FAULT)/$stage.odb
puts "open hold: [$chosen getName] has no output net, in $::env(FAULT)/$stage.odb"
