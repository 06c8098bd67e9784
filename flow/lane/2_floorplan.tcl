source flow/common/liberty.tcl
source flow/common/lef.tcl
read_verilog $::env(RESULTS)/1_synth.v
link_design $::env(DESIGN)
source flow/common/timing.tcl

# OUTLINE AND PINS
# A later grade of the lane keeps the released die, rows, tracks and pins, which it reads
# from the released layout, so that the top's floorplan stays as it is.
if {[info exists ::env(LANE_FLOORPLAN)] && $::env(LANE_FLOORPLAN) ne ""} {
  read_def -floorplan_initialize $::env(LANE_FLOORPLAN)
} else {
  # The core starts at 58% of the synthesized cell area, in the lane's planned 82:67 shape.
  initialize_floorplan -utilization 58 -aspect_ratio [expr {67.0 / 82.0}] -core_space 1.08 -site asap7sc7p5t
  source $platform/openRoad/make_tracks.tcl
}

# ROUTING LAYERS
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_routing_layers -signal M2-M6
$block setMinRoutingLayer [[$tech findLayer M2] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer M6] getRoutingLevel]

# PINS
# Windows come down from the north strip and samples leave south toward the DAC register.
# The tap bus, reset and scan run along the east edge, with the clock at mid height.
if {![info exists ::env(LANE_FLOORPLAN)] || $::env(LANE_FLOORPLAN) eq ""} {
  set die [$block getDieArea]
  set dbu [$tech getDbUnitsPerMicron]
  set east [expr {double([$die xMax]) / $dbu}]
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
  place_pin -pin_name clk_dsp -layer M4 -location [list $east $middle] -force_to_die_boundary

  set_io_pin_constraint -pin_names [get_ports win_data*] -region top:*
  set_io_pin_constraint -pin_names [get_ports out_data*] -region bottom:*
  set_io_pin_constraint -pin_names [get_ports {tap_* rst_dsp_n scan_*}] -region right:*
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
}

# REPORT
report_design_area
write_db $::env(RESULTS)/2_floorplan.odb
