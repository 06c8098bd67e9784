First whole sign-off of the top
===============================

The whole sign-off of the top ran on the layout of commit ``14e099a`` (run 05, before the
ECO stage). Its lines for the checks that did not pass::

    FAIL  structure  unread_input: paddr[0], paddr[1]
    FAIL  crossings  unlisted/func: 113 crossings with no [[crossing]] entry
    FAIL  slack      setup/func/SS: -0.004292 ns, u_lb_capture.ap_rvalid_q to
                     u_regs.ack_rdata_q[14]; 2 of 15770 endpoints miss, by 0.005604 ns in all
    FAIL  ir         drop/VDD: 2.9969 % (at most 1.5), 21 mV at u_lb_capture.gen_bank[1]
                     drop/VSS: 2.6457 % (at most 1.5), 18.5 mV at u_lb_capture.gen_bank[2]
    FAIL  sdc        output_delay/func: scan_out[0..23]: [0, 0] ns (max above 0)

    FAIL  levels     iqc_lane: no run of its own has judged this GDS

Passed: lock, design, size, equiv, rtl, placement, grid, lvs, bench, parasitics,
electrical, corners, coverage, power, exceptions, clocks, constrained, routing, macros,
gatesim, goals, drc (on 140 of the die's 697 windows; 113,783 markers in 17 rules that
stock blocks break too are not judged) and mutants (28 of 30 and 17 of 20). The verdict::

    SIGNOFF FAIL iqc_top (not signed off): 23 passed; failed: structure, crossings, ir,
    slack, sdc, levels

What followed, each in its own commit:

- structure: ``paddr[1:0]`` are listed as unread inputs, since registers are word-aligned.
- crossings: the 113 crossings are listed with their schemes (synchronizers for the
  bridge, loopback and interrupt, and the reset ports into their synchronizers and flags).
- sdc: the scan outputs take the DAC's 375 ps (APB's 5 ns for the pclk chain) in func, and
  case analysis on the scan_en registers' QN and the lanes' scan_out pins holds them
  constant, as their gates do.
- slack: the ECO stage (run 06), whose layout passed setup (+20.7 ps) and hold (+3.4 ps)
  in a partial sign-off.
- levels: the lane's GDS was merged again after the lane's whole run, and that run had
  failed its mutants check; it stands in ``signoff/pending``.
- ir: not mended. The drop peaks at the loopback SRAMs on the west edge, whose macro grid
  is sparse for their 2 mW each; it stands in ``signoff/pending``.

These changes were checked only by the flow's timer and a partial sign-off (slack and
electrical) of the rebuilt top; the whole run has not been repeated.
