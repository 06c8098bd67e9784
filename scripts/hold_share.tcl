source scripts/level_database.tcl
if {!$clock_tree} {
  puts "FAIL $::env(DESIGN) hold cells: $stage comes before hold repair"
  exit 1
}

# CELLS
# Hold repair names its buffers holdN, and the flow marks each cell that it adds with the
# property hold_cell. A cell that either names counts, so that a stage that left its
# cells unmarked cannot pass on a share too small, and the cells that only one names are
# given. Fill is left out of the standard-cell area.
source scripts/standard_cells.tcl
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set unmarked {}
set unnamed {}
foreach cell [standard_cells] {
  lassign $cell inst area marked named
  set cell_area [expr {$cell_area + $area}]
  if {$named && !$marked} {
    lappend unmarked [$inst getName]
  } elseif {$marked && !$named} {
    lappend unnamed [$inst getName]
  }
  if {$marked || $named} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
if {$cell_area == 0.0} {
  puts "FAIL $::env(DESIGN) hold cells: no standard cells in $database"
  exit 1
}
set odd ""
if {[llength $unmarked]} {
  append odd ", [llength $unmarked] named without the mark ([lindex $unmarked 0])"
}
if {[llength $unnamed]} {
  append odd ", [llength $unnamed] marked and named otherwise ([lindex $unnamed 0])"
}

# VERDICT
set share [expr {100.0 * $hold_area / $cell_area}]
set ok [expr {$share < 8.0}]
puts [format "%s %s hold cells: %.2f%% of standard-cell area (limit 8%%), %d cells of %.1f um2 in %.1f um2, %s%s" \
  [expr {$ok ? "PASS" : "FAIL"}] $::env(DESIGN) $share $hold_cells $hold_area $cell_area $stage $odd]
exit [expr {!$ok}]
