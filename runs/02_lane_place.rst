Lane placement at the real clock
================================

The first placement of the lane (TAPS 6, scan flops, clock gates, 5% derates and
uncertainty in, ideal clocks) missed setup by 28.4 ps on 474 endpoints. Every one of
them started at ``rst_dsp_n``: the port went unregistered to about 500 reset gates and
9 clock-gate enables, against a port budget of 200 ps inside the lane. The plan says that
every lane input goes straight to a flop, so the lane now registers its reset and resets
one cycle after its port. The top holds ``dac_data`` at zero for six cycles after its own
reset, while the lanes drain.

With the reset registered and synthesis at high effort:

===================== ============= =========
figure                before        after
===================== ============= =========
worst setup, func SS  -28.4 ps      +75.8 ps
failing endpoints     474           0
synthesis effort      default       high
placed cells          10,152        10,152
===================== ============= =========

The tightest path is then the carry-propagate add with the DC offset, from the tree
registers to ``total_q``, about 25 adder cells.
