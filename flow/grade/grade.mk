.PHONY: grade grade-rtl grade-bench grade-constraints grade-lane grade-lane-place grade-top grade-top-place clean-grade

# THE 1.2 GHZ GRADE
# Release 2.0 implements both levels anew at 833.33 ps with release 1.2's function: its
# RTL is a copy of the sources with the 1.1 and 1.2 patches and then the grade's own
# timing patch applied, under build/grade, and its bench is release 1.2's. The levels are
# built by the same stages as release 1.0, in folders of their own, with the grade's
# functional constraints (scripts/grade_constraints.py writes them from 1.0's).
GRADE := build/grade
GRADE_LANE := build/iqc_lane_1200
GRADE_TOP := build/iqc_top_1200
GRADE_PATCHES := eco/rtl.patch eco/rtl_1.2.patch $(wildcard eco/rtl_1200.patch)
GRADE_LANE_RTL = $(patsubst rtl/%,$(GRADE)/rtl/%,$(LANE_RTL))
GRADE_TOP_RTL = $(patsubst rtl/%,$(GRADE)/rtl/%,$(TOP_RTL))

# PATCHED SOURCES
$(GRADE)/rtl.sha: FORCE
	@scripts/stamp.sh $@ $(sort $(wildcard rtl/*.sv)) $(GRADE_PATCHES)

$(GRADE)/rtl/patched: $(GRADE)/rtl.sha
	rm -rf $(GRADE)/rtl && mkdir -p $(GRADE)/rtl && cp rtl/*.sv $(GRADE)/rtl/
	$(foreach patch,$(GRADE_PATCHES),patch -s --no-backup-if-mismatch -p1 -d $(GRADE) < $(patch) &&) true
	touch $@

# The bench is release 1.2's, unchanged.
$(GRADE)/tb.sha: FORCE
	@scripts/stamp.sh $@ $(sort $(wildcard tb/*)) eco/bench.patch eco/bench_1.2.patch

$(GRADE)/tb/patched: $(GRADE)/tb.sha
	rm -rf $(GRADE)/tb && mkdir -p $(GRADE)/tb && cp tb/* $(GRADE)/tb/
	patch -s --no-backup-if-mismatch -p1 -d $(GRADE) < eco/bench.patch
	patch -s --no-backup-if-mismatch -p1 -d $(GRADE) < eco/bench_1.2.patch
	touch $@

grade-rtl: $(GRADE)/rtl/patched
grade-bench: $(GRADE)/tb/patched

# The committed constraints must be what the script writes from 1.0's.
grade-constraints:
	python3 scripts/grade_constraints.py --check

# LEVELS
# Each level runs the 1.0 stages with the grade's folder, sources and constraints.
GRADE_LANE_VARS = LANE=$(GRADE_LANE) LANE_RTL="$(GRADE_LANE_RTL)" LANE_FUNC_SDC=constraints/iqc_lane_1200.sdc
GRADE_TOP_VARS = $(GRADE_LANE_VARS) TOP=$(GRADE_TOP) TOP_RTL="$(GRADE_TOP_RTL)" TOP_FUNC_SDC=constraints/iqc_top_1200.sdc

grade-lane-place: grade-rtl
	$(MAKE) lane-place $(GRADE_LANE_VARS)

grade-lane: grade-rtl
	$(MAKE) lane $(GRADE_LANE_VARS)

grade-top-place: grade-lane
	$(MAKE) top-place $(GRADE_TOP_VARS)

grade-top: grade-lane
	$(MAKE) top $(GRADE_TOP_VARS)

grade: grade-lane grade-top

clean-grade:
	rm -rf $(GRADE) $(GRADE_LANE) $(GRADE_TOP)
