Run 13: release 1.1, the clip flags by ECO on the released top
===============================================================

Release 1.1 adds the output clip flags (``CLIP``, ``STATUS.clip``, ``IRQ_EN`` bit 6 and the
``ID`` revision) as an ECO on the released 1.0 top, with spare cells for the next change.
This record covers the ECO stages (``make eco``, run 13a) and the whole sign-off of the ECO
configuration with the own checks on the ECO database (run 13b), both in the working
checkout with four router threads and eight sign-off jobs. The build folder was empty at
the start of this run, so ``make -j3 eco`` first rebuilt the lane and the 1.0 top: their
final DEF and netlist have the sha256 of run 11 (top ``final.def`` e056b6e4cf9e9bd9...,
``final.v`` 8489c8199276808d..., lane ``final.def`` 97359f7d5d503127...).

Run 13a: the ECO stages
-----------------------

``make eco`` applies ``eco/rtl.patch`` and ``eco/bench.patch`` to copies under
``build/eco``, synthesizes the patched top (26,806 cells against 26,475 for 1.0) and runs
the stages of ``flow/eco`` on the 1.0 top's ECO database (``build/iqc_top/9_eco.odb``)
with the sign-off parasitics of 1.0 read for the chain splice.

============================== ==================================================================
stage                          result (run 13a, final layout of commit ``a4ec18b``)
============================== ==================================================================
patch                          ``scripts/eco_patch.py``: 45 changed registers, 28 released (``ack_rdata_q[23:0]``,
                               ``target_q[2:0]``, ``irq_q``) keep their cells and get new cones,
                               17 added (``clip_q[7:0]``, ``clip_event_q[7:0]``, ``irq_en_q[6]``);
                               1,080 gates brought in from the synthesized netlist
sweep                          1,456 released gates lost their loads and were removed
spares                         556 cells of 70.5 um2 in groups near the 12 units of the top:
                               1.04% of the 6,761 um2 of standard cells (taps, fill and spares
                               aside) when placed, 0.98% of the final 7,206.9 um2 that the
                               hold-share check counts; 64 spare scan flops; 81 flops
                               (17 new, 64 spare) spliced into the clk_dsp chains
placement                      timing-driven incremental placement of the new cells, every start
                               cell and spare locked; largest move in legalization 29.9 um
repair on estimated wires      worst setup from -727.9 ps (``ack_rdata_q[10]``, the read mux
                               that synthesis gives as a long chain) to no failing endpoint in the
                               repair's own table, which aims for a 12 ps margin; 570 buffers,
                               342 removed, 268 cones rebuilt; 2 hold buffers
route                          5,039 nets of the patch rerouted, 0 violations; router's timer:
                               setup -11.7 ps, hold +8.3 ps
repair on routed wires         12 cells new or resized (3 resized, 9 hold buffers), 24 nets
                               rerouted, 0 violations; setup +2.8 ps (``capture_row_q[4]``),
                               hold +8.3 ps (both modes at FF)
fill, GDS                      4_final, ``final.def``, ``final.v``, merged GDS
============================== ==================================================================

The stages took 34 s, 40 s, 422 s, 44 s, 19 s and 31 s (``build/eco/runtimes.txt``).
``runs/pictures/eco_cells.png`` shows the patch's cells in green and the spare groups in
yellow over the placed die; ``runs/pictures/eco_route.png`` is the routed ECO top.

What the development runs showed
--------------------------------

These were found on scratch builds of the same stages before this run, and each fix is in
the committed stages:

- The patched read mux comes from synthesis as a chain that missed setup by 1,241 ps where
  the new cells were first placed by averaging their neighbours alone. A timing-driven
  incremental placement of the new cells, start cells locked, and the repair on estimated
  wires brought it within the margin.
- The router's repair ignored the database's dont-touch flag for setup and resized start
  cells. The stages now hold every start cell and every net that the patch left alone
  through the timer's ``set_dont_touch`` as well as locking the placed start cells; the
  frozen check then reports no start cell resized or moved.
- The first whole sign-off of the ECO configuration in this run failed the parasitics
  check: 52 nets on the 17 added registers had no or partial parasitics at SS, TT and FF.
  The patch had created those registers under their netlist names with plain brackets,
  which the timer reads as bus bits, while the database keeps the brackets of every 1.0
  register escaped. The patch stage now creates them in the escaped form (commit
  ``a4ec18b``); the layout, the timing of the router and the frozen table are otherwise the
  same as before the fix.

Run 13b: whole sign-off of the ECO configuration
-------------------------------------------------

``signoff run signoff/iqc_top_eco.toml -j 8 --record`` on the layout of commit
``a4ec18b``, in the working checkout::

    SIGNOFF FAIL iqc_top_eco (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

The one failure is the levels check: ``iqc_lane: no run of its own has judged this GDS``.
The lane had been rebuilt in this checkout and not signed off there, and its GDS carries
the date of its merge. In ``make signoff`` the lane is judged first, so this check is
judged again in run 14. Every other check passed:

::

    iqc_top_eco setup/func/SS  | 0.010462 ns (at least 0), u_regs.u_addr_sync.sync_q[1][5]$_DFF_P_/QN to
                                 u_regs.capture_row_q[4]$_DFFE_PP_/D
    iqc_top_eco hold/func/FF   | 0.008035 ns (at least 0), u_engine.u_multiply.rr_low_q[6]$_DFF_P_/QN to
                                 u_engine.u_multiply.rr_high_q[0]$_DFF_P_/SI
    iqc_top_eco hold/shift/FF  | 0.008035 ns (at least 0), the same scan link
    iqc_top_eco drop/VDD       | 1.1456 % (at most 1.5), 8.02 mV at u_lb_capture.gen_bank[1].u_bank.u_ram
    iqc_top_eco drop/VSS       | 1.2607 % (at most 1.5), 8.82 mV at clkbuf_2_0__f_clk_obs_trunk_3_net
    iqc_top_eco drc            | 0 violations on 140 of the die's 697 windows
    iqc_top_eco mutants        | 28 of 30 and 18 of 20 caught; the survivors are 7, 8, 96 and 103, as in 1.0
    iqc_top_eco frozen         | 7 of 7; placement: frozen.except allows 1456 changes;
                                 clock_tree: frozen.except allows 81 changes
    iqc_top_eco goals          | cells_moved 0 (at most 0), cells_resized 0 (at most 0),
                                 hold_slack_ns 0.008035 (at least 0.005), cells_added 3839 (at most 4000),
                                 cells_removed 1456 (at most 2000)

The frozen figures: 3,839 cells added, 1,456 removed, none resized or moved, 8,510 nets
rerouted. The setup path is a 1.0 register whose data net now also feeds the patch's read
logic; its slack went from +43.2 ps to +10.5 ps. The worst hold path is the 1.0 scan link
of run 11b, unchanged at +8.0 ps.

The power figure reads 90.4 mW against 137.8 mW for 1.0. The difference, 47.8 mW, is
eight times the lane's 5.97 mW: the macro part was 68.4 mW here and 116.2 mW in the 1.0
top's run of run 14, while the standard cells of the top gave nearly the same (internal
54.3 mW against 54.1 mW). So the top's figure counts the lanes by the power of the lane's
own sign-off run, which this checkout did not have (the levels failure above), and this
figure leaves them out; run 14 gives the whole figure.

The goals
---------

The goals of ``signoff/iqc_top_eco.toml`` were set before this run, from the patch's own
counts, and none was moved after it:

- ``cells_moved`` at most 0 and ``cells_resized`` at most 0: every start cell is locked and
  held by the timer's dont-touch in each stage, so any moved or resized 1.0 cell is a fault
  of the stages, not a cost of the change.
- ``cells_added`` at most 4,000: the patch brings 1,097 cells and 556 spares (1,653), and
  its logic was repaired from -728 ps, which on estimated wires took about 600 buffers and
  rebuilt some 270 cones. 4,000 allows that repair again over, and stops a runaway
  repair, which would add cells by the ten thousand.
- ``cells_removed`` at most 2,000: the sweep removes the old cones' gates, 1,456 here, and
  a sweep that ran past the old cones would remove far more.
- ``hold_slack_ns`` at least 0.005: the repair aims for the 1.0 hold margin (8 ps) on the
  patch's nets, and 1.0 signed off at +8.0 ps. A patch that leaves less than 5 ps has eaten
  into a margin that the released paths keep.

Own checks on the ECO database
------------------------------

Run in the working checkout on the same layout, each as ``make eco-checks`` runs it::

    PASS iqc_top clock: clk_dsp latest sink 475.5 ps (limit 595), sinks within 45.5 ps (limit 100),
         clk_obs 289.4 ps (limit 350), lanes in place 164.3 ps and skew 17.9 ps (limits 350, 80)
    PASS iqc_top hold cells: 5.91% of standard-cell area (limit 8%), 5085 cells of 425.8 um2 in 7206.9 um2, 9_eco
    PASS iqc_top SLVT: 14.5% of cells (limit 32%), 7830 of 54050, 9_eco
    PASS flat timing at SS: setup 2.8 ps (func_ss) and hold 27.5 ps (func_ss) with port paths
    PASS flat timing at FF: setup 254.5 ps (func_ff) and hold 8.3 ps (func_ff) with port paths
    PASS iqc_top hold classes: 5085 hold cells of 425.8 um2 (5.91% of 7206.9 um2) in 7 classes,
         most in port inputs (2.08%)
    XPROP PASS: 3000 samples of pready, pslverr, irq, scan_out and prdata, none unknown
    scan flush: PASS, 21385 flops in 24 chains over 1456 cycles
    eco frozen: 1456 swept gates, 17 added registers, 64 spare flops (equal to the committed table)
    PASS schedule SS: clk_dsp balanced at 417.0 ps, clk_obs at 268.1 ps, 11 sink groups listed, 8 path classes
    PASS schedule FF: clk_dsp balanced at 253.2 ps, clk_obs at 193.6 ps, 11 sink groups listed, 8 path classes
    top abstract: 15 passed, 0 failed   (the 1.1 hand-off set, reference pins from this sign-off)

The comparison of the 1.1 LEF with 1.0's needs the 1.0 hand-off set, which needs the 1.0
sign-off in the same build; it ran in run 14.

Flat timing reads 2.8 ps of setup at SS where the sign-off reads 10.5 ps, on the same
``capture_row_q[4]`` path. The 7.7 ps between the two on this path was not traced; run 12
found that the two extractions differ on the clock trees by up to 14 ps.

Before and after
----------------

========================== ======================= =======================
figure                     1.0 (run 11b)           1.1 (run 13b)
========================== ======================= =======================
setup at SS (sign-off)     +43.2 ps                +10.5 ps
hold at FF (sign-off)      +8.0 ps                 +8.0 ps
flat setup at SS           +32.0 ps                +2.8 ps
flat hold at FF            +8.3 ps                 +8.3 ps
hold cells                 6.06%, 5,074 cells      5.91%, 5,085 cells
SLVT cells                 14.2%                   14.5%
standard-cell area         6,800.6 um2 (sign-off)  6,995.7 um2 (sign-off)
synthesized cells          26,475                  26,787
static IR drop, VSS        1.30%                   1.26%
mutants, all and control   28 of 30, 18 of 20      28 of 30, 18 of 20
========================== ======================= =======================

Two fault cases ran on the same build. ``make eco-scan-flush-fault`` ties one link of chain
20 low in a copy of the ECO netlist, and the flush failed on chain 20 alone ("1 of 24
chains broken"). ``make eco-frozen-check ECO_FROZEN=`` a copy of the committed table
without one swept gate failed ("differs from the stage's lists"). The fault cases of the
measurements, the schedule and the abstract check were not rerun on the ECO database;
they ran on 1.0 (run 11). The comparison of the 1.1 LEF with 1.0's ran in run 14.
