.PHONY: hold-classes hold-classes-fault

# HOLD BUFFERS BY PATH CLASS
# Each level's latest stage, as the measurements read it. The table and the list of
# buffers are written beside the log.
HOLD_CLASSES_LANE = $(MEASURE_LANE) SHIFT_SDC=$(LANE_SHIFT_SDC)
HOLD_CLASSES_TOP = $(MEASURE_TOP) FUNC_SDC=$(TOP_FUNC_SDC) SHIFT_SDC=constraints/iqc_top_shift.sdc

hold-classes:
	@mkdir -p $(MEASURE); rm -f $(MEASURE)/iqc_lane_hold_classes.rst $(MEASURE)/iqc_top_hold_classes.rst; failed=0; \
	$(call measure,$(HOLD_CLASSES_LANE) CLASS_OUTPUT=$(MEASURE)/iqc_lane_hold_classes,scripts/hold_classes.tcl,iqc_lane_hold_classes) \
	$(call measure,$(HOLD_CLASSES_TOP) CLASS_OUTPUT=$(MEASURE)/iqc_top_hold_classes,scripts/hold_classes.tcl,iqc_top_hold_classes) \
	for table in $(MEASURE)/iqc_lane_hold_classes.rst $(MEASURE)/iqc_top_hold_classes.rst; do \
	  if [ -f $$table ]; then echo; cat $$table; fi; \
	done; \
	exit $$failed

# BAD INPUT
measure-fault: hold-classes-fault

# The lane with one hold buffer's output cut off must fail the trace.
hold-classes-fault:
	rm -rf $(FAULT)/open_hold; mkdir -p $(FAULT)
	$(MEASURE_LANE) FAULT=$(FAULT)/open_hold $(ROUTER_RUN) tests/cases/measure/open_hold.tcl > $(FAULT)/open_hold.log 2>&1
	grep '^open hold' $(FAULT)/open_hold.log
	$(call expect_failure,$(HOLD_CLASSES_LANE) CLASS_OUTPUT=$(FAULT)/open_hold/hold_classes MEASURE_DB=$$(ls $(FAULT)/open_hold/*.odb),scripts/hold_classes.tcl,hold_classes,FAIL iqc_lane hold classes: 1 of [0-9]+ hold cells traced to no endpoint)
