# SUPPLIES
global_connect
set block [ord::get_db_block]
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open_supplies]} {
  error "checks: [llength $open_supplies] supply pins unconnected, such as [lindex $open_supplies 0]"
}
check_power_grid -net VDD
check_power_grid -net VSS

# CONSTRAINTS
foreach mode {func shift} {
  set_mode $mode
  set report $::env(RESULTS)/check_setup_$mode.rpt
  check_setup -verbose > $report
  if {[file size $report]} {
    error "checks: constraints of mode $mode leave gaps, see $report"
  }
}
set_mode func
