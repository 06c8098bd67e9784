# SYNTHESIS
SYNTH := gatesyn
SYNTH_THREADS := 4
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_REF = $(SYNTH) ref --threads $(SYNTH_THREADS)

# LAYOUT
ROUTER := laypnr
ROUTER_THREADS := 4
ROUTER_RUN = $(ROUTER) -no_init -no_splash -threads $(ROUTER_THREADS) -exit

# Messages of a constraint that names nothing or is not read, from the router and from
# synthesis.
UNMATCHED := \[WARNING STA-[0-9]+\] .*(not found|does nothing)|\[SDC-002\]

# EQUIVALENCE
EQUIV := eqcheck
EQUIV_WALL := 900
EQUIV_RUN = WALL=$(EQUIV_WALL) THREADS=4 tools/eqcheck.sh
EQUIV_FILES := tools/eqcheck.sh tools/eqcheck_common.sh tools/eqcheck.yaml
EQUIV_TOP_RUN = JOB=eqcheck_top.yaml WALL=$(EQUIV_WALL) THREADS=4 tools/eqcheck.sh
EQUIV_TOP_FILES := tools/eqcheck.sh tools/eqcheck_common.sh tools/eqcheck_top.yaml

# SIMULATION
SIM := poppy

# PICTURES
# The router draws no picture, so the open layout tool renders the placed DEF.
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit
