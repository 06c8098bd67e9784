source flow/common/liberty.tcl
source scripts/level_database.tcl
if {!$clock_tree} {
  puts "FAIL $::env(DESIGN) clock: $stage has no clock tree"
  exit 1
}

# CONSTRAINTS AND WIRES
# The functional constraints at SS alone, with the clocks propagated through the tree.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source scripts/level_parasitics.tcl

# SINKS
# The latest rising arrival at every register of clk_dsp, derated, from the edge at the
# clock port. The port's driving cell is counted, as the constraints give it.
set arrivals {}
foreach pin [all_registers -rise_clock clk_dsp -clock_pins -edge_triggered] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e6} {
    puts "FAIL $::env(DESIGN) clock: no clk_dsp arrival at [get_full_name $pin]"
    exit 1
  }
  lappend arrivals $arrival
}
if {![llength $arrivals]} {
  puts "FAIL $::env(DESIGN) clock: clk_dsp reaches no register"
  exit 1
}
set latest [tcl::mathfunc::max {*}$arrivals]
set earliest [tcl::mathfunc::min {*}$arrivals]
set skew [expr {$latest - $earliest}]

# VERDICT
# Insertion up to 350 ps and skew up to 80 ps, against budgets of 300 and 60 ps.
set ok [expr {$latest <= 350.0 && $skew <= 80.0}]
puts [format "%s %s clock: insertion %.1f ps (limit 350, budget 300), skew %.1f ps (limit 80, budget 60), %d sinks, SS, parasitics %s" \
  [expr {$ok ? "PASS" : "FAIL"}] $::env(DESIGN) $latest $skew [llength $arrivals] $parasitics]
exit [expr {!$ok}]
