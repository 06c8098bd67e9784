.PHONY: schedule schedule-record schedule-fault

# SKEW SCHEDULE RECORD
# Flat timing of the released databases, SS and FF each in a session of its own. The FF
# session reads the SS session's list of sinks, so it runs second. LAYOUT_COMMIT must
# name the commit that built the databases when that is not the checkout's own.
# SIGNOFF_TIMING may name a sign-off's timing folder, whose reference pins are then
# compared, and SIGNOFF_RUN names that run in the tables.
RECORD ?= build/record
LAYOUT_COMMIT = $(shell git rev-parse --short HEAD)
SIGNOFF_TIMING :=
SIGNOFF_RUN = the sign-off in $(SIGNOFF_TIMING)
SCHEDULE_RECORD = $(RECORD)/schedule.rst
SCHEDULE_PORTS = $(RECORD)/port_arrivals.rst
SCHEDULE_TARGET = schedule
SCHEDULE_TOP_DB ?=
SCHEDULE_LANE_DB ?=
SCHEDULE_OFFSETS ?=
SCHEDULE_RUN = RECORD=$(RECORD) FLAT=$(FLAT) SIGNOFF_TIMING=$(SIGNOFF_TIMING) SCHEDULE_TOP_DB=$(SCHEDULE_TOP_DB) \
  SCHEDULE_LANE_DB=$(SCHEDULE_LANE_DB) $(ROUTER_RUN) scripts/schedule.tcl

schedule: measure-flat-views
	@mkdir -p $(RECORD)
	@SCHEDULE_CORNER=SS $(SCHEDULE_RUN) > $(RECORD)/schedule_ss.log 2>&1 || \
	  { grep '^FAIL' $(RECORD)/schedule_ss.log || tail -n 5 $(RECORD)/schedule_ss.log; exit 1; }
	@grep '^PASS schedule SS' $(RECORD)/schedule_ss.log
	@SCHEDULE_CORNER=FF $(SCHEDULE_RUN) > $(RECORD)/schedule_ff.log 2>&1 || \
	  { grep '^FAIL' $(RECORD)/schedule_ff.log || tail -n 5 $(RECORD)/schedule_ff.log; exit 1; }
	@grep '^PASS schedule FF' $(RECORD)/schedule_ff.log
	python3 scripts/schedule_record.py --record $(RECORD) --output $(SCHEDULE_RECORD) --ports $(SCHEDULE_PORTS) \
	  --commit $(LAYOUT_COMMIT) --target $(SCHEDULE_TARGET) $(if $(SIGNOFF_TIMING),--signoff "$(SIGNOFF_RUN)") \
	  $(if $(SCHEDULE_OFFSETS),--offsets $(SCHEDULE_OFFSETS))

# The committed record and port arrivals in runs/, from the same sessions.
schedule-record: SCHEDULE_RECORD = runs/schedule.rst
schedule-record: SCHEDULE_PORTS = runs/port_arrivals.rst
schedule-record: SCHEDULE_TARGET = schedule-record
schedule-record: schedule

# BAD INPUTS
# The script must fail on a flat folder without the lane's parasitics, and on a path
# class whose registers match nothing.
SCHEDULE_FAULT := $(RECORD)/fault

schedule-fault: measure-flat-views
	rm -rf $(SCHEDULE_FAULT); mkdir -p $(SCHEDULE_FAULT)/flat
	for file in iqc_top.v iqc_top.spef iqc_top.source iqc_lane.v iqc_lane.source; do \
	  ln -s $(abspath $(FLAT))/$$file $(SCHEDULE_FAULT)/flat/$$file; \
	done
	if SCHEDULE_CORNER=SS RECORD=$(SCHEDULE_FAULT) FLAT=$(SCHEDULE_FAULT)/flat $(ROUTER_RUN) scripts/schedule.tcl \
	  > $(SCHEDULE_FAULT)/no_spef.log 2>&1; then \
	  echo "schedule-fault: the script passed a flat folder without the lane's parasitics"; exit 1; fi
	grep '^FAIL schedule: .*iqc_lane.spef is missing' $(SCHEDULE_FAULT)/no_spef.log
	echo 'lappend classes {{window into no register} {u_window.no_such_q*} {u_lane_*/win_q*}}' > $(SCHEDULE_FAULT)/classes.tcl
	if SCHEDULE_CORNER=SS SCHEDULE_EXTRA_CLASSES=$(SCHEDULE_FAULT)/classes.tcl RECORD=$(SCHEDULE_FAULT) FLAT=$(FLAT) \
	  $(ROUTER_RUN) scripts/schedule.tcl > $(SCHEDULE_FAULT)/no_register.log 2>&1; then \
	  echo "schedule-fault: the script passed a path class that matches no register"; exit 1; fi
	grep "^FAIL schedule: path class 'window into no register' finds no cell" $(SCHEDULE_FAULT)/no_register.log
