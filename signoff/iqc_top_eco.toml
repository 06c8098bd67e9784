include = ["signoff/iqc_top.limits.toml", "signoff/iqc_top.common.toml", "signoff/iqc_top.1062.toml", "signoff/iqc_top_eco.frozen.toml"]
design = "designs/iqc_top_eco.json"
patience = 3

# Release 1.1: the clip flags by ECO on the released top, with spare cells. The patched
# RTL and bench are copies under build/eco, made by make from the patches in eco/.
[files]
synth = "build/eco/1_synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# ECO GOALS
# The patch adds the changed registers' cones, the repair's buffers and the spares, and
# sweeps the released gates of the old cones. Every start cell is locked and held, so none
# may move or change its cell. Hold keeps most of the released top's margin. The run
# record of the ECO gives the reasons for each bound.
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
figure = "cells_added"
max = 4000

[[goal]]
figure = "cells_removed"
max = 2000
