set platform $::env(FLOW_HOME)/platforms/asap7

# SLOW CORNER LIBRARIES
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO OA SIMPLE} {
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
foreach macro $::env(MACROS) {
  lappend slow_libs $platform/lib/NLDM/$macro.lib
}
foreach lib $slow_libs {
  read_liberty $lib
}
