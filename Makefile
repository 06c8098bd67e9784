SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

.PHONY: all ci signoff lane lane-synth lane-floorplan lane-pdn lane-scan lane-place lane-views lane-equivalence \
        lane-early top-early check-floorplan check-floorplan-top check-floorplan-fault clean-lane FORCE

all: lane

# LANE FILES
LANE := build/iqc_lane
LANE_RTL := $(sort $(wildcard rtl/iqc_lane*.sv)) rtl/iqc_clock_gate.sv
LANE_SDC := constraints/iqc_lane.sdc constraints/iqc_lane_shift.sdc
COMMON := flow/common/liberty.tcl flow/common/lef.tcl flow/common/timing.tcl flow/common/dont_use.tcl

export FUNC_SDC SHIFT_SDC DESIGN RESULTS MACROS
$(LANE)/%: DESIGN := iqc_lane
$(LANE)/%: RESULTS := $(LANE)
$(LANE)/%: FUNC_SDC := constraints/iqc_lane.sdc
$(LANE)/%: SHIFT_SDC := constraints/iqc_lane_shift.sdc
$(LANE)/%: MACROS :=

# A stage runs when the stamp of its inputs changes. Its log is kept, a constraint that
# names nothing fails it, and its time goes into runtimes.txt.
define stage
	@echo "$(2): $(notdir $(3))"
	@start=$$(date +%s); \
	if ! $(1) > $(3) 2>&1; then tail -30 $(3); exit 1; fi; \
	if grep -E '$(UNMATCHED)' $(3); then echo "$(2): a constraint names nothing or was not read ($(3))"; exit 1; fi; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(dir $(3))runtimes.txt
endef

# LANE STAGES
$(LANE)/1_synth.sha: FORCE
	@scripts/stamp.sh $@ $(LANE_RTL) $(LANE_SDC) flow/cells/iqc_clock_gate.v tools/synth.tcl tools/tools.mk flow/common/dont_use.tcl

$(LANE)/1_synth.v: $(LANE)/1_synth.sha
	$(call stage,$(SYNTH_RUN) iqc_lane $(LANE) $(SYNTH_THREADS) constraints/iqc_lane.sdc $(LANE_RTL),synthesis,$(LANE)/1_synth.log)

$(LANE)/2_floorplan.sha: $(LANE)/1_synth.v FORCE
	@scripts/stamp.sh $@ $(LANE)/1_synth.sha flow/lane/2_floorplan.tcl $(COMMON) $(LANE_SDC) tools/tools.mk

$(LANE)/2_floorplan.odb: $(LANE)/2_floorplan.sha
	$(call stage,$(ROUTER_RUN) flow/lane/2_floorplan.tcl,floorplan,$(LANE)/2_floorplan.log)

$(LANE)/3_pdn.sha: $(LANE)/2_floorplan.odb FORCE
	@scripts/stamp.sh $@ $(LANE)/2_floorplan.sha flow/lane/3_pdn.tcl $(COMMON) $(LANE_SDC)

$(LANE)/3_pdn.odb: $(LANE)/3_pdn.sha
	$(call stage,$(ROUTER_RUN) flow/lane/3_pdn.tcl,power grid,$(LANE)/3_pdn.log)

$(LANE)/4_scan.sha: $(LANE)/3_pdn.odb FORCE
	@scripts/stamp.sh $@ $(LANE)/3_pdn.sha flow/lane/4_scan.tcl flow/common/scan_swap.tcl $(COMMON) $(LANE_SDC)

$(LANE)/4_scan.odb: $(LANE)/4_scan.sha
	$(call stage,$(ROUTER_RUN) flow/lane/4_scan.tcl,scan flops,$(LANE)/4_scan.log)

$(LANE)/5_1_global.sha: $(LANE)/4_scan.odb FORCE
	@scripts/stamp.sh $@ $(LANE)/4_scan.sha flow/lane/5_1_global.tcl flow/common/scan_stitch.tcl $(COMMON) $(LANE_SDC)

$(LANE)/5_1_global.odb: $(LANE)/5_1_global.sha
	$(call stage,$(ROUTER_RUN) flow/lane/5_1_global.tcl,global placement and chains,$(LANE)/5_1_global.log)

$(LANE)/5_place.sha: $(LANE)/5_1_global.odb FORCE
	@scripts/stamp.sh $@ $(LANE)/5_1_global.sha flow/lane/5_place.tcl flow/common/checks.tcl flow/common/reports.tcl $(COMMON) $(LANE_SDC)

$(LANE)/5_place.odb: $(LANE)/5_place.sha
	$(call stage,$(ROUTER_RUN) flow/lane/5_place.tcl,placement,$(LANE)/5_place.log)

$(LANE)/6_views.sha: $(LANE)/5_place.odb FORCE
	@scripts/stamp.sh $@ $(LANE)/5_place.sha flow/lane/6_views.tcl flow/common/liberty.tcl $(LANE_SDC)

$(LANE)/iqc_lane_ss.lib $(LANE)/iqc_lane_shift_ss.lib $(LANE)/iqc_lane.lef &: $(LANE)/6_views.sha
	$(call stage,$(ROUTER_RUN) flow/lane/6_views.tcl,lane views,$(LANE)/6_views.log)

lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-pdn: $(LANE)/3_pdn.odb
lane-scan: $(LANE)/4_scan.odb
lane-place: $(LANE)/5_place.odb
lane-views: $(LANE)/iqc_lane_ss.lib $(LANE)/iqc_lane_shift_ss.lib $(LANE)/iqc_lane.lef
lane: lane-place

# LANE EQUIVALENCE
# The placed netlist, with its chains, against the RTL in functional mode.
$(LANE)/equivalence.sha: $(LANE)/5_place.odb FORCE
	@scripts/stamp.sh $@ $(LANE)/5_place.sha $(LANE_RTL) $(EQUIV_FILES)

$(LANE)/equivalence.pass: $(LANE)/equivalence.sha
	$(call stage,$(EQUIV_RUN) iqc_lane $(LANE)/5_place.v $(LANE)/stages $(LANE)/equivalence $(LANE_RTL),equivalence,$(LANE)/equivalence.log)
	@touch $@

lane-equivalence: $(LANE)/equivalence.pass

# EARLY SIGN-OFF
# Constraints and taps of each level, before routing.
lane-early: $(LANE)/5_place.odb
	signoff run signoff/iqc_lane.toml --early $(LANE)/5_place.def

top-early: build/iqc_top/1_synth.v
	signoff run signoff/iqc_top.toml --early build/iqc_top/1_synth.v

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(LANE)/5_place.odb
	DESIGN=iqc_lane RESULTS=$(LANE) $(ROUTER_RUN) scripts/check_floorplan.tcl | tee $(LANE)/check_floorplan.log

check-floorplan-top: build/iqc_top/5_place.odb
	DESIGN=iqc_top RESULTS=build/iqc_top $(ROUTER_RUN) scripts/check_floorplan.tcl | tee build/iqc_top/check_floorplan.log

# The check must fail on a lane whose M6 reservation has the wrong period.
check-floorplan-fault: $(LANE)/5_place.odb
	DESIGN=iqc_lane RESULTS=$(LANE) $(ROUTER_RUN) tests/cases/floorplan_fault/wrong_tracks.tcl > $(LANE)/fault.log 2>&1
	if DESIGN=iqc_lane RESULTS=$(LANE) CHECK_DB=$(LANE)/fault/5_place.odb $(ROUTER_RUN) scripts/check_floorplan.tcl > $(LANE)/fault_check.log 2>&1; then \
	  echo "check-floorplan-fault: the check passed a wrong track reservation"; exit 1; fi
	grep '^FAIL m6_tracks' $(LANE)/fault_check.log

# CONTINUOUS INTEGRATION
ci:
	signoff run signoff/iqc_top.toml --only lock,design,bench
	$(MAKE) lane-place
	$(MAKE) lane-equivalence
	$(MAKE) lane-early
	$(MAKE) top-early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fault

# SIGN-OFF
# Every level from its own checkout, outside CI.
signoff: lane-place
	signoff run signoff/iqc_lane.toml
	signoff run signoff/iqc_top.toml

clean-lane:
	rm -rf $(LANE)

FORCE:

-include flow/top/top.mk
