# HOLD MARGINS FOR SIGN-OFF
# At FF the router's timer reads the long clock trunks on M6 and M7 as about twice as slow
# as sign-off's timer does, so it sees the lanes and the clk_obs registers later than
# sign-off. Hold repair therefore keeps more in hand where that decides: at the first
# stages of the synchronizers in shift, where clk_obs and clk_dsp meet on scan_clk, and at
# the DAC registers that the lanes feed. Callers take the margins off again after repair,
# so that the reports hold the constraints alone.
set hold_margins [list \
  shift 70 [get_pins -hierarchical {*_sync.sync_q[0]*/CLK}] \
  func 30 [get_pins {dac_q*/CLK}]]
foreach {mode value pins} $hold_margins {
  set_mode $mode
  set_clock_uncertainty -hold $value $pins
}
set_mode func
