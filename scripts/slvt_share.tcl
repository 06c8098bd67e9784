source scripts/level_database.tcl

# CELLS
# Logic cells only: fill, taps, memories and lanes are left out.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {!$cells} {
  puts "FAIL $::env(DESIGN) SLVT: no standard cells in $database"
  exit 1
}

# VERDICT
set share [expr {100.0 * $slvt / $cells}]
set ok [expr {$share <= 32.0}]
puts [format "%s %s SLVT: %.1f%% of cells (limit 32%%), %d of %d, %s" \
  [expr {$ok ? "PASS" : "FAIL"}] $::env(DESIGN) $share $slvt $cells $stage]
exit [expr {!$ok}]
