{
 "top": "iqc_top",
 "files": [
  "build/fix/rtl/iqc_apb_slave.sv",
  "build/fix/rtl/iqc_capture_obs.sv",
  "build/fix/rtl/iqc_clock_gate.sv",
  "build/fix/rtl/iqc_clock_mux.sv",
  "build/fix/rtl/iqc_dac_capture.sv",
  "build/fix/rtl/iqc_engine.sv",
  "build/fix/rtl/iqc_engine_accumulator.sv",
  "build/fix/rtl/iqc_engine_cmul.sv",
  "build/fix/rtl/iqc_engine_coefficients.sv",
  "build/fix/rtl/iqc_engine_fetch.sv",
  "build/fix/rtl/iqc_engine_gradient_ring.sv",
  "build/fix/rtl/iqc_engine_lag_select.sv",
  "build/fix/rtl/iqc_engine_sequencer.sv",
  "build/fix/rtl/iqc_engine_window.sv",
  "build/fix/rtl/iqc_lane.sv",
  "build/fix/rtl/iqc_lane_compressor.sv",
  "build/fix/rtl/iqc_lane_product.sv",
  "build/fix/rtl/iqc_lane_tap_sets.sv",
  "build/fix/rtl/iqc_lb_capture.sv",
  "build/fix/rtl/iqc_lockup_latch.sv",
  "build/fix/rtl/iqc_regs.sv",
  "build/fix/rtl/iqc_reset_sync.sv",
  "build/fix/rtl/iqc_sram_dcap.sv",
  "build/fix/rtl/iqc_sram_lcap.sv",
  "build/fix/rtl/iqc_sram_tap.sv",
  "build/fix/rtl/iqc_sync.sv",
  "build/fix/rtl/iqc_tap_banks.sv",
  "build/fix/rtl/iqc_tap_loader.sv",
  "build/fix/rtl/iqc_top.sv",
  "build/fix/rtl/iqc_window.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_dsp",
   "period_ns": 0.94118,
   "target_ns": 0.94118
  },
  {
   "port": "clk_obs",
   "period_ns": 0.94118,
   "target_ns": 0.94118
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_dsp_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_obs_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "iqc_tb",
  "files": [
   "sim/fakeram7_128x64.sv",
   "sim/fakeram_256x64.sv",
   "sim/fakeregfile_128x64.sv",
   "build/fix/tb/iqc_tb.sv",
   "build/fix/tb/iqc_tb_apb.sv",
   "build/fix/tb/iqc_tb_clock.sv",
   "build/fix/tb/iqc_tb_loopback.sv",
   "build/fix/tb/iqc_tb_stream.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=filter",
   "+test=taps_map",
   "+test=fit +case=fit",
   "+test=fit +case=fit2",
   "+test=fit +case=fit3 +next_case=fit4",
   "+test=loopback",
   "+test=loopback +obs_ps=937 +obs_phase_ps=517 +obs_jitter_ps=40",
   "+test=loopback +obs_ps=945 +obs_phase_ps=233",
   "+test=apb",
   "+test=resets_apb",
   "+test=resets_domains"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/iqc_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_128x64",
  "fakeregfile_128x64",
  "iqc_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/iqc_top.sdc",
   "constraints/iqc_top_shift.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
