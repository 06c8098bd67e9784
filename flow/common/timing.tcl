# MODES AND SCENES
# Both modes are timed in every stage, so repairs see the shift paths and the scan enable
# tree as well as the functional ones.
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene func_ss -mode func -liberty $slow_libs
define_scene shift_ss -mode shift -liberty $slow_libs
set_mode func

# WIRES
source $platform/setRC.tcl

# CELLS
source flow/common/dont_use.tcl
