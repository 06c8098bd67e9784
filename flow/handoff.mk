.PHONY: handoff handoff-1.0 handoff-1.1 check-top-abstract check-top-abstract-1.0 check-top-abstract-1.1 \
        check-top-abstract-fault

# HAND-OFF SET
# The views of both levels for chip integration, made from the released databases as they
# stand. No rule here rebuilds a level, so run make metal (or make top, make eco) first.
# Sessions rerun when the content of their inputs changes, and copies are refreshed when
# they differ. make handoff writes the set of the current release, 1.2, from the metal-only
# ECO's database, with the reference pins of its sign-off and its own schedule record.
# This file is read after the metal stages' rules, which define METAL, since a rule expands
# its targets and prerequisites as it is read.
HANDOFF ?= build/handoff_1.2
HANDOFF_LEVEL ?= $(METAL)
HANDOFF_SCHEDULE ?= $(METAL)/record/schedule.rst
HANDOFF_TIMING = $(or $(SIGNOFF_TIMING),build/signoff/iqc_top_metal/timing)
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := ss tt ff
HANDOFF_MACROS := fakeram_256x64 fakeram7_128x64 fakeregfile_128x64
HANDOFF_ENV = HANDOFF=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) RESULTS=$(HANDOFF_LEVEL) LANE=$(LANE) MACROS="$(HANDOFF_MACROS)"
handoff_upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))
handoff_copy = @mkdir -p $(@D); cmp -s $(1) $@ || cp $(1) $@

HANDOFF_TOP := $(HANDOFF)/iqc_top.gds $(HANDOFF)/iqc_top.lef $(HANDOFF)/iqc_top.v $(HANDOFF)/iqc_top.spef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/iqc_top_$(corner).lib $(HANDOFF)/iqc_top_shift_$(corner).lib) \
  $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/iqc_top_$(mode)_$(corner).sdc))
HANDOFF_LANE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/iqc_lane_$(corner).lib $(HANDOFF)/iqc_lane_shift_$(corner).lib)
HANDOFF_LANE_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/iqc_lane_$(corner).spef)
HANDOFF_LANE := $(HANDOFF)/iqc_lane.gds $(HANDOFF)/iqc_lane.lef $(HANDOFF)/iqc_lane.v $(HANDOFF_LANE_LIBS) $(HANDOFF_LANE_SPEFS)
HANDOFF_FILES := $(HANDOFF_TOP) $(HANDOFF_LANE) $(HANDOFF)/schedule.rst $(HANDOFF)/hold_share.txt

# TOP ABSTRACT AND PARASITICS
$(HANDOFF_WORK)/layout.sha: FORCE
	@scripts/stamp.sh $@ $(HANDOFF_LEVEL)/9_eco.odb flow/top/handoff_abstract.tcl

$(HANDOFF)/iqc_top.lef $(HANDOFF)/iqc_top.spef &: $(HANDOFF_WORK)/layout.sha
	$(call stage,$(HANDOFF_ENV) $(ROUTER_RUN) flow/top/handoff_abstract.tcl,hand-off abstract and parasitics,$(HANDOFF_WORK)/abstract.log)

# TOP CONSTRAINTS
# $(call handoff_constraints,MODE,CORNER) gives the session that writes the standalone
# constraints of one mode (func or shift) at one corner (ss, tt or ff).
handoff_sdc = $(if $(filter shift,$(1)),constraints/iqc_top_shift.sdc,$(TOP_FUNC_SDC))
handoff_lane_lib = $(LANE)/iqc_lane$(if $(filter shift,$(1)),_shift)_$(2).lib

define handoff_constraints
$(HANDOFF_WORK)/sdc_$(1)_$(2).sha: $(HANDOFF)/iqc_top.spef FORCE
	@scripts/stamp.sh $$@ $(HANDOFF_WORK)/layout.sha flow/top/handoff_sdc.tcl flow/common/corners.tcl \
	  /opt/signoff/sdc.tcl $(call handoff_sdc,$(1)) $(call handoff_lane_lib,$(1),$(2))

$(HANDOFF)/iqc_top_$(1)_$(2).sdc: $(HANDOFF_WORK)/sdc_$(1)_$(2).sha
	$$(call stage,$(HANDOFF_ENV) SIGNOFF_TIMING=$$(HANDOFF_TIMING) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(call handoff_upper,$(2)) \
	  HANDOFF_SDC=$(call handoff_sdc,$(1)) $$(ROUTER_RUN) flow/top/handoff_sdc.tcl,hand-off constraints $(1) $(2),$(HANDOFF_WORK)/sdc_$(1)_$(2).log)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,func shift,$(eval $(call handoff_constraints,$(mode),$(corner)))))

# TOP TIMING VIEWS
# $(call handoff_views,CORNER) gives the session that writes both modes' timing views of
# one corner.
define handoff_views
$(HANDOFF_WORK)/views_$(1).sha: $(HANDOFF)/iqc_top_func_$(1).sdc $(HANDOFF)/iqc_top_shift_$(1).sdc FORCE
	@scripts/stamp.sh $$@ $(HANDOFF_WORK)/layout.sha $(HANDOFF)/iqc_top_func_$(1).sdc $(HANDOFF)/iqc_top_shift_$(1).sdc \
	  flow/top/handoff_views.tcl flow/common/corners.tcl $(LANE)/iqc_lane_$(1).lib $(LANE)/iqc_lane_shift_$(1).lib

$(HANDOFF)/iqc_top_$(1).lib $(HANDOFF)/iqc_top_shift_$(1).lib &: $(HANDOFF_WORK)/views_$(1).sha
	$$(call stage,$(HANDOFF_ENV) HANDOFF_CORNER=$(call handoff_upper,$(1)) $$(ROUTER_RUN) flow/top/handoff_views.tcl,hand-off views $(1),$(HANDOFF_WORK)/views_$(1).log)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_views,$(corner))))

# HOLD-BUFFER SHARE
# Each level's share of hold cells in its released database.
$(HANDOFF_WORK)/hold.sha: FORCE
	@scripts/stamp.sh $@ $(HANDOFF_LEVEL)/9_eco.odb $(LANE)/8_final.odb scripts/hold_share.tcl scripts/level_database.tcl

$(HANDOFF)/hold_share.txt: $(HANDOFF_WORK)/hold.sha
	$(call stage,DESIGN=iqc_top MEASURE_DB=$(HANDOFF_LEVEL)/9_eco.odb $(ROUTER_RUN) scripts/hold_share.tcl,hand-off hold share top,$(HANDOFF_WORK)/hold_top.log)
	$(call stage,DESIGN=iqc_lane MEASURE_DB=$(LANE)/8_final.odb $(ROUTER_RUN) scripts/hold_share.tcl,hand-off hold share lane,$(HANDOFF_WORK)/hold_lane.log)
	grep -hE '^PASS ' $(HANDOFF_WORK)/hold_top.log $(HANDOFF_WORK)/hold_lane.log > $@

# RELEASED FILES
$(HANDOFF)/iqc_top.gds: FORCE
	$(call handoff_copy,$(HANDOFF_LEVEL)/final.gds)

$(HANDOFF)/iqc_top.v: FORCE
	$(call handoff_copy,$(HANDOFF_LEVEL)/final.v)

$(HANDOFF)/iqc_lane.gds: FORCE
	$(call handoff_copy,$(LANE)/final.gds)

$(HANDOFF)/iqc_lane.v: FORCE
	$(call handoff_copy,$(LANE)/final.v)

$(HANDOFF)/iqc_lane.lef: FORCE
	$(call handoff_copy,$(LANE)/iqc_lane.lef)

$(HANDOFF_LANE_LIBS): $(HANDOFF)/%.lib: FORCE
	$(call handoff_copy,$(LANE)/$*.lib)

$(HANDOFF_LANE_SPEFS): $(HANDOFF)/iqc_lane_%.spef: FORCE
	$(call handoff_copy,$(LANE)/views_$*.spef)

$(HANDOFF)/schedule.rst: FORCE
	$(call handoff_copy,$(HANDOFF_SCHEDULE))

# MANIFEST
# Each file with its size, its sha256 and what wrote it, after the databases it came from.
# $(call handoff_release,TOP,ECO,METAL) picks the words that fit the level of the set.
HANDOFF_COMMIT = $(shell git rev-parse --short HEAD) $(if $(shell git status --porcelain --untracked-files=no),(with uncommitted changes),(no changes))
handoff_release = $(if $(filter $(METAL),$(HANDOFF_LEVEL)),$(3),$(if $(filter $(ECO),$(HANDOFF_LEVEL)),$(2),$(1)))
HANDOFF_SOURCE = $(call handoff_release,the top's ECO stage (make top-eco),the 1.1 ECO's final stage (make eco-final),the 1.2 metal-only ECO's final stage (make metal))
HANDOFF_GDS_SOURCE = $(call handoff_release,top GDS merge,ECO GDS merge,1.2 GDS merge)
HANDOFF_NETLIST_SOURCE = $(call handoff_release,top ECO stage,ECO final stage,1.2 final stage)

$(HANDOFF)/MANIFEST: $(HANDOFF_FILES)
	@{ \
	  echo "Hand-off set, written by make handoff (flow/handoff.mk) in the checkout of commit $(HANDOFF_COMMIT)"; \
	  echo "Columns: file, bytes, sha256, what wrote it"; \
	  echo; \
	  entry() { \
	    [ -f "$$1" ] || { echo "MANIFEST: $$1 is missing" >&2; exit 1; }; \
	    printf '%-32s %11s %s %s\n' "$${1#$(HANDOFF)/}" "$$(stat -c %s $$1)" "$$(sha256sum < $$1 | cut -d' ' -f1)" "$$2"; \
	  }; \
	  entry $(HANDOFF_LEVEL)/9_eco.odb "source: $(HANDOFF_SOURCE)"; \
	  entry $(LANE)/8_final.odb "source: the lane's final stage (make lane-final)"; \
	  echo; \
	  entry $(HANDOFF)/iqc_top.gds "copy of $(HANDOFF_LEVEL)/final.gds ($(HANDOFF_GDS_SOURCE))"; \
	  entry $(HANDOFF)/iqc_top.lef "flow/top/handoff_abstract.tcl"; \
	  entry $(HANDOFF)/iqc_top.v "copy of $(HANDOFF_LEVEL)/final.v ($(HANDOFF_NETLIST_SOURCE))"; \
	  entry $(HANDOFF)/iqc_top.spef "flow/top/handoff_abstract.tcl, one file for SS, TT and FF"; \
	  for corner in $(HANDOFF_CORNERS); do \
	    entry $(HANDOFF)/iqc_top_$$corner.lib "flow/top/handoff_views.tcl"; \
	    entry $(HANDOFF)/iqc_top_shift_$$corner.lib "flow/top/handoff_views.tcl"; \
	  done; \
	  for corner in $(HANDOFF_CORNERS); do \
	    entry $(HANDOFF)/iqc_top_func_$$corner.sdc "flow/top/handoff_sdc.tcl from $(TOP_FUNC_SDC)"; \
	    entry $(HANDOFF)/iqc_top_shift_$$corner.sdc "flow/top/handoff_sdc.tcl from constraints/iqc_top_shift.sdc"; \
	  done; \
	  entry $(HANDOFF)/iqc_lane.gds "copy of $(LANE)/final.gds (lane GDS merge)"; \
	  entry $(HANDOFF)/iqc_lane.lef "copy of $(LANE)/iqc_lane.lef (flow/lane/abstract.tcl)"; \
	  entry $(HANDOFF)/iqc_lane.v "copy of $(LANE)/final.v (lane final stage)"; \
	  for corner in $(HANDOFF_CORNERS); do \
	    entry $(HANDOFF)/iqc_lane_$$corner.lib "copy of $(LANE)/iqc_lane_$$corner.lib (flow/lane/views.tcl)"; \
	    entry $(HANDOFF)/iqc_lane_shift_$$corner.lib "copy of $(LANE)/iqc_lane_shift_$$corner.lib (flow/lane/views.tcl)"; \
	    entry $(HANDOFF)/iqc_lane_$$corner.spef "copy of $(LANE)/views_$$corner.spef (flow/lane/views.tcl)"; \
	  done; \
	  entry $(HANDOFF)/schedule.rst "copy of $(HANDOFF_SCHEDULE)"; \
	  entry $(HANDOFF)/hold_share.txt "scripts/hold_share.tcl on both source databases"; \
	} > $@.new
	@mv $@.new $@
	@echo "hand-off set in $(HANDOFF), listed in $@"

handoff: $(HANDOFF)/MANIFEST

# EARLIER RELEASES
# The 1.0 set stays in build/handoff, where the later LEFs are compared with it. It names
# the 1.0 sign-off's timing folder, because an empty SIGNOFF_TIMING gives 1.2's.
HANDOFF_1.0 = HANDOFF=build/handoff HANDOFF_LEVEL=$(TOP) HANDOFF_SCHEDULE=runs/schedule.rst \
  SIGNOFF_TIMING=build/signoff/iqc_top/timing

handoff-1.0:
	$(MAKE) handoff $(HANDOFF_1.0)

handoff-1.1:
	$(MAKE) handoff $(ECO_HANDOFF)

# TOP ABSTRACT CHECK
# The top's LEF, its six timing views and its netlist agree on pins, directions and size.
HANDOFF_ABSTRACT := $(HANDOFF)/iqc_top.lef $(HANDOFF)/iqc_top.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/iqc_top_$(corner).lib $(HANDOFF)/iqc_top_shift_$(corner).lib)

check-top-abstract: $(HANDOFF_ABSTRACT)
	HANDOFF=$(HANDOFF) RESULTS=$(HANDOFF_LEVEL) $(ROUTER_RUN) scripts/check_top_abstract.tcl | tee $(HANDOFF_WORK)/check_top_abstract.log

check-top-abstract-1.0:
	$(MAKE) check-top-abstract $(HANDOFF_1.0)

check-top-abstract-1.1:
	$(MAKE) check-top-abstract $(ECO_HANDOFF)

# The check must fail on an abstract whose first input pin is turned into an output.
check-top-abstract-fault: $(HANDOFF_ABSTRACT)
	@mkdir -p $(HANDOFF_WORK)/fault
	awk '!done && /DIRECTION INPUT/ { sub(/INPUT/, "OUTPUT"); done = 1 } { print }' $(HANDOFF)/iqc_top.lef > $(HANDOFF_WORK)/fault/iqc_top.lef
	if HANDOFF=$(HANDOFF) RESULTS=$(HANDOFF_LEVEL) CHECK_LEF=$(HANDOFF_WORK)/fault/iqc_top.lef $(ROUTER_RUN) scripts/check_top_abstract.tcl \
	  > $(HANDOFF_WORK)/fault/check.log 2>&1; then \
	  echo "check-top-abstract-fault: the check passed a turned pin"; exit 1; fi
	grep '^FAIL lef_pins' $(HANDOFF_WORK)/fault/check.log
