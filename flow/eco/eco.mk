.PHONY: eco-equivalence eco eco-rtl eco-bench eco-synth eco-patch eco-route eco-fix eco-final eco-gds eco-picture eco-scan-flush \
        eco-scan-flush-fault eco-checks eco-handoff eco-frozen clean-eco

# ECO FILES
# Release 1.1 is an ECO on the released top: the patched RTL and bench are copies under
# build/eco, and the layout starts from the top's ECO database.
ECO := build/eco
ECO_TOP_RTL = $(patsubst rtl/%,$(ECO)/rtl/%,$(TOP_RTL))
ECO_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(LANE_LEF) $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

$(ECO)/%: DESIGN := iqc_top
$(ECO)/%: RESULTS := $(ECO)
$(ECO)/%: FUNC_SDC := constraints/iqc_top.sdc
$(ECO)/%: SHIFT_SDC := constraints/iqc_top_shift.sdc
$(ECO)/%: MACROS := fakeram_256x64 fakeram7_128x64 fakeregfile_128x64

# PATCHED SOURCES
$(ECO)/rtl.sha: FORCE
	@scripts/stamp.sh $@ $(sort $(wildcard rtl/*.sv)) eco/rtl.patch

$(ECO)/rtl/patched: $(ECO)/rtl.sha
	rm -rf $(ECO)/rtl && mkdir -p $(ECO)/rtl && cp rtl/*.sv $(ECO)/rtl/
	patch -s --no-backup-if-mismatch -p1 -d $(ECO) < eco/rtl.patch
	touch $@

$(ECO)/tb.sha: FORCE
	@scripts/stamp.sh $@ $(sort $(wildcard tb/*)) eco/bench.patch

$(ECO)/tb/patched: $(ECO)/tb.sha
	rm -rf $(ECO)/tb && mkdir -p $(ECO)/tb && cp tb/* $(ECO)/tb/
	patch -s --no-backup-if-mismatch -p1 -d $(ECO) < eco/bench.patch
	touch $@

# ECO STAGES
$(ECO)/1_synth.sha: $(ECO)/rtl/patched $(LANE_LIB) FORCE
	@scripts/stamp.sh $@ $(ECO)/rtl.sha $(TOP_SDC) $(TOP_CELLS) $(LANE_LIB) tools/synth.tcl tools/tools.mk flow/common/dont_use.tcl

$(ECO)/1_synth.v: $(ECO)/1_synth.sha
	$(call stage,$(SYNTH_RUN) iqc_top $(ECO) $(SYNTH_THREADS) constraints/iqc_top.sdc $(ECO_TOP_RTL),ECO synthesis,$(ECO)/1_synth.log)

$(ECO)/patch.sha: $(ECO)/1_synth.v $(TOP)/1_synth.v FORCE
	@scripts/stamp.sh $@ $(ECO)/1_synth.sha $(TOP)/1_synth.sha scripts/eco_patch.py $(LANE_LEF)

$(ECO)/patch.tcl: $(ECO)/patch.sha
	python3 scripts/eco_patch.py $(ECO)/1_synth.v --released $(TOP)/1_synth.v $(foreach lef,$(ECO_LEFS),--lef $(lef)) --tcl $@

$(ECO)/1_patch.sha: $(ECO)/patch.tcl $(TOP)/9_eco.odb FORCE
	@scripts/stamp.sh $@ $(ECO)/patch.tcl $(TOP)/9_eco.sha flow/eco/1_patch.tcl flow/eco/spares.tcl flow/eco/common.tcl $(TOP_ROUTED) $(LANE_VIEWS) $(COMMON) $(TOP_SDC)

$(ECO)/1_patch.odb: $(ECO)/1_patch.sha
	$(call stage,ECO_START=$(TOP)/9_eco.odb ECO_START_SPEF=$(TOP)/8_final.spef $(ROUTER_RUN) flow/eco/1_patch.tcl,ECO patch and spares,$(ECO)/1_patch.log)

$(ECO)/2_route.sha: $(ECO)/1_patch.odb FORCE
	@scripts/stamp.sh $@ $(ECO)/1_patch.sha flow/eco/2_route.tcl flow/eco/common.tcl $(TOP_ROUTED) $(LANE_VIEWS) $(COMMON) $(TOP_SDC)

$(ECO)/2_route.odb: $(ECO)/2_route.sha
	$(call stage,$(ROUTER_RUN) flow/eco/2_route.tcl,ECO repair and route,$(ECO)/2_route.log)

$(ECO)/3_fix.sha: $(ECO)/2_route.odb FORCE
	@scripts/stamp.sh $@ $(ECO)/2_route.sha flow/eco/3_fix.tcl flow/eco/common.tcl $(TOP_ROUTED) $(LANE_VIEWS) $(COMMON) $(TOP_SDC)

$(ECO)/3_fix.odb: $(ECO)/3_fix.sha
	$(call stage,$(ROUTER_RUN) flow/eco/3_fix.tcl,ECO repair on routed wires,$(ECO)/3_fix.log)

$(ECO)/9_eco.sha: $(ECO)/3_fix.odb FORCE
	@scripts/stamp.sh $@ $(ECO)/3_fix.sha flow/eco/4_final.tcl flow/common/fill.tcl flow/common/checks.tcl $(TOP_ROUTED) $(LANE_VIEWS) $(COMMON) $(TOP_SDC)

$(ECO)/9_eco.odb $(ECO)/final.def $(ECO)/final.v &: $(ECO)/9_eco.sha
	$(call stage,$(ROUTER_RUN) flow/eco/4_final.tcl,ECO fill and final database,$(ECO)/4_final.log)

$(ECO)/final.gds: $(ECO)/final.def $(LANE)/final.gds $(LANE_LEF) flow/common/merge_gds.sh
	$(call stage,GDS_ALLOW_EMPTY='fake.*' flow/common/merge_gds.sh iqc_top $(ECO)/final.def $@ $(LANE_LEF) $(LANE)/final.gds \
	  $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef),ECO GDS merge,$(ECO)/merge_gds.log)

$(ECO)/route.png: $(ECO)/final.def flow/top/picture.tcl
	$(if $(PICTURE_RUN),,$(error PICTURE_RUN is not set in tools/tools.mk))
	PICTURE_DEF=$(ECO)/final.def PICTURE=$(abspath $@) PICTURE_WIRES=1 $(PICTURE_RUN) flow/top/picture.tcl > $(ECO)/picture_route.log 2>&1

# The patch's cells and the spares, highlighted over the placed die.
$(ECO)/cells.png: $(ECO)/final.def flow/eco/picture.tcl
	$(if $(PICTURE_RUN),,$(error PICTURE_RUN is not set in tools/tools.mk))
	PICTURE_DEF=$(ECO)/final.def PICTURE=$(abspath $@) PICTURE_ADDED=$(ECO)/added.txt PICTURE_SPARES=$(ECO)/spares.txt \
	  $(PICTURE_RUN) flow/eco/picture.tcl > $(ECO)/picture_cells.log 2>&1

eco-rtl: $(ECO)/rtl/patched
eco-bench: $(ECO)/tb/patched

# EQUIVALENCE
# The synthesized 1.1 top against its patched RTL, as for 1.0 (flow/top/top.mk).
$(eval $(call top_equivalence,$(ECO),$(ECO_TOP_RTL)))
eco-equivalence: $(ECO)/equivalence.pass

eco-synth: $(ECO)/1_synth.v
eco-patch: $(ECO)/1_patch.odb
eco-route: $(ECO)/2_route.odb
eco-fix: $(ECO)/3_fix.odb
eco-final: $(ECO)/9_eco.odb
eco-gds: $(ECO)/final.gds
eco-picture: $(ECO)/route.png $(ECO)/cells.png
eco: eco-gds eco-bench eco-picture

clean-eco:
	rm -rf $(ECO)

# FROZEN TABLE
# The ECO sign-off's frozen table lists the swept gates, the added registers and the spare
# flops of the stage's own lists. eco-frozen writes it anew, and eco-frozen-check fails
# when the committed table differs from the one that the lists give.
ECO_FROZEN := signoff/iqc_top_eco.frozen.toml
ECO_FROZEN_RUN = python3 scripts/eco_frozen.py --swept $(ECO)/swept.txt --added $(ECO)/added.txt \
  --spares $(ECO)/spares.txt --start $(TOP)/final.def

eco-frozen: $(ECO)/1_patch.odb
	$(ECO_FROZEN_RUN) --output $(ECO_FROZEN)

eco-frozen-check: $(ECO)/1_patch.odb
	$(ECO_FROZEN_RUN) --output $(ECO)/frozen.toml
	cmp $(ECO)/frozen.toml $(ECO_FROZEN) || { echo "eco-frozen-check: $(ECO_FROZEN) differs from the stage's lists (make eco-frozen)"; exit 1; }

# SCAN FLUSH OF THE ECO NETLIST
eco-scan-flush: $(ECO)/final.v
	$(MAKE) top-scan-flush TOP_NETLIST=$(ECO)/final.v TOP_SCAN=$(ECO)/scan

eco-scan-flush-fault: $(ECO)/final.v
	$(MAKE) top-scan-flush-fault TOP_NETLIST=$(ECO)/final.v TOP_SCAN=$(ECO)/scan

# OWN CHECKS ON THE ECO DATABASE
# The measurements, flat timing, hold classes, four-state check, scan flush, schedule
# record and hand-off set of the released top, run on the ECO database and the patched
# RTL, each into a folder of its own under build/eco. The hand-off set of 1.1 goes to
# build/handoff_1.1, takes its reference pins from the ECO sign-off and its skew schedule
# record from the ECO's schedule, and its LEF must equal 1.0's in build/handoff.
ECO_LEVEL = MEASURE_LEVEL=$(ECO) MEASURE=$(ECO)/measure FLAT=$(ECO)/flat
ECO_XPROP_FILES = $(sort $(wildcard $(ECO)/rtl/*.sv)) $(sort $(wildcard sim/*.sv)) tests/xprop/iqc_xprop_tb.sv
ECO_HANDOFF = HANDOFF_LEVEL=$(ECO) HANDOFF=build/handoff_1.1 SIGNOFF_TIMING=build/signoff/iqc_top_eco/timing \
  HANDOFF_SCHEDULE=$(ECO)/record/schedule.rst

eco-checks: $(ECO)/9_eco.odb $(ECO)/final.gds $(ECO)/rtl/patched
	failed=0; \
	for check in measure-top measure-flat hold-classes; do \
	  $(MAKE) $$check $(ECO_LEVEL) || failed=1; \
	done; \
	$(MAKE) xprop XPROP=$(ECO)/xprop XPROP_FILES="$(ECO_XPROP_FILES)" || failed=1; \
	$(MAKE) eco-scan-flush || failed=1; \
	$(MAKE) eco-equivalence || failed=1; \
	$(MAKE) eco-frozen-check || failed=1; \
	$(MAKE) schedule $(ECO_LEVEL) RECORD=$(ECO)/record SCHEDULE_TOP_DB=$(ECO)/9_eco.odb || failed=1; \
	$(MAKE) handoff $(ECO_HANDOFF) || failed=1; \
	$(MAKE) check-top-abstract $(ECO_HANDOFF) || failed=1; \
	cmp build/handoff/iqc_top.lef build/handoff_1.1/iqc_top.lef || { echo "eco-checks: the 1.1 LEF differs from 1.0's"; failed=1; }; \
	exit $$failed
