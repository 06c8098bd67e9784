read_db $::env(RESULTS)/5_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set m6 [[ord::get_db_tech] findLayer M6]
set width [$m6 getWidth]

# The top's M6 tracks reserved at every second track instead of every third.
foreach blockage [$block getObstructions] {
  if {[[$blockage getBBox] getTechLayer] eq $m6} {
    odb::dbObstruction_destroy $blockage
  }
}
set index 0
foreach y [[$block findTrackGrid $m6] getGridY] {
  if {$index % 2 == 0} {
    set blockage [odb::dbObstruction_create $block $m6 [$die xMin] [expr {$y - $width / 2}] [$die xMax] [expr {$y + $width / 2}]]
    $blockage setExceptPGNetsObstruction
  }
  incr index
}
file mkdir $::env(RESULTS)/fault
write_db $::env(RESULTS)/fault/5_place.odb
