Top timing ECO
==============

The whole sign-off run of the routed top missed setup in the functional mode at SS on two
of 15,770 endpoints, both read-data registers of the register block, by 5.6 ps in all::

    u_lb_capture.ap_rvalid_q$_DFF_P_/QN to u_regs.ack_rdata_q[14]$_DFFE_PP_/D   -0.0043   slack (VIOLATED)
    u_regs.target_q[1]$_DFFE_PP_/QN to u_regs.ack_rdata_q[30]$_DFFE_PP_/D       -0.0013   slack (VIOLATED)

Both run through long strings of SLVT slew and rebuffer stages. On the same wires the
flow's own extraction put the first at +1.3 ps, so sign-off reads these paths about 6 ps
slower than the flow does.

We added an ECO stage after fill. The final stage now writes its database and then the
extracted parasitics, and the ECO reads both, takes out the fill, and repairs setup at SS
to a margin of 12 ps with sizing, threshold swaps and buffers only, no cell moved for timing
and no cell made smaller. A first try that allowed smaller cells shrank 16 hold buffers on the
pclk to clk_dsp synchronizer paths, so that is now barred. Only new and resized cells are
legalized, the rest are locked. Each net on a changed cell is wired again, with the
global routes updated incrementally, then the stage fills, checks and writes the final
database, DEF and netlist, from which the GDS is merged as before.

The repair resized 38 cells (24 larger, 14 to a faster threshold) and added none. The
router laid 175 nets again, 13 markers after its first pass and 0 after the next, and the
final check found 0 DRC and 0 antenna violations.

=========================== ===================== ================= ==================
check                       sign-off, before      flow, before      flow, after ECO
=========================== ===================== ================= ==================
setup func SS               -4.3 ps, 2 endpoints  +1.3 ps           +11.4 ps
setup shift SS              +2836 ps              +2782 ps          +2782 ps
hold func FF                +8.5 ps               +7.6 ps           +7.6 ps
hold shift FF               +8.5 ps               +7.6 ps           +7.6 ps
router DRC                                        0                 0
=========================== ===================== ================= ==================

With the hold margins of the clock stage applied, hold at FF stayed within 0.03 ps of
its earlier value at every synchronizer first stage.

The top was then rebuilt from commit ``8745d88`` (the scan-output constraints of the
whole run's follow-up, the clk_obs reset synchronizer held in the west block, and this
stage), and a partial sign-off (slack and electrical) of that layout passed::

    setup_slack_func_SS_ns  0.020713      hold_slack_func_FF_ns   0.007569
    setup_slack_shift_SS_ns 3.28613       hold_slack_shift_FF_ns  0.003419
    electrical  13 of 13 items passed

Equivalence, LVS, DRC and IR drop of the ECO layout were not run; the whole run has not
been repeated.
