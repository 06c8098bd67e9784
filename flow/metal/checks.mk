.PHONY: metal-checks metal-scan-flush metal-paths metal-masks

# SCAN FLUSH OF THE 1.2 NETLIST
# The flush counts every scan flop cell in the netlist, spare or in use, so a spare flop
# that 1.2 takes into its logic must still shift in its chain.
metal-scan-flush: $(METAL)/final.v
	$(MAKE) top-scan-flush TOP_NETLIST=$(METAL)/final.v TOP_SCAN=$(METAL)/scan

# ADDRESS PATHS OF EACH RELEASE
# The named path from address bit 5 into capture_row_q[4] and every endpoint of address
# bits 3 to 6, timed at SS on each release's database with its own sign-off's parasitics,
# so the three releases compare as the sign-off sees them. Release 1.2 must keep at least
# 45 ps on the named path: 1.0's 69.7 ps, less up to 25 ps for the second load that the
# synchronizer's output keeps (the buffer toward the 1.1 patch) and the patch's taps.
METAL_PATH_MIN := 45

define metal_path
$(METAL)/paths/$(1).txt: $(2)/9_eco.odb build/signoff/$(3)/parasitics/SS.spef scripts/path_slack.tcl
	@mkdir -p $$(@D)
	$$(call stage,RESULTS=$(2) PATH_DB=$(2)/9_eco.odb PATH_SPEF=build/signoff/$(3)/parasitics/SS.spef PATH_OUT=$$@ \
	  PATH_MIN=$(4) $$(ROUTER_RUN) scripts/path_slack.tcl,address paths $(1),$(METAL)/paths/$(1).log)
endef
$(eval $(call metal_path,1.0,$(TOP),iqc_top,))
$(eval $(call metal_path,1.1,$(ECO),iqc_top_eco,))
$(eval $(call metal_path,1.2,$(METAL),iqc_top_metal,$(METAL_PATH_MIN)))

metal-paths: $(METAL)/paths/1.0.txt $(METAL)/paths/1.1.txt $(METAL)/paths/1.2.txt

# MASKS OF 1.1 AND 1.2
# Wires, patches and vias of the two final DEFs compared as shapes on each layer, without
# net names, and every component's master and place, so the masks that 1.2 changes are
# listed and the base layers are seen to be those of 1.1.
metal-masks: $(METAL)/masks.txt

$(METAL)/masks.txt: $(ECO)/final.def $(METAL)/final.def scripts/mask_layers.py
	python3 scripts/mask_layers.py $(ECO)/final.def $(METAL)/final.def > $@

# OWN CHECKS ON THE 1.2 DATABASE
# The checks of eco-checks on the metal-only ECO, each into a folder of its own under
# build/metal, with the 1.2 RTL. The hand-off set is the one that make handoff writes, and
# its LEF must equal 1.0's, since the change keeps every pin and the outline. The 1.2
# frozen table lists no exceptions, so there is nothing like eco-frozen-check to run.
METAL_LEVEL = MEASURE_LEVEL=$(METAL) MEASURE=$(METAL)/measure FLAT=$(METAL)/flat
METAL_XPROP_FILES = $(sort $(wildcard $(METAL)/rtl/*.sv)) $(sort $(wildcard sim/*.sv)) tests/xprop/iqc_xprop_tb.sv
LEF_1.0 ?= build/handoff/iqc_top.lef

metal-checks: $(METAL)/9_eco.odb $(METAL)/final.gds $(METAL)/rtl/patched
	failed=0; \
	for check in measure-top measure-flat hold-classes; do \
	  $(MAKE) $$check $(METAL_LEVEL) || failed=1; \
	done; \
	$(MAKE) xprop XPROP=$(METAL)/xprop XPROP_FILES="$(METAL_XPROP_FILES)" || failed=1; \
	$(MAKE) metal-scan-flush || failed=1; \
	$(MAKE) metal-equivalence || failed=1; \
	$(MAKE) metal-paths || failed=1; \
	$(MAKE) schedule $(METAL_LEVEL) RECORD=$(METAL)/record SCHEDULE_TOP_DB=$(METAL)/9_eco.odb || failed=1; \
	$(MAKE) handoff || failed=1; \
	$(MAKE) check-top-abstract || failed=1; \
	cmp $(LEF_1.0) $(HANDOFF)/iqc_top.lef || { echo "metal-checks: the 1.2 LEF differs from 1.0's"; failed=1; }; \
	exit $$failed
