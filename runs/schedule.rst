Skew schedule record
====================

No clock offset is scheduled in this design. The clk_dsp tree of the top is balanced to
the lanes' mean sink arrival, and every sink lies within 20 ps of it, so the record holds
no offset over 20 ps.

Arrivals from the clk_dsp port at SS, after extraction, from the top's clock report of
the routed top (run 05, layouts of commit ``c091b7f``); ``make measure-top`` on the
layouts of commit ``14e099a`` gives a latest sink of 445.9 ps and all sinks within 23.9 ps:

================================ ======================================== =========================
sinks                            arrival                                  from the lanes' mean sink
================================ ======================================== =========================
lane clock pins (eight)          272.0 to 273.1 ps                        pins, not sinks
lane sinks (from the lane views) mean 437.4 ps                            0
top registers (6,300)                                                     +1.2 to +19.3 ps
SRAM clock pins (11)             423 to 436 ps                            -14 to -1 ps
all clk_dsp sinks                within 32.5 ps of each other (limit 100)
================================ ======================================== =========================

The plan allowed window and tap-bus launch registers 0 to 30 ps after the lane input
registers, and DAC registers 0 to 30 ps before the lane output registers, to ease
boundary hold. Neither was needed: the boundary paths meet hold at FF by repair within
the hold-buffer budget (5.7% of cell area at the top, 3.6% in the lane), and flat timing
across the hierarchy gives +7.6 ps of hold and +1.3 ps of setup between registers
(``make measure-flat`` on the layouts of commit ``14e099a``).

An early SRAM clock (R9) was not adopted: no SRAM read path misses setup with the SRAM
clock pins on the register tree.
