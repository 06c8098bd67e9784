source flow/common/liberty.tcl
source scripts/level_database.tcl

# NETLIST AND PARASITICS
# One netlist and one SPEF for each level, from the same database, so their names agree.
# The kit has one set of extraction rules, so the file serves SS and FF alike.
set flat $::env(FLAT)
file mkdir $flat
set spef_file $flat/$::env(DESIGN).spef
source scripts/level_parasitics.tcl
write_verilog $flat/$::env(DESIGN).v
set note [open $flat/$::env(DESIGN).source w]
puts $note [list $database $clock_tree $parasitics]
close $note
puts "$::env(DESIGN): netlist and parasitics of $database, $parasitics"
