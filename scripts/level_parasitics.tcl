# PARASITICS
# Routed stages are extracted. Earlier ones are estimated from the placement, with clock
# wires on M5 as the clock tree stage prices them. A caller that sets spef_file gets the
# parasitics written there, and the timer is then left without them.
source $platform/setRC.tcl
if {$routed} {
  set parasitics "extracted from the routes of $stage"
  if {[info exists spef_file]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef_file
  } else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  }
} else {
  set parasitics "estimated from the placement of $stage"
  set_wire_rc -clock -layer M5
  if {[info exists spef_file]} {
    estimate_parasitics -placement -spef_file $spef_file
  } else {
    estimate_parasitics -placement
  }
}
