Run 12: port-register mean arrivals, sign-off against flat timing
==================================================================

The sign-off's mean clock arrivals at the top's port registers read up to 14.8 ps later
than those of flat timing (clk_dsp at SS, 445.06 ps against 430.25 ps), on the released
layouts of run 11. We traced the gap at SS and FF for each clock, in router sessions of
one corner each with four threads, reading the sign-off's ``report.json`` of run 11b
(``clock_arrival_*``) and its per-register arrivals in ``timing/MODE/CORNER/sta.tsv``.

Cause
-----

Both sides average the same registers: 6,300 for clk_dsp, 254 for clk_obs, 171 for pclk
and 6,725 for scan_clk, with the lanes, SRAMs, clock gates and lockup latches left out.
Both apply 5% early and late derates and take the midpoint, and both count from the
clock port edge through its driving cell. Timed in the router's timer on the sign-off's
own SPEF, every register came within 0.25 ps of the sign-off. On the flat top SPEF with
the lanes as timing models we got exactly the flat means, so flattening adds nothing. The
gap lies in extraction alone: the sign-off's extraction gives the long tree nets more
delay (47.8 ps against 42.0 ps from ``clkbuf_1_0_0__07620_`` to ``clkbuf_2_0_0__07620_``
at SS, 16.6 fF against 14.6 fF), while on pclk's short tree nets the router's extraction
carries more capacitance.

============ ====== ================= ================ ==========================
clock        corner sign-off (ps)     flat (ps)        router on sign-off SPEF (ps)
============ ====== ================= ================ ==========================
clk_dsp      SS     445.06            430.25           444.88
clk_dsp      FF     283.13            271.05           283.09
clk_obs      SS     274.85            268.03           274.60
clk_obs      FF     199.18            193.56           199.07
pclk         SS     133.99            135.42           133.86
pclk         FF     73.43             74.00            73.38
scan_clk     SS     517.76            504.38           517.78
scan_clk     FF     318.01            306.97           318.05
============ ====== ================= ================ ==========================

The sample inputs and the DAC outputs share the clk_dsp mean, the loopback inputs use
clk_obs, APB pclk and the scan ports scan_clk in shift mode.

Hand-off constraints
--------------------

The hand-off constraints wrote the reference pins that the router's timer picked on the
hand-off SPEF. None of the twelve (three corners, four clocks) matched the sign-off's.
Timed by the sign-off they lay up to 2.8 ps from its own pins (scan_clk at SS,
``u_dac_capture.ap_rdata_q[18]`` at 520.58 ps against ``u_window.in_q[140]`` at
517.76 ps), so a chip timer would have used a reference up to 2.8 ps from the one signed
off. ``flow/top/handoff_sdc.tcl`` now takes each clock's pin from the sign-off's effective
constraints of the same mode and corner and writes the sign-off's mean beside it::

    # clk_dsp at SS: u_tap_loader.raw_q[351]$_DFFE_PP_/CLK (sign-off mean arrival 445.1 ps)

Read back into the router's timer, all 1,381 functional and 1,442 shift-mode port delays
of the six new files equal the sign-off's in clock, side, value and reference pin; before
the change only the 7 delays without a reference pin matched. The timing views, the SPEF
and the abstract check were unchanged (15 passed). The script stops on a missing or stale
sign-off, a pin that is no register of its clock, two pins for one clock and a missing
figure, and each of these was seen to fail once on a bad input.

The trace also showed that the hand-off SPEF had almost no via resistance: the abstract
script set the layer values before any library was read, so the via values were taken in
the wrong unit (0.0172 ohm for 17.2). Its total resistance was 60% of the sign-off's, and
a timer on it read the clock arrivals early by 29.7, 16.8, 1.8 and 28.5 ps at SS (clk_dsp,
clk_obs, pclk, scan_clk). The script now reads the libraries first. The corrected SPEF was
not measured in this run; it is written again with the hand-off sets of run 14.

Not run: a whole sign-off, and flat timing at TT.
