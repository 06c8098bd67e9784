source scripts/level_database.tcl
set block [ord::get_db_block]

# Twelve buffers in front of the clock pin of one flop, which makes it some 200 ps late.
set flop ""
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
set pin [$flop findITerm CLK]
set net [$pin getNet]
$pin disconnect
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set index 0} {$index < 12} {incr index} {
  set buffer [odb::dbInst_create $block $master late_leaf_$index]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block late_leaf_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED
}
$pin connect $net
file mkdir $::env(FAULT)
write_db $::env(FAULT)/$stage.odb
puts "late leaf: [$flop getName] behind 12 buffers, in $::env(FAULT)/$stage.odb"
