include tools/measure.mk

.PHONY: measure-lane measure-top measure-flat measure-flat-views measure-fault measure-clock-fault \
        measure-hold-fault measure-slvt-fault measure-flat-fault measure-flat-port-fault xprop xprop-fault

# MEASUREMENTS
# Each script reads the latest stage of its level that exists and builds none. Its log is
# kept under build/measure, its verdict line is printed, and a log without one fails.
MEASURE ?= build/measure
FLAT ?= build/flat
MEASURE_LANE = DESIGN=iqc_lane RESULTS=$(LANE) MACROS= FUNC_SDC=$(LANE_FUNC_SDC)
MEASURE_LEVEL ?= $(TOP)
MEASURE_TOP = DESIGN=iqc_top RESULTS=$(MEASURE_LEVEL) MACROS="fakeram_256x64 fakeram7_128x64 fakeregfile_128x64"

# $(call measure,ENVIRONMENT,SCRIPT,LOG) runs one script and leaves failed=1 behind in
# the recipe's shell if it fails.
define measure
	$(1) $(ROUTER_RUN) $(2) > $(MEASURE)/$(3).log 2>&1 || failed=1; \
	grep -E '^(PASS|FAIL) ' $(MEASURE)/$(3).log || { tail -n 5 $(MEASURE)/$(3).log; failed=1; };
endef

measure-lane:
	@mkdir -p $(MEASURE); failed=0; \
	$(call measure,$(MEASURE_LANE),scripts/clock_lane.tcl,iqc_lane_clock) \
	$(call measure,$(MEASURE_LANE),scripts/hold_share.tcl,iqc_lane_hold) \
	$(call measure,$(MEASURE_LANE),scripts/slvt_share.tcl,iqc_lane_slvt) \
	exit $$failed

# FLAT VIEWS
# A netlist and a SPEF of each level, from its latest stage, for the flat runs.
measure-flat-views:
	@mkdir -p $(MEASURE)
	@$(MEASURE_LANE) FLAT=$(FLAT) $(ROUTER_RUN) scripts/flat_parasitics.tcl > $(MEASURE)/flat_iqc_lane.log 2>&1 || \
	  { tail -n 5 $(MEASURE)/flat_iqc_lane.log; exit 1; }
	@$(MEASURE_TOP) FLAT=$(FLAT) $(ROUTER_RUN) scripts/flat_parasitics.tcl > $(MEASURE)/flat_iqc_top.log 2>&1 || \
	  { tail -n 5 $(MEASURE)/flat_iqc_top.log; exit 1; }
	@grep -h 'netlist and parasitics' $(MEASURE)/flat_iqc_lane.log $(MEASURE)/flat_iqc_top.log

# The top's clock is measured flat, so that the lanes' own insertion is counted.
measure-top: measure-flat-views
	@failed=0; \
	$(call measure,FLAT=$(FLAT),scripts/clock_top.tcl,iqc_top_clock) \
	$(call measure,$(MEASURE_TOP),scripts/hold_share.tcl,iqc_top_hold) \
	$(call measure,$(MEASURE_TOP),scripts/slvt_share.tcl,iqc_top_slvt) \
	exit $$failed

# One session a corner, because the port delays count from a register chosen at each.
measure-flat: measure-flat-views
	@failed=0; \
	$(call measure,FLAT=$(FLAT) FLAT_CORNER=SS,scripts/flat_timing.tcl,flat_timing_ss) \
	$(call measure,FLAT=$(FLAT) FLAT_CORNER=FF,scripts/flat_timing.tcl,flat_timing_ff) \
	exit $$failed

# BAD INPUTS
# Each script must fail on a copy of its input with a known fault (tests/cases/measure).
FAULT := $(MEASURE)/fault

# $(call expect_failure,ENVIRONMENT,SCRIPT,LOG,VERDICT) fails unless the script fails with
# a verdict line that starts with VERDICT.
define expect_failure
	if $(1) $(ROUTER_RUN) $(2) > $(FAULT)/$(3).log 2>&1; then \
	  echo "$(2) passed a bad input, see $(FAULT)/$(3).log"; exit 1; fi
	grep -E '^$(4)' $(FAULT)/$(3).log
endef

# The late leaf goes into the lane's clock tree stage, whose wires are estimated, since
# extraction refuses a routed database with unrouted nets.
measure-clock-fault:
	rm -rf $(FAULT)/late_leaf $(FAULT)/flat_late_leaf; mkdir -p $(FAULT)
	$(MEASURE_LANE) MEASURE_DB=$(LANE)/6_cts.odb FAULT=$(FAULT)/late_leaf $(ROUTER_RUN) tests/cases/measure/late_leaf.tcl \
	  > $(FAULT)/late_leaf.log 2>&1
	$(call expect_failure,$(MEASURE_LANE) MEASURE_DB=$$(ls $(FAULT)/late_leaf/*.odb),scripts/clock_lane.tcl,clock_lane,FAIL iqc_lane clock)
	$(MEASURE_LANE) MEASURE_DB=$$(ls $(FAULT)/late_leaf/*.odb) FLAT=$(FAULT)/flat_late_leaf $(ROUTER_RUN) scripts/flat_parasitics.tcl \
	  > $(FAULT)/flat_late_leaf.log 2>&1
	$(MEASURE_TOP) FLAT=$(FAULT)/flat_late_leaf $(ROUTER_RUN) scripts/flat_parasitics.tcl >> $(FAULT)/flat_late_leaf.log 2>&1
	$(call expect_failure,FLAT=$(FAULT)/flat_late_leaf,scripts/clock_top.tcl,clock_top,FAIL iqc_top clock)

measure-hold-fault:
	rm -rf $(FAULT)/extra_hold; mkdir -p $(FAULT)
	$(MEASURE_LANE) FAULT=$(FAULT)/extra_hold $(ROUTER_RUN) tests/cases/measure/extra_hold.tcl > $(FAULT)/extra_hold.log 2>&1
	$(call expect_failure,$(MEASURE_LANE) MEASURE_DB=$$(ls $(FAULT)/extra_hold/*.odb),scripts/hold_share.tcl,hold_share,FAIL iqc_lane hold cells: [0-9.]+%)

measure-slvt-fault:
	rm -rf $(FAULT)/all_slvt; mkdir -p $(FAULT)
	$(MEASURE_LANE) FAULT=$(FAULT)/all_slvt $(ROUTER_RUN) tests/cases/measure/all_slvt.tcl > $(FAULT)/all_slvt.log 2>&1
	$(call expect_failure,$(MEASURE_LANE) MEASURE_DB=$$(ls $(FAULT)/all_slvt/*.odb),scripts/slvt_share.tcl,slvt_share,FAIL iqc_lane SLVT: [0-9.]+%)

measure-flat-fault: measure-flat-views
	rm -rf $(FAULT)/cut_spef; mkdir -p $(FAULT)/cut_spef
	cp $(FLAT)/iqc_top.v $(FLAT)/iqc_top.spef $(FLAT)/iqc_top.source $(FLAT)/iqc_lane.v $(FLAT)/iqc_lane.source $(FAULT)/cut_spef
	python3 tests/cases/measure/cut_spef.py $(FLAT)/iqc_lane.spef $(FAULT)/cut_spef/iqc_lane.spef
	$(call expect_failure,FLAT=$(FAULT)/cut_spef FLAT_CORNER=FF,scripts/flat_timing.tcl,flat_timing,FAIL flat: [0-9]+ loaded nets without parasitics)

# The views are linked, since the script only reads them.
measure-flat-port-fault: measure-flat-views
	rm -rf $(FAULT)/early_samples; mkdir -p $(FAULT)/early_samples
	for file in iqc_top.v iqc_top.spef iqc_top.source iqc_lane.v iqc_lane.spef iqc_lane.source; do \
	  ln -s $(abspath $(FLAT))/$$file $(FAULT)/early_samples/$$file; done
	python3 tests/cases/measure/early_samples.py constraints/iqc_top.sdc $(FAULT)/early_samples/iqc_top.sdc
	$(call expect_failure,FLAT=$(FAULT)/early_samples FLAT_CORNER=FF FLAT_FUNC_SDC=$(FAULT)/early_samples/iqc_top.sdc,scripts/flat_timing.tcl,flat_timing_early_samples,FAIL flat timing at FF: setup [0-9.]+ ps \(func_ff\) and hold -[0-9.]+ ps \(func_ff\) with port paths)

measure-fault: measure-clock-fault measure-hold-fault measure-slvt-fault measure-flat-fault measure-flat-port-fault

# FOUR-STATE CHECK
# The RTL with the memories' models, every data input unknown. The bad input leaves
# rst_dsp_n never asserted, and the check must then fail.
XPROP := build/xprop
XPROP_FILES := $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard sim/*.sv)) tests/xprop/iqc_xprop_tb.sv

$(XPROP)/files.f: FORCE
	@mkdir -p $(XPROP)
	@printf '%s\n' $(XPROP_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

xprop: $(XPROP)/files.f
	$(call SIM_RUN,iqc_xprop_tb,$(XPROP)/files.f) > $(XPROP)/xprop.log 2>&1 || { tail -20 $(XPROP)/xprop.log; exit 1; }
	grep -E '^XPROP PASS' $(XPROP)/xprop.log

xprop-fault: $(XPROP)/files.f
	if $(call SIM_RUN,iqc_xprop_tb,$(XPROP)/files.f) +never=rst_dsp_n > $(XPROP)/fault.log 2>&1; then \
	  echo "xprop-fault: the check passed with rst_dsp_n never asserted"; exit 1; fi
	grep -q 'XPROP FAIL' $(XPROP)/fault.log
	grep 'XPROP' $(XPROP)/fault.log
