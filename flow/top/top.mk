.PHONY: top top-synth top-floorplan top-pdn top-scan top-place top-cts top-global-route top-route top-final top-eco top-gds top-picture clean-top \
        top-equivalence equivalence-fault

# TOP FILES
# The lanes are read as their abstract and timing view, so the top leaves their RTL out
# but for the module itself.
TOP := build/iqc_top
TOP_RTL := $(filter-out $(wildcard rtl/iqc_lane_*.sv),$(sort $(wildcard rtl/*.sv)))
TOP_FUNC_SDC := constraints/iqc_top.sdc
TOP_SDC := $(TOP_FUNC_SDC) constraints/iqc_top_shift.sdc
TOP_CELLS := $(sort $(wildcard flow/cells/*.v))
LANE_LEF := $(LANE)/iqc_lane.lef
LANE_LIB := $(LANE)/iqc_lane_ss.lib
LANE_SHIFT_LIB := $(LANE)/iqc_lane_shift_ss.lib
LANE_VIEWS := $(LANE_LEF) $(LANE_LIB) $(LANE_SHIFT_LIB) flow/top/lane_views.tcl
LANE_FAST_LIB := $(LANE)/iqc_lane_ff.lib
LANE_SHIFT_FAST_LIB := $(LANE)/iqc_lane_shift_ff.lib
TOP_ROUTED := $(LANE_FAST_LIB) $(LANE_SHIFT_FAST_LIB) flow/top/fast_views.tcl flow/common/fast.tcl \
  flow/common/corners.tcl flow/common/hold_cells.tcl flow/common/port_buffers.tcl flow/common/stage_reports.tcl \
  flow/top/clock_report.tcl flow/top/hold_margins.tcl flow/common/session.tcl flow/top/session.tcl flow/common/global_route_end.tcl

export LANE_LEF LANE_LIB LANE_SHIFT_LIB LANE_FAST_LIB LANE_SHIFT_FAST_LIB
$(TOP)/%: DESIGN := iqc_top
$(TOP)/%: RESULTS := $(TOP)
$(TOP)/%: FUNC_SDC := $(TOP_FUNC_SDC)
$(TOP)/%: SHIFT_SDC := constraints/iqc_top_shift.sdc
$(TOP)/%: MACROS := fakeram_256x64 fakeram7_128x64 fakeregfile_128x64

# TOP STAGES
# TOP_OFFSETS may name the file that flow/top/6_cts.tcl reads for scheduled clock offsets,
# TOP_PINS a DEF whose pins the floorplan takes, and TOP_SPARES the spare cells of global
# placement.
TOP_OFFSETS ?=
TOP_PINS ?=
TOP_SPARES ?=

$(TOP)/1_synth.sha: $(LANE_LIB) FORCE
	@scripts/stamp.sh $@ $(TOP_RTL) $(TOP_SDC) $(TOP_CELLS) $(LANE_LIB) tools/synth.tcl tools/tools.mk flow/common/dont_use.tcl

$(TOP)/1_synth.v: $(TOP)/1_synth.sha
	$(call stage,$(SYNTH_RUN) iqc_top $(TOP) $(SYNTH_THREADS) $(TOP_FUNC_SDC) $(TOP_RTL),top synthesis,$(TOP)/1_synth.log)

$(TOP)/2_floorplan.sha: $(TOP)/1_synth.v $(LANE_VIEWS) $(TOP_PINS) FORCE
	@scripts/stamp.sh $@ $(TOP)/1_synth.sha flow/top/2_floorplan.tcl $(LANE_VIEWS) $(COMMON) $(TOP_SDC) tools/tools.mk \
	  $(if $(TOP_PINS),flow/common/pins_from_def.tcl $(TOP_PINS))

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.sha
	$(call stage,TOP_PINS=$(TOP_PINS) $(ROUTER_RUN) flow/top/2_floorplan.tcl,top floorplan,$(TOP)/2_floorplan.log)

$(TOP)/3_pdn.sha: $(TOP)/2_floorplan.odb FORCE
	@scripts/stamp.sh $@ $(TOP)/2_floorplan.sha flow/top/3_pdn.tcl $(LANE_VIEWS) $(COMMON) $(TOP_SDC)

$(TOP)/3_pdn.odb: $(TOP)/3_pdn.sha
	$(call stage,$(ROUTER_RUN) flow/top/3_pdn.tcl,top power grid,$(TOP)/3_pdn.log)

$(TOP)/4_scan.sha: $(TOP)/3_pdn.odb FORCE
	@scripts/stamp.sh $@ $(TOP)/3_pdn.sha flow/top/4_scan.tcl flow/common/scan_swap.tcl $(LANE_VIEWS) $(COMMON) $(TOP_SDC)

$(TOP)/4_scan.odb: $(TOP)/4_scan.sha
	$(call stage,$(ROUTER_RUN) flow/top/4_scan.tcl,top scan flops,$(TOP)/4_scan.log)

$(TOP)/5_1_global.sha: $(TOP)/4_scan.odb FORCE
	@scripts/stamp.sh $@ $(TOP)/4_scan.sha flow/top/5_1_global.tcl flow/top/regions.tcl flow/common/scan_stitch.tcl $(LANE_VIEWS) $(COMMON) $(TOP_SDC) \
	  $(TOP_SPARES)

$(TOP)/5_1_global.odb: $(TOP)/5_1_global.sha
	$(call stage,TOP_SPARES=$(TOP_SPARES) $(ROUTER_RUN) flow/top/5_1_global.tcl,top global placement and chains,$(TOP)/5_1_global.log)

$(TOP)/5_place.sha: $(TOP)/5_1_global.odb FORCE
	@scripts/stamp.sh $@ $(TOP)/5_1_global.sha flow/top/5_place.tcl flow/common/checks.tcl flow/common/reports.tcl $(LANE_VIEWS) $(COMMON) $(TOP_SDC)

$(TOP)/5_place.odb: $(TOP)/5_place.sha
	$(call stage,$(ROUTER_RUN) flow/top/5_place.tcl,top placement,$(TOP)/5_place.log)

$(TOP)/6_cts.sha: $(TOP)/5_place.odb FORCE
	@scripts/stamp.sh $@ $(TOP)/5_place.sha flow/top/6_cts.tcl $(TOP_ROUTED) $(LANE_VIEWS) $(COMMON) $(TOP_SDC) $(TOP_OFFSETS)

$(TOP)/6_cts.odb: $(TOP)/6_cts.sha
	$(call stage,TOP_OFFSETS=$(TOP_OFFSETS) $(ROUTER_RUN) flow/top/6_cts.tcl,top clock tree,$(TOP)/6_cts.log)

$(TOP)/7_1_global_route.sha: $(TOP)/6_cts.odb FORCE
	@scripts/stamp.sh $@ $(TOP)/6_cts.sha flow/top/7_1_global_route.tcl $(TOP_ROUTED) $(LANE_VIEWS) $(COMMON) $(TOP_SDC)

$(TOP)/7_1_global_route.odb: $(TOP)/7_1_global_route.sha
	$(call stage,$(ROUTER_RUN) flow/top/7_1_global_route.tcl,top global route,$(TOP)/7_1_global_route.log)

$(TOP)/7_route.sha: $(TOP)/7_1_global_route.odb FORCE
	@scripts/stamp.sh $@ $(TOP)/7_1_global_route.sha flow/top/7_route.tcl $(TOP_ROUTED) $(LANE_VIEWS) $(COMMON) $(TOP_SDC)

$(TOP)/7_route.odb: $(TOP)/7_route.sha
	$(call stage,$(ROUTER_RUN) flow/top/7_route.tcl,top detailed route,$(TOP)/7_route.log)

$(TOP)/8_final.sha: $(TOP)/7_route.odb FORCE
	@scripts/stamp.sh $@ $(TOP)/7_route.sha flow/top/8_final.tcl flow/common/fill.tcl flow/common/checks.tcl $(LANE_VIEWS) $(COMMON) $(TOP_SDC)

$(TOP)/8_final.odb $(TOP)/8_final.spef &: $(TOP)/8_final.sha
	$(call stage,$(ROUTER_RUN) flow/top/8_final.tcl,top fill and extraction,$(TOP)/8_final.log)

$(TOP)/9_eco.sha: $(TOP)/8_final.odb FORCE
	@scripts/stamp.sh $@ $(TOP)/8_final.sha flow/top/9_eco.tcl flow/common/eco_cells.tcl flow/common/fill.tcl flow/common/checks.tcl \
	  $(TOP_ROUTED) $(LANE_VIEWS) $(COMMON) $(TOP_SDC)

$(TOP)/9_eco.odb $(TOP)/final.def $(TOP)/final.v &: $(TOP)/9_eco.sha
	$(call stage,$(ROUTER_RUN) flow/top/9_eco.tcl,top timing ECO and final database,$(TOP)/9_eco.log)

# The kit has no layout for the SRAM models, so their cells stay empty in the GDS.
$(TOP)/final.gds: $(TOP)/final.def $(LANE)/final.gds $(LANE_LEF) flow/common/merge_gds.sh
	$(call stage,GDS_ALLOW_EMPTY='fake.*' flow/common/merge_gds.sh iqc_top $(TOP)/final.def $@ $(LANE_LEF) $(LANE)/final.gds \
	  $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef),top GDS merge,$(TOP)/merge_gds.log)

$(TOP)/place.png: $(TOP)/5_place.odb flow/top/picture.tcl
	$(if $(PICTURE_RUN),,$(error PICTURE_RUN is not set in tools/tools.mk))
	PICTURE_DEF=$(TOP)/5_place.def PICTURE=$(abspath $@) $(PICTURE_RUN) flow/top/picture.tcl > $(TOP)/picture.log 2>&1

$(TOP)/route.png: $(TOP)/final.def flow/top/picture.tcl
	$(if $(PICTURE_RUN),,$(error PICTURE_RUN is not set in tools/tools.mk))
	PICTURE_DEF=$(TOP)/final.def PICTURE=$(abspath $@) PICTURE_WIRES=1 $(PICTURE_RUN) flow/top/picture.tcl > $(TOP)/picture_route.log 2>&1

# TOP EQUIVALENCE
# The synthesized top against its RTL in functional mode (scan_en and test_mode at 0),
# after the three resets, with the lanes and SRAMs compared at their pins. The sign-off's
# rtl check pairs the same two designs but leaves about 211 of their 23,000 compare points
# (the multiplier's upper products) to random cycles; this is a full proof of them. The
# sign-off's equiv check takes the synthesized netlist on to the layout.
# $(call top_equivalence,FOLDER,RTL) gives the rules for the top in FOLDER, whose
# synthesis wrote FOLDER/1_synth.v and its stages.
TOP_EQUIV_CLOCKS := clk_dsp,clk_obs,pclk,scan_clk
TOP_EQUIV = BLACKBOX=iqc_lane BOX_LIBS=$(LANE_LIB) CLOCKS=$(TOP_EQUIV_CLOCKS) $(EQUIV_TOP_RUN) iqc_top
define top_equivalence
$(1)/equivalence.sha: $(1)/1_synth.v FORCE
	@scripts/stamp.sh $$@ $(1)/1_synth.sha $(2) $(LANE_LIB) $(EQUIV_TOP_FILES)

$(1)/equivalence.pass: $(1)/equivalence.sha
	$$(call stage,$$(TOP_EQUIV) $(1)/1_synth.v $(1)/stages $(1)/equivalence $(2),equivalence,$(1)/equivalence.log)
	@touch $$@
endef
$(eval $(call top_equivalence,$(TOP),$(TOP_RTL)))

top-equivalence: $(TOP)/equivalence.pass

# The same proof on a copy of the synthesized top whose pready output is inverted
# (scripts/netlist_fault.py) must find the two designs different.
$(TOP)/equivalence_fault.log: $(TOP)/1_synth.v FORCE
	@mkdir -p $(TOP)/equivalence_fault
	python3 scripts/netlist_fault.py $(TOP)/1_synth.v $(TOP)/equivalence_fault/1_synth.v
	$(call stage,EXPECT_DIFFERENT=1 $(TOP_EQUIV) $(TOP)/equivalence_fault/1_synth.v $(TOP)/stages $(TOP)/equivalence_fault/work $(TOP_RTL),equivalence fault,$(TOP)/equivalence_fault.log)

equivalence-fault: $(TOP)/equivalence_fault.log

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-scan: $(TOP)/4_scan.odb
top-place: $(TOP)/5_place.odb
top-cts: $(TOP)/6_cts.odb
top-global-route: $(TOP)/7_1_global_route.odb
top-route: $(TOP)/7_route.odb
top-final: $(TOP)/8_final.odb
top-eco: $(TOP)/9_eco.odb
top-gds: $(TOP)/final.gds
top-picture: $(TOP)/place.png $(TOP)/route.png
top: top-gds top-picture

clean-top:
	rm -rf $(TOP)

# SCAN FLUSH
# TOP_NETLIST can name another routed top netlist, which is flushed with the lane's.
.PHONY: top-scan-flush top-scan-flush-fault
TOP_NETLIST ?= $(TOP)/final.v
TOP_SCAN := build/scan_top
TOP_SCAN_FILES := $(TOP_NETLIST) $(LANE)/final.v $(sort $(wildcard sim/*.sv))

top-scan-flush: $(TOP_NETLIST) $(LANE)/final.v
	$(call scan_flush,$(TOP_SCAN)/flush,tests/scan/top_flush_tb.sv,$(TOP_SCAN_FILES))

top-scan-flush-fault: $(TOP_NETLIST) $(LANE)/final.v
	$(call scan_flush,$(TOP_SCAN)/fault,tests/scan/top_flush_tb.sv,$(TOP_SCAN_FILES),20)
