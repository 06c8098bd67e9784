{
 "top": "iqc_lane",
 "files": [
  "build/grade/rtl/iqc_lane.sv",
  "build/grade/rtl/iqc_lane_product.sv",
  "build/grade/rtl/iqc_lane_compressor.sv",
  "build/grade/rtl/iqc_lane_tap_sets.sv",
  "build/grade/rtl/iqc_clock_gate.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_dsp",
   "period_ns": 0.83333,
   "target_ns": 0.83333
  }
 ],
 "reset": {
  "port": "rst_dsp_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "iqc_tb",
  "files": [
   "build/grade/rtl/iqc_apb_slave.sv",
   "build/grade/rtl/iqc_capture_obs.sv",
   "build/grade/rtl/iqc_clock_mux.sv",
   "build/grade/rtl/iqc_dac_capture.sv",
   "build/grade/rtl/iqc_engine.sv",
   "build/grade/rtl/iqc_engine_accumulator.sv",
   "build/grade/rtl/iqc_engine_cmul.sv",
   "build/grade/rtl/iqc_engine_coefficients.sv",
   "build/grade/rtl/iqc_engine_fetch.sv",
   "build/grade/rtl/iqc_engine_gradient_ring.sv",
   "build/grade/rtl/iqc_engine_lag_select.sv",
   "build/grade/rtl/iqc_engine_sequencer.sv",
   "build/grade/rtl/iqc_engine_window.sv",
   "build/grade/rtl/iqc_lb_capture.sv",
   "build/grade/rtl/iqc_lockup_latch.sv",
   "build/grade/rtl/iqc_regs.sv",
   "build/grade/rtl/iqc_reset_sync.sv",
   "build/grade/rtl/iqc_sram_dcap.sv",
   "build/grade/rtl/iqc_sram_lcap.sv",
   "build/grade/rtl/iqc_sram_tap.sv",
   "build/grade/rtl/iqc_sync.sv",
   "build/grade/rtl/iqc_tap_banks.sv",
   "build/grade/rtl/iqc_tap_loader.sv",
   "build/grade/rtl/iqc_top.sv",
   "build/grade/rtl/iqc_window.sv",
   "sim/fakeram7_128x64.sv",
   "sim/fakeram_256x64.sv",
   "sim/fakeregfile_128x64.sv",
   "build/grade/tb/iqc_tb.sv",
   "build/grade/tb/iqc_tb_apb.sv",
   "build/grade/tb/iqc_tb_clock.sv",
   "build/grade/tb/iqc_tb_loopback.sv",
   "build/grade/tb/iqc_tb_stream.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "instance": "dut.u_lane_0",
  "plusargs": [
   "+test=workload +obs_ps=833"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/iqc_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/iqc_lane_1200.sdc",
   "constraints/iqc_lane_1200_shift.sdc"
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
