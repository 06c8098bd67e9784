# ROUTED SESSION
# The caller reads the libraries of its level and names the input stage.
read_db $::env(RESULTS)/$input.odb
set ::clock_tree_built 1
source flow/common/timing.tcl
define_scene func_ff -mode func -liberty $fast_libs
define_scene shift_ff -mode shift -liberty $shift_fast_libs
set_mode func
