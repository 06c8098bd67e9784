set input 8_final
source flow/top/session.tcl
read_spef $::env(RESULTS)/8_final.spef

# CELLS BEFORE
source flow/common/eco_cells.tcl
set masters [eco_masters]

# SETUP REPAIR
# Sign-off's extraction reads a few ps slower than ours on the same wires, so setup at SS
# is repaired to a margin of 12 ps. Only sizes, thresholds and buffers change, and no cell
# is moved for timing. Smaller cells are barred, since the repair would otherwise shrink
# hold buffers on the synchronizer paths.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 12 -sequence size,vt_swap,buffer -skip_size_down -skip_last_gasp

# PORT BUFFERS
# Sign-off wants a buffer at every port, flops included. Hold repair puts one on most
# scan inputs, but not on a chain whose first flop needs no delay, so any port that still
# meets a flop gets a buffer here.
set port_free_loads {^(BUF|INV|HB)}
source flow/common/port_buffers.tcl

# LEGALIZE
# Unchanged cells are locked, so only new and resized cells move.
set changed [eco_legalize $masters]

# REROUTE
eco_unroute $changed
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(RESULTS)/9_eco_route_drc.rpt -verbose 1
if {[detailed_route_num_drvs] > 0} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(RESULTS)/9_eco_route_drc.rpt -verbose 1
}

set stage 9_eco
source flow/common/fill.tcl

# FINAL DATABASE
# Written ahead of extraction, which would drop the router's patches.
write_db $::env(RESULTS)/9_eco.odb
write_def $::env(RESULTS)/final.def
write_verilog $::env(RESULTS)/final.v

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
source flow/common/stage_reports.tcl
