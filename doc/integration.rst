Integration notes
=================

These notes are for the chip team that places ``iqc_top``. Ports and registers are in the
*IQC interface*, the function in the *IQC specification*, and the floorplan and clocks in
the *IQC implementation plan*.

Views
-----

``make`` builds every view from the repository. The hand-off set is:

=================================== =========================================================
view                                built at
=================================== =========================================================
top GDS                             ``build/iqc_top/final.gds``
top netlist and SPEF                ``build/iqc_top/final.v``, written by the sign-off run
lane abstract (LEF)                 ``build/iqc_lane/iqc_lane.lef``
lane timing views (SS, TT, FF)      ``build/iqc_lane/iqc_lane_{ss,tt,ff}.lib``
constraints, functional mode        ``constraints/iqc_top.sdc``, ``constraints/iqc_lane.sdc``
constraints, scan shift mode        ``constraints/iqc_top_shift.sdc``, ``constraints/iqc_lane_shift.sdc``
skew schedule record                ``runs/schedule.rst``
=================================== =========================================================

The SDC files are in ps and fF, as the ASAP7 libraries are. They source the sign-off
command's helper for port delays (``at_mean_arrival``), which the chip-level flow must
either provide or replace by the reference pins that it returns.

Port timing reference
---------------------

Every port delay of the block counts from the mean clock arrival at that interface's port
registers, not from the clock port. At the clock port, the DAC output would leave about
500 ps after the root edge, which a 375 ps output budget cannot absorb. The DAC and the
up-converter must therefore be clocked in step with the block's port registers: their
clock edge must arrive at the same time as the mean arrival at the DAC output registers
and at the sample input registers, within the uncertainty of the budgets (28 ps at SS).
The whole sign-off of the routed top (run 05c, layout of commit ``14e099a``) gives these
mean arrivals at the top's registers, from the clock ports:

========= ======= =======
clock     SS      FF
========= ======= =======
clk_dsp   406 ps  256 ps
clk_obs   314 ps  204 ps
pclk      125 ps  70 ps
========= ======= =======

They change with each layout, so the chip team must take them from the hand-off run.

Clocks and resets
-----------------

- ``clk_dsp`` and ``clk_obs`` are 1.0625 GHz and asynchronous to each other; ``pclk`` is
  100 MHz and asynchronous to both. ``scan_clk`` is used only with ``test_mode`` high.
- ``test_mode`` is static. It must be low in functional operation and high for the whole
  of a scan shift.
- Each reset may be asserted at any time and for any length. It is released through a
  synchronizer in its own domain.
- After releasing ``rst_dsp_n``, firmware must start an APB access that must succeed on
  or after the second pclk edge; an access started earlier ends with ``pslverr``.
- After releasing ``presetn``, the first access waits for the flush handshake with clk_dsp,
  a few pclk cycles, with ``pready`` low.

Firmware sequence
-----------------

A calibration round is:

1. Write the DC registers and the loopback gain.
2. Start a capture, and wait for ``STATUS.capture_done``.
3. Start a fit of the working set and wait for ``STATUS.fit_done``; on ``fit_err`` the
   capture was incomplete or invalid.
4. Start a load of the working set; the new set takes effect on the next ``smp_frame``.

``mu_shift`` must be at least log2(124 E|v|^2), with E|v|^2 the power of the scaled
loopback in full-scale units; a smaller step makes the fit oscillate or diverge.

Scan
----

The block has 24 chains. Chains 0 to 15 run through the lanes (two per lane), chains 16
to 21 through the top's clk_dsp flops, chain 22 through clk_obs and chain 23 through pclk.
No chain changes clock domain. ``scan_out`` is low while ``scan_en`` is low. The scan
flops invert (the kit's scan flop has only an inverted output), so a chain's output is
its input inverted once for each flop; the chain lengths are written with each routed run.

Power
-----

The static IR drop budget of 2% per rail is split 0.5% in the lane and 1.5% at the top,
since their drops add. The top grid ends on M9, whose straps, 1.92 um wide every 6.4 um
for each rail, are the block's supply pins. The top's drop was analysed with the block
fed from bumps of 16 um on a 25 um by 50 um array centred on the die, VDD and VSS
alternating along each row and from row to row, each bump's pad joining every M9 strap of
its rail that it covers over the pad's whole length. A chip whose bumps stand further
apart, or whose pads touch the straps at fewer points, reads more drop than the figures
in the run records.

The three loopback SRAMs on the west edge draw 7.8 mW each in the sign-off's analysis, the
most current for their area on the die, and the worst drop, 1.15% on VDD and 1.00% on VSS,
stands at them (sign-off run 09c in the run records).

Floorplan
---------

The outline is 2.5:1 with samples on the north edge, the DAC on the south, loopback on
the west, and APB, clocks, resets and test on the east. The top routes up to M7 and
keeps M8 and M9 for supply.
