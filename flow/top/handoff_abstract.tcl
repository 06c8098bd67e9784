set platform $::env(FLOW_HOME)/platforms/asap7
set handoff $::env(HANDOFF)

# The libraries come first, because the wire model's layer values are read in their
# units. Without them the vias get a thousandth of their resistance.
source flow/common/liberty.tcl
read_db $::env(RESULTS)/9_eco.odb

# ABSTRACT
# Every layer that the top uses is blocked over the whole die, and its M9 straps are the
# supply pins.
write_abstract_lef -bloat_occupied_layers $handoff/iqc_top.lef

# PARASITICS
# The kit has one set of extraction rules, so one file serves SS, TT and FF.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/iqc_top.spef
