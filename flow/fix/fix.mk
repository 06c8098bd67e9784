.PHONY: fix fix-rtl fix-bench fix-top fix-top-place fix-equivalence fix-checks handoff-1.3 check-lef-dropin-1.3 clean-fix

# RELEASE 1.3
# Release 1.3 is release 1.2 with the register bridge's reset gate, the end of a cut
# capture and the refused starts mended. Its RTL is a copy of the sources with the 1.1,
# 1.2 and 1.3 patches applied, under build/fix, and its bench is release 1.2's with the
# 1.3 bench patch. The top is laid out anew by the stages of release 1.0, on release
# 1.0's lane and constraints, with 1.0's pins and with spare cells from the start.
FIX := build/fix
FIX_TOP := build/iqc_top_fix
FIX_PATCHES := eco/rtl.patch eco/rtl_1.2.patch eco/rtl_1.3.patch
FIX_BENCH_PATCHES := eco/bench.patch eco/bench_1.2.patch eco/bench_1.3.patch
FIX_TOP_RTL = $(patsubst rtl/%,$(FIX)/rtl/%,$(TOP_RTL))

# PATCHED SOURCES
$(FIX)/rtl.sha: FORCE
	@scripts/stamp.sh $@ $(sort $(wildcard rtl/*.sv)) $(FIX_PATCHES)

$(FIX)/rtl/patched: $(FIX)/rtl.sha
	rm -rf $(FIX)/rtl && mkdir -p $(FIX)/rtl && cp rtl/*.sv $(FIX)/rtl/
	$(foreach patch,$(FIX_PATCHES),patch -s --no-backup-if-mismatch -p1 -d $(FIX) < $(patch) &&) true
	touch $@

$(FIX)/tb.sha: FORCE
	@scripts/stamp.sh $@ $(sort $(wildcard tb/*)) $(FIX_BENCH_PATCHES)

$(FIX)/tb/patched: $(FIX)/tb.sha
	rm -rf $(FIX)/tb && mkdir -p $(FIX)/tb && cp tb/* $(FIX)/tb/
	$(foreach patch,$(FIX_BENCH_PATCHES),patch -s --no-backup-if-mismatch -p1 -d $(FIX) < $(patch) &&) true
	touch $@

fix-rtl: $(FIX)/rtl/patched
fix-bench: $(FIX)/tb/patched

# LAYOUT
# The pins come from the 1.0 top's placement (the grade's rule in flow/grade/grade.mk).
FIX_TOP_VARS = TOP=$(FIX_TOP) TOP_RTL="$(FIX_TOP_RTL)" TOP_PINS=$(GRADE)/top_floorplan.def \
  TOP_SPARES=flow/top/spares.tcl

fix-top-place: fix-rtl lane $(GRADE)/top_floorplan.def
	$(MAKE) top-place $(FIX_TOP_VARS)

fix-top: fix-rtl lane $(GRADE)/top_floorplan.def
	$(MAKE) top $(FIX_TOP_VARS)

fix: fix-top fix-bench

# The synthesized 1.3 top against its patched RTL, as for 1.0 (flow/top/top.mk).
fix-equivalence: fix-rtl
	$(MAKE) top-equivalence $(FIX_TOP_VARS)

clean-fix:
	rm -rf $(FIX) $(FIX_TOP)

# HAND-OFF SET
FIX_HANDOFF = HANDOFF=build/handoff_1.3 HANDOFF_LEVEL=$(FIX_TOP) HANDOFF_SCHEDULE=$(FIX)/record/schedule.rst \
  SIGNOFF_TIMING=build/signoff/iqc_top_fix/timing

handoff-1.3:
	$(MAKE) handoff $(FIX_TOP_VARS) $(FIX_HANDOFF)

# 1.3 replaces 1.0 to 1.2 in place, so its top LEF must equal 1.0's in outline and pins.
check-lef-dropin-1.3:
	python3 scripts/lef_dropin.py $(LEF_1.0) build/handoff_1.3/iqc_top.lef

# OWN CHECKS ON RELEASE 1.3
FIX_LEVEL = $(FIX_TOP_VARS) MEASURE=$(FIX)/measure FLAT=$(FIX)/flat
FIX_XPROP_FILES = $(sort $(wildcard $(FIX)/rtl/*.sv)) $(sort $(wildcard sim/*.sv)) tests/xprop/iqc_xprop_tb.sv

fix-checks: fix-rtl
	failed=0; \
	for check in measure-top measure-flat hold-classes top-equivalence; do \
	  $(MAKE) $$check $(FIX_LEVEL) || failed=1; \
	done; \
	$(MAKE) top-scan-flush $(FIX_LEVEL) TOP_SCAN=$(FIX)/scan || failed=1; \
	$(MAKE) xprop XPROP=$(FIX)/xprop XPROP_FILES="$(FIX_XPROP_FILES)" || failed=1; \
	$(MAKE) schedule $(FIX_LEVEL) RECORD=$(FIX)/record SCHEDULE_TOP_DB=$(FIX_TOP)/9_eco.odb \
	  SIGNOFF_TIMING=build/signoff/iqc_top_fix/timing || failed=1; \
	$(MAKE) handoff-1.3 || failed=1; \
	$(MAKE) check-top-abstract $(FIX_TOP_VARS) $(FIX_HANDOFF) || failed=1; \
	$(MAKE) check-lef-dropin-1.3 || failed=1; \
	exit $$failed
