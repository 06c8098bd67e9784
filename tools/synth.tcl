lassign $argv level out_dir threads sdc
set sources [lrange $argv 4 end]
set_thread_count $threads

# LIBRARIES
# SS corner in all three thresholds, RVT first so that its units and flops lead.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# The top reads the hardened lane's timing view, so the lanes stand as cells, timed at
# their ports and written without parameters.
if {$level eq "iqc_top"} {
  read_liberty $::env(LANE_LIB)
}

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# CELLS
source flow/common/dont_use.tcl

# ESTIMATE
# Layout puts no buffers at the ports.
set_layout_estimate -no_port_buffers

# REGISTERS
# Registers keep their names and polarity and none is joined or dropped as constant, so
# that sign-off's register-by-register check pairs them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
# The clock gate, clock mux and lockup latch wrappers are read as kit cells (ICGx1,
# AO22x2 with its select inverter, DLLx1). The behavioural latch and AND of a gate would
# map to a plain latch and gate, which the clock tree builder treats as logic and no
# timing check keeps free of glitches. A mux built freely keeps a consensus term through
# which the idle clock still reaches the output, so the timer checks one clock as
# gating the other.
set sources [lmap source $sources {
  switch -glob -- $source {
    */iqc_clock_gate.sv { string cat flow/cells/iqc_clock_gate.v }
    */iqc_clock_mux.sv { string cat flow/cells/iqc_clock_mux.v }
    */iqc_lockup_latch.sv { string cat flow/cells/iqc_lockup_latch.v }
    default { string cat $source }
  }
}]
if {$level eq "iqc_top"} {
  read_rtl -top $level -blackbox iqc_lane {*}$sources
} else {
  read_rtl -top $level {*}$sources
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# BUILD
file mkdir $out_dir/stages
synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/1_synth.v
report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/synth_cells.rpt
report_checks -path_count 5 > $out_dir/synth_paths.rpt
report_estimate -path_count 2 > $out_dir/synth_estimate.rpt

# THRESHOLD SHARE
set cells [get_cells *]
set slvt [llength [lsearch -all -glob [lmap cell $cells { get_property $cell ref_name }] *_SL]]
set share [expr {100.0 * $slvt / max(1, [llength $cells])}]
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt [llength $cells] $share]
if {$share > 32.0} {
  puts "ERROR: SLVT share [format %.1f $share]% is over 32%"
  exit 1
}
