source flow/common/liberty.tcl
source tools/hooks.tcl
source flow/common/fast.tcl
read_db $::env(RESULTS)/5_place.odb
source flow/common/timing.tcl
define_scene func_ff -mode func -liberty $fast_libs
define_scene shift_ff -mode shift -liberty $fast_libs
set_mode func
set_routing_layers -signal M2-M6 -clock M4-M6
source flow/common/hold_cells.tcl
source flow/common/port_buffers.tcl

# CLOCK TREE
# Clock wires are estimated as M5, where the upper nets of the tree run, rather than by
# the platform's mean over the lower layers. LVT buffers keep the insertion, and with it
# the derated spread, low. The builder would spend skew on timing, so it is bounded.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_bounded 20 50 -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L
report_cts -out_file $::env(RESULTS)/6_cts_tree.rpt

# PORT BUDGETS
# Port delays count from the mean clock arrival once the tree stands, so the constraints
# are read again.
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
estimate_parasitics -placement

# REPAIR
# Hold is kept 8 ps clear at FF, since flat timing at the top reads 4 to 6 ps less
# inside a block than the block does alone.
repair_design
repair_timing -setup -setup_margin 10
set before [instance_names]
repair_timing -hold -hold_margin 8
puts "hold cells: [mark_hold_cells $before] added"

# LEGAL PLACEMENT
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
set stage 6_cts
source flow/common/stage_reports.tcl
write_db $::env(RESULTS)/6_cts.odb
