source scripts/level_database.tcl
set block [ord::get_db_block]

# Twelve buffers in front of one scheduled-offset buffer, which moves its registers some
# 200 ps later while they stay behind the offset step's buffer.
set offset ""
foreach inst [$block getInsts] {
  if {[string match clk_offset_* [$inst getName]] && [[[$inst findITerm Y] getNet] getName] ne ""} {
    set offset $inst
    break
  }
}
if {$offset eq ""} {
  puts "late offset: no clk_offset buffer in $database"
  exit 1
}
# The offset step holds its buffers dont_touch, which would refuse the change.
$offset setDoNotTouch 0
set pin [$offset findITerm A]
set net [$pin getNet]
$net setDoNotTouch 0
$pin disconnect
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set index 0} {$index < 12} {incr index} {
  set buffer [odb::dbInst_create $block $master late_offset_$index]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block late_offset_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$offset getLocation]
  $buffer setPlacementStatus PLACED
}
$pin connect $net
file mkdir $::env(FAULT)
write_db $::env(FAULT)/$stage.odb
puts "late offset: [$offset getName] behind 12 buffers, in $::env(FAULT)/$stage.odb"
