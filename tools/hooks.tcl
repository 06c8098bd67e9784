# ROUTER OPTIONS
# Options that the router takes beyond OpenROAD's own commands. The layout scripts call
# these procedures, so that a change of router changes only this file.

# Clock tree with bounds on skew and on the slew at the sinks: without a bound the tree
# builder spends skew on timing.
proc clock_tree_bounded {skew_ps slew_ps args} {
  clock_tree_synthesis {*}$args -max_skew $skew_ps -max_sink_slew $slew_ps
}

# Design repair that also buffers nets held by case analysis, so that a scan enable under
# set_case_analysis in the functional mode still gets its buffer tree.
proc repair_design_with_case_nets {args} {
  repair_design -case_ports {*}$args
}
