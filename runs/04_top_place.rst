Top placement
=============

The first placement of the top, on the lane's placement-stage abstract, missed setup by
678 ps before timing repair. The paths were the engine's same-cycle grant from the tap
banks, which crosses about 300 um each way between the west block and the east block,
and APB reads of the captures across the die. Timing repair in the placement stage
closed them on ideal clocks (-32.9 ps, one endpoint), for about 13,000 repeaters.

That one endpoint was a pclk lockup latch into the scan input of a clk_dsp flop, timed in
the functional mode because case analysis on ``scan_en`` does not disable the scan-input
checks in the timer. The top's chains were made domain-pure (six in clk_dsp, one in
clk_obs, one in pclk, on 24 scan ports), so that no chain changes clock domain and no
lockup latch is needed.

==================== ============ ==========
figure               first run    after
==================== ============ ==========
setup, func SS       -678 ps      +29.9 ps
scan ports           20           24
top chains           4 (mixed)    8 (one domain each), longest 1,050 flops
lockup latches       several      0
cells, placed        41,380       42,018
==================== ============ ==========

The holding of the engine in the west block costs about 10,000 more buffers than letting
the placer put it beside the tap banks, but keeps its 384-bit capture reads short, as the
plan intends.
