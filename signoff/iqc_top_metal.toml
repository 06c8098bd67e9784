include = ["signoff/iqc_top.limits.toml", "signoff/iqc_top.common.toml", "signoff/iqc_top.1062.toml"]
design = "designs/iqc_top_metal.json"
patience = 3

# Release 1.2: clipped captures, a metal-only change of release 1.1 made with its spare
# cells. The patched RTL and bench are copies under build/metal, made by make from the
# 1.1 and 1.2 patches in eco/. files.synth is the resynthesized 1.2 RTL, so equivalence
# proves the rewired spares.
[files]
synth = "build/metal/1_synth.v"
def = "build/metal/final.def"
gds = "build/metal/final.gds"

# FROZEN LAYOUT
# Every cell of the 1.1 layout stays in its place with its master, the fill and the spare
# cells included; only wires and vias change.
[frozen]
start = "build/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

# GOALS
# No cell is added, removed, moved or resized. Hold keeps the 1.1 floor. Setup at SS may
# not fall below release 1.1's +10.5 ps (run 14). The router lays about 180 touched nets
# again and moves about 1,400 neighbours off the tracks that it needs; the bound on
# rerouted nets keeps a later change from spreading further (run record of the change).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "setup_slack_ns"
min = 0.0105

[[goal]]
figure = "nets_rerouted"
max = 2000
