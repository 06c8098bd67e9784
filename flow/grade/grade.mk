.PHONY: grade grade-rtl grade-bench grade-constraints grade-lane grade-lane-place grade-top grade-top-place clean-grade \
        handoff-1200 check-lef-dropin-1200 check-lef-dropin-fault grade-checks grade-early grade-run grade-standin \
        grade-budget-table measure-offset-fault grade-trace grade-trace-fault

# THE 1.2 GHZ GRADE
# Release 2.1 implements both levels anew at 833.33 ps with release 1.3's function: its
# RTL is a copy of the sources with the 1.1, 1.2 and 1.3 patches and then the grade's own
# timing patch applied, under build/grade, and its bench is release 1.3's. The levels are
# built by the same stages as release 1.0, in folders of their own, with the grade's
# functional constraints (scripts/grade_constraints.py writes them from 1.0's).
GRADE := build/grade
GRADE_LANE := build/iqc_lane_1200
GRADE_TOP := build/iqc_top_1200
GRADE_PATCHES := eco/rtl.patch eco/rtl_1.2.patch eco/rtl_1.3.patch eco/rtl_1200.patch
GRADE_LANE_RTL = $(patsubst rtl/%,$(GRADE)/rtl/%,$(LANE_RTL))
GRADE_TOP_RTL = $(patsubst rtl/%,$(GRADE)/rtl/%,$(TOP_RTL))

# PATCHED SOURCES
$(GRADE)/rtl.sha: FORCE
	@scripts/stamp.sh $@ $(sort $(wildcard rtl/*.sv)) $(GRADE_PATCHES)

$(GRADE)/rtl/patched: $(GRADE)/rtl.sha
	rm -rf $(GRADE)/rtl && mkdir -p $(GRADE)/rtl && cp rtl/*.sv $(GRADE)/rtl/
	$(foreach patch,$(GRADE_PATCHES),patch -s --no-backup-if-mismatch -p1 -d $(GRADE) < $(patch) &&) true
	touch $@

# The bench is release 1.3's, unchanged.
$(GRADE)/tb.sha: FORCE
	@scripts/stamp.sh $@ $(sort $(wildcard tb/*)) $(FIX_BENCH_PATCHES)

$(GRADE)/tb/patched: $(GRADE)/tb.sha
	rm -rf $(GRADE)/tb && mkdir -p $(GRADE)/tb && cp tb/* $(GRADE)/tb/
	$(foreach patch,$(FIX_BENCH_PATCHES),patch -s --no-backup-if-mismatch -p1 -d $(GRADE) < $(patch) &&) true
	touch $@

grade-rtl: $(GRADE)/rtl/patched
grade-bench: $(GRADE)/tb/patched

# The committed constraints must be what the script writes from 1.0's.
grade-constraints:
	python3 scripts/grade_constraints.py --check

# The budget table in runs/grade from the budget files beside it.
grade-budget-table:
	python3 scripts/grade_budget_table.py runs/grade > runs/grade/budget.rst

# LANE FLOORPLAN
# The grade's lane keeps release 1.0's die, rows, tracks and pins, taken from the 1.0
# lane's placement, where they are final.
$(GRADE)/lane_floorplan.def: build/iqc_lane/5_place.odb scripts/floorplan_def.py
	@mkdir -p $(@D)
	python3 scripts/floorplan_def.py build/iqc_lane/5_place.def $@

# The grade's top takes release 1.0's pins from the 1.0 top's placement in the same way.
$(GRADE)/top_floorplan.def: build/iqc_top/5_place.odb scripts/floorplan_def.py
	@mkdir -p $(@D)
	python3 scripts/floorplan_def.py build/iqc_top/5_place.def $@

# LEVELS
# Each level runs the 1.0 stages with the grade's folder, sources and constraints, and
# the lane ends on an ECO stage on its routed database.
GRADE_LANE_VARS = LANE=$(GRADE_LANE) LANE_RTL="$(GRADE_LANE_RTL)" LANE_FUNC_SDC=constraints/iqc_lane_1200.sdc \
  LANE_SHIFT_SDC=constraints/iqc_lane_1200_shift.sdc LANE_ROUTED=7_2_eco LANE_FLOORPLAN=$(GRADE)/lane_floorplan.def
GRADE_TOP_VARS = $(GRADE_LANE_VARS) TOP=$(GRADE_TOP) TOP_RTL="$(GRADE_TOP_RTL)" TOP_FUNC_SDC=constraints/iqc_top_1200.sdc \
  TOP_OFFSETS=flow/grade/offsets.tcl TOP_PINS=$(GRADE)/top_floorplan.def TOP_SPARES=flow/top/spares.tcl

grade-lane-place: grade-rtl $(GRADE)/lane_floorplan.def
	$(MAKE) lane-place $(GRADE_LANE_VARS)

grade-lane: grade-rtl $(GRADE)/lane_floorplan.def
	$(MAKE) lane $(GRADE_LANE_VARS)

grade-top-place: grade-lane $(GRADE)/top_floorplan.def
	$(MAKE) top-place $(GRADE_TOP_VARS)

grade-top: grade-lane $(GRADE)/top_floorplan.def
	$(MAKE) top $(GRADE_TOP_VARS)

grade: grade-lane grade-top grade-bench

clean-grade:
	rm -rf $(GRADE) $(GRADE_LANE) $(GRADE_TOP)

# HAND-OFF SET
# The grade's set, from its own databases, the reference pins of its sign-off and its own
# schedule record.
GRADE_HANDOFF = HANDOFF=build/handoff_1200 HANDOFF_LEVEL=$(GRADE_TOP) HANDOFF_SCHEDULE=$(GRADE)/record/schedule.rst \
  SIGNOFF_TIMING=build/signoff/iqc_top_1200/timing

handoff-1200:
	$(MAKE) handoff $(GRADE_TOP_VARS) $(GRADE_HANDOFF)

# DROP-IN CHECK
# The grade replaces release 1.0 in place, so its top LEF must have 1.0's outline and
# every pin with its direction, use, layer and shapes, and so must its lane's. The check
# must fail on a LEF with one pin shape moved.
check-lef-dropin-1200:
	python3 scripts/lef_dropin.py $(LEF_1.0) build/handoff_1200/iqc_top.lef
	python3 scripts/lef_dropin.py build/iqc_lane/iqc_lane.lef build/handoff_1200/iqc_lane.lef

check-lef-dropin-fault:
	@mkdir -p $(GRADE)/fault
	awk '!done && /^ *RECT / { $$2 = $$2 + 0.1; done = 1 } { print }' $(LEF_1.0) > $(GRADE)/fault/iqc_top.lef
	if python3 scripts/lef_dropin.py $(LEF_1.0) $(GRADE)/fault/iqc_top.lef; then \
	  echo "check-lef-dropin-fault: the check passed a moved pin shape"; exit 1; fi

# OWN CHECKS ON THE GRADE
# The checks of release 1.0 on the grade's two levels, each into a folder of its own, with
# the grade's constraints and RTL.
GRADE_LEVEL = $(GRADE_TOP_VARS) MEASURE=$(GRADE)/measure FLAT=$(GRADE)/flat FLAT_FUNC_SDC=constraints/iqc_top_1200.sdc
GRADE_XPROP_FILES = $(sort $(wildcard $(GRADE)/rtl/*.sv)) $(sort $(wildcard sim/*.sv)) tests/xprop/iqc_xprop_tb.sv

grade-checks: grade-rtl
	failed=0; \
	for check in measure-lane measure-top measure-flat hold-classes lane-scan-flush top-equivalence; do \
	  $(MAKE) $$check $(GRADE_LEVEL) || failed=1; \
	done; \
	$(MAKE) top-scan-flush $(GRADE_LEVEL) TOP_SCAN=$(GRADE)/scan || failed=1; \
	$(MAKE) xprop XPROP=$(GRADE)/xprop XPROP_FILES="$(GRADE_XPROP_FILES)" || failed=1; \
	$(MAKE) schedule $(GRADE_LEVEL) RECORD=$(GRADE)/record SCHEDULE_TOP_DB=$(GRADE_TOP)/9_eco.odb \
	  SCHEDULE_LANE_DB=$(GRADE_LANE)/8_final.odb SIGNOFF_TIMING=build/signoff/iqc_top_1200/timing \
	  SCHEDULE_OFFSETS=$(GRADE_TOP)/offsets.rpt SCHEDULE_EXTRA_CLASSES=flow/grade/schedule_classes.tcl || failed=1; \
	$(MAKE) handoff-1200 || failed=1; \
	$(MAKE) check-top-abstract $(GRADE_TOP_VARS) $(GRADE_HANDOFF) || failed=1; \
	$(MAKE) check-lef-dropin-1200 || failed=1; \
	$(MAKE) grade-trace || failed=1; \
	$(MAKE) grade-trace-fault || failed=1; \
	exit $$failed

# EARLY SIGN-OFF
# Constraints and taps of the grade's placed lane, and the constraints of its top on the
# synthesized netlist, which reads the lane's views from LANE_VIEWS_FROM.
grade-early: grade-rtl $(GRADE)/lane_floorplan.def
	$(MAKE) lane-place $(GRADE_LANE_VARS)
	signoff run signoff/iqc_lane_1200.toml --early $(GRADE_LANE)/5_place.def
	$(MAKE) top-synth $(GRADE_TOP_VARS)
	signoff run signoff/iqc_top_1200.toml --early $(GRADE_TOP)/1_synth.v

# STAND-IN AT 941 PS
# The locked bench misses four runs at the grade's periods, which its figures were not
# taken at, so coverage, mutants and the gate-level bench of the grade's own
# configuration stay open. This runs those checks on the grade's RTL and netlists with
# the bench at release 1.3's periods (signoff/iqc_top_1200_941.toml). It signs nothing
# off; it shows whether the grade's RTL patch and netlists keep 1.3's function where the
# bench's calibration holds.
grade-standin: grade-rtl grade-bench
	signoff run signoff/iqc_top_1200_941.toml -j $(SIGNOFF_JOBS) --only design,bench,coverage,mutants,gatesim \
	  --out build/signoff/iqc_top_1200_941

# PORT TRACE AGAINST RELEASE 1.3
# The grade keeps release 1.3's cycle behaviour at every port. Each bench run of the
# grade's design file, at the grade's periods as the sign-off runs it, runs on release
# 1.3's RTL and on the grade's, with the same bench and memory models and with
# tests/trace/iqc_port_trace.sv beside them, which writes the functional outputs cycle by
# cycle. The two traces of every run must be the same, and so must the bench's verdicts
# (scripts/port_trace.py). Whether the bench passes is the sign-off's to judge, not this
# check's. The bad input (grade-trace-fault) is a copy of the grade's RTL whose interrupt
# synchronizer has three stages, so that irq rises one pclk cycle late; the bench's apb
# run passes it, and the check must find that run's trace different.
GRADE_TRACE := $(GRADE)/trace
GRADE_TRACE_DESIGN := designs/iqc_top_1200.json

# $(call port_trace_runs,FOLDER,RTL FOLDER,RUNS FILE) runs each line of the runs file on
# the RTL in the folder and keeps each run's log, exit status and trace in FOLDER.
define port_trace_runs
	rm -rf $(1) && mkdir -p $(1)
	printf '%s\n' $(2)/*.sv sim/*.sv $(GRADE)/tb/*.sv tests/trace/iqc_port_trace.sv > $(1)/files.f
	while read -r run args; do \
	  status=0; \
	  $(call SIM_RUN,iqc_tb iqc_port_trace,$(1)/files.f) $$args +trace=$(1)/$$run.trace < /dev/null \
	    > $(1)/$$run.log 2>&1 || status=$$?; \
	  echo $$status > $(1)/$$run.status; \
	done < $(3)
endef

grade-trace: grade-rtl grade-bench fix-rtl
	@mkdir -p $(GRADE_TRACE)
	python3 scripts/port_trace.py runs $(GRADE_TRACE_DESIGN) > $(GRADE_TRACE)/runs.txt
	$(call port_trace_runs,$(GRADE_TRACE)/1.3,$(FIX)/rtl,$(GRADE_TRACE)/runs.txt)
	$(call port_trace_runs,$(GRADE_TRACE)/2.1,$(GRADE)/rtl,$(GRADE_TRACE)/runs.txt)
	status=0; python3 scripts/port_trace.py compare $(GRADE_TRACE)/1.3 $(GRADE_TRACE)/2.1 $(GRADE_TRACE)/runs.txt \
	  > $(GRADE_TRACE)/compare.txt || status=$$?; cat $(GRADE_TRACE)/compare.txt; exit $$status

grade-trace-fault: grade-rtl grade-bench fix-rtl
	rm -rf $(GRADE_TRACE)/fault && mkdir -p $(GRADE_TRACE)/fault/rtl
	python3 scripts/port_trace.py runs $(GRADE_TRACE_DESIGN) | grep -E '^[0-9]+ \+test=apb ' > $(GRADE_TRACE)/fault/runs.txt
	cp $(GRADE)/rtl/*.sv $(GRADE_TRACE)/fault/rtl/
	sed -i 's/^  iqc_sync u_irq_sync (/  iqc_sync #(.STAGES (3)) u_irq_sync (/' $(GRADE_TRACE)/fault/rtl/iqc_top.sv
	grep -q 'STAGES (3)) u_irq_sync' $(GRADE_TRACE)/fault/rtl/iqc_top.sv
	$(call port_trace_runs,$(GRADE_TRACE)/fault/1.3,$(FIX)/rtl,$(GRADE_TRACE)/fault/runs.txt)
	$(call port_trace_runs,$(GRADE_TRACE)/fault/late_irq,$(GRADE_TRACE)/fault/rtl,$(GRADE_TRACE)/fault/runs.txt)
	python3 scripts/port_trace.py compare $(GRADE_TRACE)/fault/1.3 $(GRADE_TRACE)/fault/late_irq \
	  $(GRADE_TRACE)/fault/runs.txt --expect-different

# ANY TARGET ON THE GRADE
# make grade-run RUN=TARGET runs one of the levels' targets with every variable of the
# grade, since a target given only the grade's folders would rebuild them from 1.0's RTL.
grade-run: grade-rtl $(GRADE)/lane_floorplan.def $(GRADE)/top_floorplan.def
	$(if $(RUN),,$(error RUN names no target))
	$(MAKE) $(RUN) $(GRADE_LEVEL)

# BAD INPUT FOR THE SCHEDULED-SINK LIMIT
# The top clock check must fail when a scheduled group lies more than 120 ps from the
# balanced arrival: one offset buffer of the grade's clock tree stage goes behind twelve
# more, and the flat views are made from that database with the grade's routed lane.
GRADE_FAULT := $(GRADE)/fault

measure-offset-fault: MEASURE_LEVEL := $(GRADE_TOP)
measure-offset-fault: LANE := $(GRADE_LANE)
measure-offset-fault: LANE_FUNC_SDC := constraints/iqc_lane_1200.sdc
measure-offset-fault: $(GRADE_TOP)/6_cts.odb
	rm -rf $(GRADE_FAULT)/late_offset $(GRADE_FAULT)/flat_late_offset; mkdir -p $(GRADE_FAULT)
	$(MEASURE_TOP) MEASURE_DB=$(GRADE_TOP)/6_cts.odb FAULT=$(GRADE_FAULT)/late_offset \
	  $(ROUTER_RUN) tests/cases/measure/late_offset.tcl > $(GRADE_FAULT)/late_offset.log 2>&1
	$(MEASURE_LANE) FLAT=$(GRADE_FAULT)/flat_late_offset $(ROUTER_RUN) scripts/flat_parasitics.tcl \
	  > $(GRADE_FAULT)/flat_late_offset.log 2>&1
	$(MEASURE_TOP) MEASURE_DB=$$(ls $(GRADE_FAULT)/late_offset/*.odb) FLAT=$(GRADE_FAULT)/flat_late_offset \
	  $(ROUTER_RUN) scripts/flat_parasitics.tcl >> $(GRADE_FAULT)/flat_late_offset.log 2>&1
	if FLAT=$(GRADE_FAULT)/flat_late_offset FLAT_FUNC_SDC=constraints/iqc_top_1200.sdc $(ROUTER_RUN) scripts/clock_top.tcl \
	  > $(GRADE_FAULT)/clock_top.log 2>&1; then \
	  echo "measure-offset-fault: the check passed a scheduled group beyond 120 ps"; exit 1; fi
	grep -E '^FAIL iqc_top clock: .* scheduled sinks at most (1[2-9][0-9]|[2-9][0-9][0-9])\.' $(GRADE_FAULT)/clock_top.log
