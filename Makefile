SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

.PHONY: all ci signoff lane lane-synth lane-floorplan lane-pdn lane-scan lane-place lane-cts lane-global-route \
        lane-route lane-final lane-gds lane-views lane-views-place lane-picture lane-scan-flush lane-scan-flush-fault \
        lane-equivalence lane-early top-early check-floorplan check-floorplan-top check-floorplan-fault check-abstract \
        clean-lane FORCE

all: lane

# LANE FILES
LANE := build/iqc_lane
LANE_RTL := $(sort $(wildcard rtl/iqc_lane*.sv)) rtl/iqc_clock_gate.sv
LANE_FUNC_SDC := constraints/iqc_lane.sdc
LANE_SHIFT_SDC := constraints/iqc_lane_shift.sdc
LANE_SDC := $(LANE_FUNC_SDC) $(LANE_SHIFT_SDC)
COMMON := tools/hooks.tcl flow/common/liberty.tcl flow/common/lef.tcl flow/common/timing.tcl flow/common/dont_use.tcl
ROUTED := flow/common/fast.tcl flow/common/corners.tcl flow/common/hold_cells.tcl flow/common/stage_reports.tcl \
  flow/common/session.tcl flow/lane/session.tcl flow/common/global_route_end.tcl

export FUNC_SDC SHIFT_SDC DESIGN RESULTS MACROS
$(LANE)/%: DESIGN := iqc_lane
$(LANE)/%: RESULTS := $(LANE)
$(LANE)/%: FUNC_SDC := $(LANE_FUNC_SDC)
$(LANE)/%: SHIFT_SDC := $(LANE_SHIFT_SDC)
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
	$(call stage,$(SYNTH_RUN) iqc_lane $(LANE) $(SYNTH_THREADS) $(LANE_FUNC_SDC) $(LANE_RTL),synthesis,$(LANE)/1_synth.log)

# LANE_FLOORPLAN may name a DEF whose die, rows, tracks and pins the floorplan takes.
LANE_FLOORPLAN ?=

$(LANE)/2_floorplan.sha: $(LANE)/1_synth.v $(LANE_FLOORPLAN) FORCE
	@scripts/stamp.sh $@ $(LANE)/1_synth.sha flow/lane/2_floorplan.tcl $(COMMON) $(LANE_SDC) tools/tools.mk $(LANE_FLOORPLAN)

$(LANE)/2_floorplan.odb: $(LANE)/2_floorplan.sha
	$(call stage,LANE_FLOORPLAN=$(LANE_FLOORPLAN) $(ROUTER_RUN) flow/lane/2_floorplan.tcl,floorplan,$(LANE)/2_floorplan.log)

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

$(LANE)/6_cts.sha: $(LANE)/5_place.odb FORCE
	@scripts/stamp.sh $@ $(LANE)/5_place.sha flow/lane/6_cts.tcl flow/common/port_buffers.tcl $(ROUTED) $(COMMON) $(LANE_SDC)

$(LANE)/6_cts.odb: $(LANE)/6_cts.sha
	$(call stage,$(ROUTER_RUN) flow/lane/6_cts.tcl,clock tree,$(LANE)/6_cts.log)

$(LANE)/7_1_global_route.sha: $(LANE)/6_cts.odb FORCE
	@scripts/stamp.sh $@ $(LANE)/6_cts.sha flow/lane/7_1_global_route.tcl $(ROUTED) $(COMMON) $(LANE_SDC)

$(LANE)/7_1_global_route.odb: $(LANE)/7_1_global_route.sha
	$(call stage,$(ROUTER_RUN) flow/lane/7_1_global_route.tcl,global route,$(LANE)/7_1_global_route.log)

$(LANE)/7_route.sha: $(LANE)/7_1_global_route.odb FORCE
	@scripts/stamp.sh $@ $(LANE)/7_1_global_route.sha flow/lane/7_route.tcl $(ROUTED) $(COMMON) $(LANE_SDC)

$(LANE)/7_route.odb: $(LANE)/7_route.sha
	$(call stage,$(ROUTER_RUN) flow/lane/7_route.tcl,detailed route,$(LANE)/7_route.log)

# A level may end its routing with an ECO stage on the routed database (LANE_ROUTED =
# 7_2_eco), whose result the fill stage then reads.
LANE_ROUTED ?= 7_route

$(LANE)/7_2_eco.sha: $(LANE)/7_route.odb FORCE
	@scripts/stamp.sh $@ $(LANE)/7_route.sha flow/lane/7_2_eco.tcl flow/common/eco_cells.tcl $(ROUTED) $(COMMON) $(LANE_SDC)

$(LANE)/7_2_eco.odb: $(LANE)/7_2_eco.sha
	$(call stage,$(ROUTER_RUN) flow/lane/7_2_eco.tcl,routed ECO,$(LANE)/7_2_eco.log)

$(LANE)/8_final.sha: $(LANE)/$(LANE_ROUTED).odb FORCE
	@scripts/stamp.sh $@ $(LANE)/$(LANE_ROUTED).sha flow/lane/8_final.tcl flow/common/fill.tcl flow/common/checks.tcl $(COMMON) $(LANE_SDC)

$(LANE)/8_final.odb $(LANE)/final.def $(LANE)/final.v &: $(LANE)/8_final.sha
	$(call stage,ROUTED_STAGE=$(LANE_ROUTED) $(ROUTER_RUN) flow/lane/8_final.tcl,fill and final database,$(LANE)/8_final.log)

$(LANE)/final.gds: $(LANE)/final.def flow/common/merge_gds.sh
	$(call stage,flow/common/merge_gds.sh iqc_lane $(LANE)/final.def $@,GDS merge,$(LANE)/merge_gds.log)

# LANE VIEWS
# The timing views of the three corners, each corner in a session of its own, and the
# abstract, from the routed lane. CI stops at placement and sets LANE_VIEWS_FROM=place,
# which gives placement-stage views with estimated wires and ideal clocks.
LANE_VIEWS_FROM ?= route
LANE_VIEW_STAGE := $(if $(filter place,$(LANE_VIEWS_FROM)),5_place,8_final)
LANE_VIEW_FILES := $(LANE)/iqc_lane.lef $(foreach corner,ss ff tt,$(LANE)/iqc_lane_$(corner).lib $(LANE)/iqc_lane_shift_$(corner).lib)

$(LANE)/views.sha: $(LANE)/$(LANE_VIEW_STAGE).odb FORCE
	@scripts/stamp.sh $@ $(LANE)/$(LANE_VIEW_STAGE).sha flow/lane/views.tcl flow/lane/abstract.tcl flow/common/corners.tcl $(LANE_SDC)

$(LANE_VIEW_FILES) &: $(LANE)/views.sha
	$(call stage,VIEW_STAGE=$(LANE_VIEW_STAGE) VIEW_CORNER=SS $(ROUTER_RUN) flow/lane/views.tcl,lane views SS,$(LANE)/views_ss.log)
	$(call stage,VIEW_STAGE=$(LANE_VIEW_STAGE) VIEW_CORNER=FF $(ROUTER_RUN) flow/lane/views.tcl,lane views FF,$(LANE)/views_ff.log)
	$(call stage,VIEW_STAGE=$(LANE_VIEW_STAGE) VIEW_CORNER=TT $(ROUTER_RUN) flow/lane/views.tcl,lane views TT,$(LANE)/views_tt.log)
	$(call stage,VIEW_STAGE=$(LANE_VIEW_STAGE) $(ROUTER_RUN) flow/lane/abstract.tcl,lane abstract,$(LANE)/abstract.log)

# LANE PICTURE
$(LANE)/route.png: $(LANE)/final.def flow/lane/picture.tcl
	PICTURE_DEF=$(LANE)/final.def PICTURE=$(abspath $@) $(PICTURE_RUN) flow/lane/picture.tcl > $(LANE)/picture.log 2>&1

lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-pdn: $(LANE)/3_pdn.odb
lane-scan: $(LANE)/4_scan.odb
lane-place: $(LANE)/5_place.odb
lane-cts: $(LANE)/6_cts.odb
lane-global-route: $(LANE)/7_1_global_route.odb
lane-route: $(LANE)/7_route.odb
lane-final: $(LANE)/8_final.odb
lane-gds: $(LANE)/final.gds
lane-views: $(LANE_VIEW_FILES)
lane-picture: $(LANE)/route.png
lane: lane-gds lane-views

lane-views-place:
	$(MAKE) lane-views LANE_VIEWS_FROM=place

# LANE EQUIVALENCE
# The placed netlist, with its chains, against the RTL in functional mode.
$(LANE)/equivalence.sha: $(LANE)/5_place.odb FORCE
	@scripts/stamp.sh $@ $(LANE)/5_place.sha $(LANE_RTL) $(EQUIV_FILES)

$(LANE)/equivalence.pass: $(LANE)/equivalence.sha
	$(call stage,$(EQUIV_RUN) iqc_lane $(LANE)/5_place.v $(LANE)/stages $(LANE)/equivalence $(LANE_RTL),equivalence,$(LANE)/equivalence.log)
	@touch $@

lane-equivalence: $(LANE)/equivalence.pass

# SCAN FLUSH
# A random pattern through every chain of a routed netlist, in the four-state simulator
# with the kit's cell models. The first netlist is the one under test, and the files after
# it supply the modules that it instantiates. The testbench NAME.sv holds the module
# scan_NAME. Given a chain, the flush runs on a copy with one link of that chain tied low,
# and it must fail on that chain alone.
# $(call scan_flush,FOLDER,TESTBENCH,NETLISTS[,CHAIN])
define scan_flush
	@mkdir -p $(1)
	$(if $(4),python3 tests/cases/scan_fault/break_chain.py --chain $(4) $(firstword $(3)) $(1)/broken.v)
	tests/scan/prepare.sh $(1) $(2) $(if $(4),$(1)/broken.v $(wordlist 2,$(words $(3)),$(3)),$(3))
	status=0; \
	$(call SIM_RUN,scan_$(basename $(notdir $(2))),$(1)/files.f) +flops=$$(cat $(1)/flops) > $(1)/flush.log 2>&1 || status=$$?; \
	grep 'scan flush' $(1)/flush.log || tail -20 $(1)/flush.log; \
	$(if $(4),failed=$$(grep -oE 'chain [0-9]+ gives back' $(1)/flush.log | sort -u || true); \
	  if [ $$status -eq 0 ] || [ "$$failed" != "chain $(4) gives back" ]; then \
	    echo "$@: the flush did not fail on chain $(4) alone"; exit 1; fi,\
	  [ $$status -eq 0 ] && grep -q '^scan flush: PASS' $(1)/flush.log)
endef

lane-scan-flush: $(LANE)/final.v
	$(call scan_flush,$(LANE)/scan_flush,tests/scan/flush_tb.sv,$(LANE)/final.v)

lane-scan-flush-fault: $(LANE)/final.v
	$(call scan_flush,$(LANE)/scan_fault,tests/scan/flush_tb.sv,$(LANE)/final.v,1)

# EARLY SIGN-OFF
# Constraints and taps of each level, before routing.
lane-early: $(LANE)/5_place.odb
	signoff run signoff/iqc_lane.toml --early $(LANE)/5_place.def

top-early: build/iqc_top/1_synth.v
	signoff run signoff/iqc_top.toml --early build/iqc_top/1_synth.v

# ABSTRACT CHECK
# The lane's M6 wires keep off the top's tracks, and its abstract leaves them open.
check-abstract: $(LANE_VIEW_FILES)
	RESULTS=$(LANE) CHECK_DB=$(LANE)/$(LANE_VIEW_STAGE).odb $(ROUTER_RUN) scripts/check_abstract.tcl | tee $(LANE)/check_abstract.log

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
# Every release's bench runs on its own RTL; mutants and coverage run on release 1.2,
# whose RTL the 1.2 GHz grade shares. CI stops at placement, so the tops are synthesized
# on their lanes' placement-stage views. The 1.0 top synthesized for the early sign-off
# is proved equal to its RTL, and the proof's fault case is run. The grade's RTL gives
# release 1.2's port trace in every run of the grade's bench list (grade-trace), and that
# check's fault case is run. The four mutant survivors are proved equivalent at their
# scopes (mutant-proofs), with three of the four fault cases; the capture scope's fault
# case takes six minutes and runs in the sign-off only.
ci: export LANE_VIEWS_FROM := place
ci:
	signoff run signoff/iqc_top.toml -j 8 --only lock,design,bench
	$(MAKE) eco-rtl eco-bench
	signoff run signoff/iqc_top_eco.toml -j 8 --only lock,design,bench --out build/signoff/iqc_top_eco_ci
	$(MAKE) metal-rtl metal-bench
	signoff run signoff/iqc_top_metal.toml -j 8 --only lock,design,bench --out build/signoff/iqc_top_metal_ci
	$(MAKE) fix-rtl fix-bench
	signoff run signoff/iqc_top_fix.toml -j 8 --only lock,design,bench,mutants,coverage --out build/signoff/iqc_top_fix_ci
	$(MAKE) lane-place
	$(MAKE) lane-equivalence
	$(MAKE) lane-early
	$(MAKE) top-early
	$(MAKE) top-equivalence
	$(MAKE) equivalence-fault
	$(MAKE) fix-equivalence
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fault
	$(MAKE) grade-constraints
	$(MAKE) grade-rtl grade-bench
	$(MAKE) grade-trace grade-trace-fault
	$(MAKE) mutant-proofs
	$(MAKE) mutant-8-fault mutant-96-fault mutant-7-fault
	signoff run signoff/iqc_top_1200.toml -j 8 --only lock,design,bench --out build/signoff/iqc_top_1200_ci
	signoff run signoff/iqc_lane_1200.toml -j 8 --only lock,design --out build/signoff/iqc_lane_1200_ci
	$(MAKE) grade-early

# SIGN-OFF
# Every level from its own checkout, outside CI.
# The lane is judged before the top, whose levels check reads the lane's run. The own
# checks of release 1.0, its hand-off set and the generated records follow, then the
# sign-off and own checks of the 1.1 ECO and of the 1.2 metal-only ECO, whose checks
# write the 1.1 and 1.2 hand-off sets, and last the 1.2 GHz grade's two levels and their
# own checks with its hand-off set, the grade's stand-in run of the bench at release
# 1.2's periods (grade-standin), and the proofs that the mutant survivors are equivalent
# (mutant-proofs) with their fault cases. Every step runs even when an earlier one fails.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
signoff: lane top eco metal fix grade
	failed=0; \
	signoff run signoff/iqc_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	signoff run signoff/iqc_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	for check in measure-lane measure-top measure-flat hold-classes xprop lane-scan-flush top-scan-flush \
	  top-equivalence equivalence-fault handoff-1.0 check-top-abstract-1.0 schedule-record; do \
	  $(MAKE) $$check || failed=1; \
	done; \
	signoff run signoff/iqc_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) eco-checks || failed=1; \
	signoff run signoff/iqc_top_metal.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) metal-checks || failed=1; \
	signoff run signoff/iqc_top_fix.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) fix-checks || failed=1; \
	signoff run signoff/iqc_lane_1200.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	signoff run signoff/iqc_top_1200.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) grade-checks || failed=1; \
	$(MAKE) grade-standin SIGNOFF_JOBS=$(SIGNOFF_JOBS) || failed=1; \
	$(MAKE) mutant-proofs || failed=1; \
	$(MAKE) mutant-proofs-fault || failed=1; \
	exit $$failed

clean-lane:
	rm -rf $(LANE)

FORCE:

-include flow/top/top.mk
-include scripts/measure.mk
-include scripts/holdclass.mk
-include scripts/record.mk
-include flow/eco/eco.mk
-include flow/metal/metal.mk
-include flow/handoff.mk
-include flow/grade/grade.mk
-include flow/fix/fix.mk
-include tests/mutants/mutants.mk
