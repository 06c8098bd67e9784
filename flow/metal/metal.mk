.PHONY: metal-equivalence metal metal-rtl metal-bench metal-synth metal-rewire metal-route metal-final metal-gds metal-picture clean-metal

# METAL-ONLY ECO FILES
# Release 1.2 is a metal-only change of release 1.1: its RTL and bench are copies of the
# sources with the 1.1 patches and then the 1.2 patches applied, under build/metal, and
# its layout starts from the 1.1 final database.
METAL := build/metal
METAL_TOP_RTL = $(patsubst rtl/%,$(METAL)/rtl/%,$(TOP_RTL))

$(METAL)/%: DESIGN := iqc_top
$(METAL)/%: RESULTS := $(METAL)
$(METAL)/%: FUNC_SDC := constraints/iqc_top.sdc
$(METAL)/%: SHIFT_SDC := constraints/iqc_top_shift.sdc
$(METAL)/%: MACROS := fakeram_256x64 fakeram7_128x64 fakeregfile_128x64

# PATCHED SOURCES
$(METAL)/rtl.sha: FORCE
	@scripts/stamp.sh $@ $(sort $(wildcard rtl/*.sv)) eco/rtl.patch eco/rtl_1.2.patch

$(METAL)/rtl/patched: $(METAL)/rtl.sha
	rm -rf $(METAL)/rtl && mkdir -p $(METAL)/rtl && cp rtl/*.sv $(METAL)/rtl/
	patch -s --no-backup-if-mismatch -p1 -d $(METAL) < eco/rtl.patch
	patch -s --no-backup-if-mismatch -p1 -d $(METAL) < eco/rtl_1.2.patch
	touch $@

$(METAL)/tb.sha: FORCE
	@scripts/stamp.sh $@ $(sort $(wildcard tb/*)) eco/bench.patch $(wildcard eco/bench_1.2.patch)

$(METAL)/tb/patched: $(METAL)/tb.sha
	rm -rf $(METAL)/tb && mkdir -p $(METAL)/tb && cp tb/* $(METAL)/tb/
	patch -s --no-backup-if-mismatch -p1 -d $(METAL) < eco/bench.patch
	$(if $(wildcard eco/bench_1.2.patch),patch -s --no-backup-if-mismatch -p1 -d $(METAL) < eco/bench_1.2.patch)
	touch $@

# RESYNTHESIZED NETLIST
# The 1.2 RTL synthesized as the top is: the netlist that equivalence compares the
# rewired layout with. The layout is not made from it.
$(METAL)/1_synth.sha: $(METAL)/rtl/patched $(LANE_LIB) FORCE
	@scripts/stamp.sh $@ $(METAL)/rtl.sha $(TOP_SDC) $(TOP_CELLS) $(LANE_LIB) tools/synth.tcl tools/tools.mk flow/common/dont_use.tcl

$(METAL)/1_synth.v: $(METAL)/1_synth.sha
	$(call stage,$(SYNTH_RUN) iqc_top $(METAL) $(SYNTH_THREADS) constraints/iqc_top.sdc $(METAL_TOP_RTL),1.2 synthesis,$(METAL)/1_synth.log)

# EQUIVALENCE
# The synthesized 1.2 top against its patched RTL, as for 1.0 (flow/top/top.mk).
$(eval $(call top_equivalence,$(METAL),$(METAL_TOP_RTL)))
metal-equivalence: $(METAL)/equivalence.pass

metal-rtl: $(METAL)/rtl/patched
metal-bench: $(METAL)/tb/patched
metal-synth: $(METAL)/1_synth.v

clean-metal:
	rm -rf $(METAL)

# METAL-ONLY STAGES
# The logic difference is mapped onto free 1.1 spare cells and rewired in the 1.1 final
# database; only the touched nets are routed again.
METAL_START := $(ECO)/9_eco.odb

$(METAL)/1_rewire.sha: $(ECO)/9_eco.odb FORCE
	@scripts/stamp.sh $@ $(ECO)/9_eco.sha flow/metal/1_rewire.tcl flow/metal/patch.tcl flow/eco/common.tcl

$(METAL)/1_rewire.odb: $(METAL)/1_rewire.sha
	$(call stage,METAL_START=$(METAL_START) $(ROUTER_RUN) flow/metal/1_rewire.tcl,metal rewire,$(METAL)/1_rewire.log)

$(METAL)/2_route.sha: $(METAL)/1_rewire.odb FORCE
	@scripts/stamp.sh $@ $(METAL)/1_rewire.sha flow/metal/2_route.tcl flow/eco/common.tcl $(TOP_ROUTED) $(LANE_VIEWS) $(COMMON) $(TOP_SDC)

$(METAL)/2_route.odb: $(METAL)/2_route.sha
	$(call stage,$(ROUTER_RUN) flow/metal/2_route.tcl,metal route,$(METAL)/2_route.log)

metal-rewire: $(METAL)/1_rewire.odb
metal-route: $(METAL)/2_route.odb

$(METAL)/9_eco.sha: $(METAL)/2_route.odb FORCE
	@scripts/stamp.sh $@ $(METAL)/2_route.sha flow/metal/3_final.tcl

$(METAL)/9_eco.odb $(METAL)/final.def $(METAL)/final.v &: $(METAL)/9_eco.sha
	$(call stage,$(ROUTER_RUN) flow/metal/3_final.tcl,metal final database,$(METAL)/3_final.log)

$(METAL)/final.gds: $(METAL)/final.def $(LANE)/final.gds $(LANE_LEF) flow/common/merge_gds.sh
	$(call stage,GDS_ALLOW_EMPTY='fake.*' flow/common/merge_gds.sh iqc_top $(METAL)/final.def $@ $(LANE_LEF) $(LANE)/final.gds \
	  $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef),metal GDS merge,$(METAL)/merge_gds.log)

metal-final: $(METAL)/9_eco.odb
metal-gds: $(METAL)/final.gds
metal: metal-gds metal-bench metal-synth metal-picture

-include flow/metal/checks.mk

# PICTURES
# The used spares in the first highlight colour and the spares left in the second.
$(METAL)/cells.png: $(METAL)/final.def flow/eco/picture.tcl
	$(if $(PICTURE_RUN),,$(error PICTURE_RUN is not set in tools/tools.mk))
	awk 'NR == FNR { used[$$1] = 1; next } /_ASAP7_75t_/ && !($$1 in used)' $(METAL)/used.txt $(ECO)/spares.txt > $(METAL)/spares_free.txt
	PICTURE_DEF=$(METAL)/final.def PICTURE=$(abspath $@) PICTURE_ADDED=$(METAL)/used.txt PICTURE_SPARES=$(METAL)/spares_free.txt \
	  $(PICTURE_RUN) flow/eco/picture.tcl > $(METAL)/picture_cells.log 2>&1

$(METAL)/route.png: $(METAL)/final.def flow/top/picture.tcl
	$(if $(PICTURE_RUN),,$(error PICTURE_RUN is not set in tools/tools.mk))
	PICTURE_DEF=$(METAL)/final.def PICTURE=$(abspath $@) PICTURE_WIRES=1 $(PICTURE_RUN) flow/top/picture.tcl > $(METAL)/picture_route.log 2>&1

metal-picture: $(METAL)/route.png $(METAL)/cells.png
