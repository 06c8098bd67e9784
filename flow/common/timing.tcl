# MODES AND SCENES
# Both modes are timed in every stage, so repairs see the shift paths and the scan enable
# tree as well as the functional ones.
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)

# A level whose blocks bring a view of their own for shift lists it in shift_libs.
if {![info exists shift_libs]} {
  set shift_libs $slow_libs
}
define_scene func_ss -mode func -liberty $slow_libs
define_scene shift_ss -mode shift -liberty $shift_libs
set_mode func

# WIRES
source $platform/setRC.tcl

# CELLS
source flow/common/dont_use.tcl
