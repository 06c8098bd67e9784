Runs 14a, 14b and 14c: sign-off of release 1.1 at one commit
==============================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran once in a fresh clone of commit
``4e6a34d`` with an empty build folder, from 00:54 to 03:21 (147 minutes). It built the lane, the
1.0 top and the 1.1 ECO, ran the sign-off command whole on ``iqc_lane`` (14a), on
``iqc_top``, release 1.0 (14b), and on ``iqc_top_eco``, release 1.1 (14c), each in
``func`` and ``shift`` at SS, TT and FF, and then the own checks of both releases, the
hand-off sets and the generated records. ``--record`` wrote the figures into the clone's
``signoff.csv``, since the ECO configuration had no recorded figures yet, so the record
check was not compared in this run; ``runs/signoff.csv`` is that file. The 1.0 layouts are
byte-identical to those of run 11: the final DEF and netlist of each level have the same
sha256 (top ``final.def`` e056b6e4cf9e9bd9..., ``final.v`` 8489c8199276808d..., lane
``final.def`` 97359f7d5d503127...).

::

    SIGNOFF PASS iqc_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iqc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS iqc_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The lock check has nothing to compare in a clean clone. Run alone in the working checkout
at commit ``8ebe640`` (``signoff run signoff/NAME.toml --only lock``), it passed for all
three configurations (2, 2 and 1 items).

Sign-off figures
----------------

==================================== =============================== =============================== ===============================
figure                               iqc_lane (14a)                  iqc_top, 1.0 (14b)              iqc_top_eco, 1.1 (14c)
==================================== =============================== =============================== ===============================
setup at SS                          +10.2 ps, ``win_data[110]``     +43.2 ps, ``smp_valid`` into    +10.5 ps, ``u_addr_sync``
                                     into ``win_q[110]``             ``u_window.in_q[185]``          into ``capture_row_q[4]``
hold at FF                           +7.5 ps (shift), +9.6 ps (func) +8.0 ps, scan link into         +8.0 ps, the same scan link
                                                                     ``rr_high_q[0]``
shift setup at SS                    +4.03 ns                        +3.27 ns                        +3.26 ns
static IR drop                       0.25%                           1.15% VDD, 1.30% VSS            1.15% VDD, 1.26% VSS
DRC and LVS                          0, clean                        0 on 140 of 697 windows, clean  0 on 140 of 697 windows, clean
coverage, lines and branches         100%, 100%                      99.2%, 98.6%                    99.2%, 98.7%
mutants, all and control             30 of 30, 20 of 20              28 of 30, 18 of 20              28 of 30, 18 of 20
goals                                die area 2,861 um2              8 samples a cycle, latency 9,   the same, and the ECO goals
                                                                     die area 64,960 um2             below
power                                5.97 mW                         137.8 mW                        138.1 mW
standard-cell area                   1,774.4 um2                     6,800.6 um2                     6,995.7 um2
==================================== =============================== =============================== ===============================

The frozen figures and the ECO goals of 14c, in the report's words::

    iqc_top_eco frozen ports, pins, pin_order, outline, placement, clock_tree | 0 changes each
    iqc_top_eco frozen listed    | 0 frozen.except names that match no change
    iqc_top_eco goals cells_moved   | 0 (at most 0)
    iqc_top_eco goals cells_resized | 0 (at most 0)
    iqc_top_eco goals hold_slack_ns | 0.008035 (at least 0.005)
    iqc_top_eco goals cells_added   | 3839 (at most 4000)
    iqc_top_eco goals cells_removed | 1456 (at most 2000)
    figures: cells_added 3839, cells_removed 1456, cells_resized 0, cells_moved 0, nets_rerouted 8510

Lines from the reports::

    iqc_top_eco setup/func/SS | 0.010462 ns (at least 0), u_regs.u_addr_sync.sync_q[1][5]$_DFF_P_/QN to
                                u_regs.capture_row_q[4]$_DFFE_PP_/D
    iqc_top_eco hold/func/FF  | 0.008035 ns (at least 0), u_engine.u_multiply.rr_low_q[6]$_DFF_P_/QN to
                                u_engine.u_multiply.rr_high_q[0]$_DFF_P_/SI
    iqc_top_eco drop/VSS      | 1.2623 % (at most 1.5), 8.84 mV at clkbuf_2_0__f_clk_obs_trunk_3_net
    iqc_top_eco levels        | iqc_lane: build/signoff/iqc_lane/report.json says PASS
    iqc_top_eco mutants/all   | 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)

The 1.1 top's power (138.1 mW) counts the lanes by the lane's own run of 14a; run 13b,
which had no lane run, gave 90.4 mW for the same layout. The ECO's final DEF and netlist
equal those of run 13 (sha256 d22405f53b499a5b..., 409124616645dd31...), and the mutant
survivors of both tops are 7, 8, 96 and 103, whose reasons are in the bench notes.

Own checks
----------

Release 1.0, as in run 11::

    PASS iqc_lane clock: insertion 168.8 ps (limit 350, budget 300), skew 17.8 ps (limit 80, budget 60)
    PASS iqc_lane hold cells: 3.63% of standard-cell area (limit 8%), 765 cells of 64.9 um2 in 1789.4 um2
    PASS iqc_lane SLVT: 3.3% of cells (limit 32%), 367 of 10991
    PASS iqc_top clock: clk_dsp latest sink 472.5 ps (limit 595), sinks within 45.7 ps (limit 100),
         clk_obs 289.4 ps (limit 350), lanes in place 164.3 ps and skew 17.9 ps (limits 350, 80)
    PASS iqc_top hold cells: 6.06% of standard-cell area (limit 8%), 5074 cells of 425.0 um2 in 7011.8 um2
    PASS iqc_top SLVT: 14.2% of cells (limit 32%), 7350 of 51667
    PASS flat timing at SS: setup 32.0 ps (func_ss) and hold 27.5 ps (func_ss) with port paths
    PASS flat timing at FF: setup 255.0 ps (func_ff) and hold 8.3 ps (shift_ff) with port paths
    PASS iqc_lane hold classes: 765 hold cells of 64.9 um2 (3.63% of 1789.4 um2), most in port inputs (2.83%)
    PASS iqc_top hold classes: 5074 hold cells of 425.0 um2 (6.06% of 7011.8 um2), most in port inputs (2.14%)
    XPROP PASS: 3000 samples of pready, pslverr, irq, scan_out and prdata, none unknown
    scan flush: PASS, 1824 flops over 2080 cycles
    scan flush: PASS, 21304 flops in 24 chains over 1456 cycles
    top abstract: 15 passed, 0 failed
    PASS schedule SS: clk_dsp balanced at 414.2 ps, clk_obs at 268.0 ps, 11 sink groups listed, 8 path classes
    PASS schedule FF: clk_dsp balanced at 251.1 ps, clk_obs at 193.6 ps, 11 sink groups listed, 8 path classes

Release 1.1 (``make eco-checks``)::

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
    eco frozen: 1456 swept gates, 17 added registers, 64 spare flops   (equal to the committed table)
    PASS schedule SS: clk_dsp balanced at 417.0 ps, clk_obs at 268.1 ps, 11 sink groups listed, 8 path classes
    PASS schedule FF: clk_dsp balanced at 253.2 ps, clk_obs at 193.6 ps, 11 sink groups listed, 8 path classes
    top abstract: 15 passed, 0 failed   (the 1.1 hand-off set)
    the 1.1 LEF equals 1.0's (cmp), sha256 a950193a5eb3ac69... in both sets

The scan flush counts 81 flops more than 1.0's (21,385 against 21,304): the 17 new
functional flops and the 64 spare flops.

Hand-off sets
-------------

Both sets were written in the clone. The 1.0 set in ``build/handoff`` equals run 11's in
the files built from layouts: ``iqc_top.v`` 8489c8199276808d..., ``iqc_top.lef``
a950193a5eb3ac69...; its GDS carries the date of the merge. Its manifest says "no changes".

In the 1.1 set of this run, ``schedule.rst`` was a copy of ``runs/schedule.rst``, the 1.0
record (20,900 clk_dsp sinks), not the ECO's record (20,981). Commit ``fededf7`` makes the
1.1 set take the ECO's own record, and ``make eco-checks`` ran again in the same clone at
commit ``53831cd`` (the fix and the generated records of this run), from 03:24 to 03:27.
Every step passed again with the same lines as above, and the set was written anew. From
its manifest::

    Hand-off set, written by make handoff (flow/handoff.mk) in the checkout of commit 53831cd (no changes)
    iqc_top.gds     140937800 bytes  sha256 42357466247f438aeee4d72b1683089a6c96363e5171b661f88627a3d53026b0
    iqc_top.lef        116671 bytes  sha256 a950193a5eb3ac696fbc19cb7a4f2a88179beadee012adf7d24bed6a2af1ef08
    iqc_top.v        37839003 bytes  sha256 409124616645dd31ef47f948730f739ceb269b02d9a103053a4183aee00d7263
    schedule.rst        10299 bytes  copy of build/eco/record/schedule.rst

No sign-off check reads the hand-off set, so the three SIGNOFF lines above stand for
``53831cd`` too: the commits between ``4e6a34d`` and it change the documents, the records
and the hand-off's schedule copy, and nothing that the layouts or the bench are made from.
``runs/schedule_1.1.rst`` and ``runs/port_arrivals_1.1.rst`` are the ECO's records of this
run.

CI
--

``.ci/run`` in a fresh clone of ``528497f`` (``4e6a34d`` with one commit to
``tools/README.rst``), with an empty HOME and a bare PATH, passed in 1,105 s, and again in
a fresh clone of ``4c0f58f`` (with the hand-off fix and the records of this run) in
1,161 s.

Not checked
-----------

- The top's DRC ran on the 140 of 697 windows that the sign-off command samples, at both
  releases.
- Capture cycles of scan are not a timed mode.
- The fault cases of the own checks are not part of ``make signoff``; they ran in the
  working checkout (run 11 for 1.0; run 13 for the ECO scan flush and frozen table).
