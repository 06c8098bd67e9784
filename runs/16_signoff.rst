Runs 16a to 16d: sign-off of release 1.2 at one commit
=======================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran in a fresh clone of commit
``9e67cb7`` with an empty build folder, from 11:19 (UTC). It built the lane, the 1.0 top,
the 1.1 ECO and the 1.2 metal stages, ran the sign-off command whole on ``iqc_lane`` (16a),
``iqc_top``, release 1.0 (16b), and ``iqc_top_eco``, release 1.1 (16c), each in ``func``
and ``shift`` at SS, TT and FF, then the own checks of 1.0 and 1.1 and their hand-off sets.
All of these passed, with the same figures as run 14.

The sign-off of ``iqc_top_metal``, release 1.2, then stopped on missing files: ``files.synth``
(``build/metal/1_synth.v``) and the patched 1.2 RTL (``build/metal/rtl``) had been made in
the working checkout by hand (``make metal-synth``), and ``make metal`` did not build them.
Its report gave ERROR on size, equiv, design, bench, coverage, mutants, rtl, gatesim, power
and ir, with structure, frozen and placement passed, before the run was stopped at 14:15.
Commit ``5f4dbcf`` makes ``make metal`` build both. In the same clone, pulled to
``5f4dbcf``, ``make metal`` then ran only the 1.2 RTL copy and synthesis (the stages are
redone when their inputs' content changes, and no layout input had changed), and
``signoff run signoff/iqc_top_metal.toml -j 8 --record`` and ``make metal-checks`` ran from
14:16 to 15:08 (16d). The commits between ``9e67cb7`` and ``5f4dbcf`` change only that target,
so runs 16a to 16c stand for ``5f4dbcf`` too.

Every layout of releases 1.0 and 1.1 is byte-identical to run 14's (sha256 of the final
DEF and netlist): lane ``final.def`` 97359f7d5d503127..., top ``final.def``
e056b6e4cf9e9bd9..., ``final.v`` 8489c8199276808d..., ECO ``final.def`` d22405f53b499a5b...,
``final.v`` 409124616645dd31.... The 1.2 layout is ``final.def`` 859913416b7ac4b8...,
``final.v`` fa6b10fd844a1be5....

::

    SIGNOFF PASS iqc_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iqc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS iqc_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF FAIL iqc_top_metal (not signed off): 28 passed; failed: gatesim; not applicable: lock, antenna, rebuilt, faults, record

The lock check has nothing to compare in a clean clone.

Sign-off figures
----------------

16a to 16c gave the figures of run 14 (``runs/14_signoff.rst``). 16d: setup +18.7 ps at SS, hold +8.0 ps at FF, IR drop 1.15% VDD and 1.26% VSS, DRC 0, LVS clean, coverage 99.2% and 98.7%, mutants 28 of 30 and 18 of 20 (survivors 7, 8, 96, 103), power 138.15 mW, 26,681 cells in the resynthesized 1.2 netlist.

The frozen figures and goals of 16d, in the report's words::

    iqc_top_metal frozen ports, pins, pin_order, outline, placement, base_layers, clock_tree | 0 changes each
    iqc_top_metal goals cells_added, cells_removed, cells_moved, cells_resized | 0 (at most 0)
    iqc_top_metal goals hold_slack_ns  | 0.008035 (at least 0.005)
    iqc_top_metal goals setup_slack_ns | 0.018679 (at least 0.0105)
    iqc_top_metal goals nets_rerouted  | 1594 (at most 2000)

Lines from the reports::

    gatesim synth/test=apb | fails from seed2, seed3: BENCH FAIL: 1 errors (bench 1, dac_data 0, APB 0), after:
        BENCH ERROR: rst_dsp_n during the capture traffic refused no access (at 69778.2 ns)
    gatesim final/test=apb | the same

The failing check is the 1.2 bench's test of ``rst_dsp_n`` amid capture traffic. It passes in
RTL simulation (``bench``, 18 of 18) and fails on the resynthesized and the final netlist
alike at seeds 2 and 3, so the rewiring is not its only suspect; its cause was not analysed.

Own checks
----------

Releases 1.0 and 1.1 gave the same lines as in run 14 (``runs/14_signoff.rst``), among them::

    PASS iqc_top clock: clk_dsp latest sink 472.5 ps (limit 595), sinks within 45.7 ps (limit 100),
         clk_obs 289.4 ps (limit 350), lanes in place 164.3 ps and skew 17.9 ps (limits 350, 80)
    PASS flat timing at SS: setup 32.0 ps (func_ss) and hold 27.5 ps (func_ss) with port paths
    PASS flat timing at FF: setup 255.0 ps (func_ff) and hold 8.3 ps (shift_ff) with port paths
    scan flush: PASS, 21304 flops in 24 chains over 1456 cycles
    top abstract: 15 passed, 0 failed
    PASS iqc_top clock: clk_dsp latest sink 475.5 ps (limit 595), sinks within 45.5 ps (limit 100),
         clk_obs 289.4 ps (limit 350), lanes in place 164.3 ps and skew 17.9 ps (limits 350, 80)
    PASS flat timing at SS: setup 2.8 ps (func_ss) and hold 27.5 ps (func_ss) with port paths
    PASS flat timing at FF: setup 254.5 ps (func_ff) and hold 8.3 ps (func_ff) with port paths
    scan flush: PASS, 21385 flops in 24 chains over 1456 cycles
    eco frozen: 1456 swept gates, 17 added registers, 64 spare flops
    top abstract: 15 passed, 0 failed   (the 1.1 hand-off set)

Release 1.2 (``make metal-checks``)::

    PASS iqc_top clock: clk_dsp latest sink 474.8 ps (limit 595), sinks within 45.6 ps (limit 100),
         clk_obs 289.4 ps (limit 350), lanes in place 164.3 ps and skew 17.9 ps (limits 350, 80)
    PASS iqc_top hold cells: 5.91% of standard-cell area (limit 8%), 5085 cells of 425.8 um2 in 7206.9 um2
    PASS iqc_top SLVT: 14.5% of cells (limit 32%), 7830 of 54050
    PASS flat timing at SS: setup 3.3 ps (func_ss) and hold 27.5 ps (func_ss) with port paths
    PASS flat timing at FF: setup 254.9 ps (func_ff) and hold 8.3 ps (func_ff) with port paths
    XPROP PASS: 3000 samples of pready, pslverr, irq, scan_out and prdata, none unknown
    scan flush: PASS, 21385 flops in 24 chains over 1456 cycles
    named u_regs.u_addr_sync.sync_q[1][5] -> u_regs.capture_row_q[4]: 1.0 69.7, 1.1 10.4, 1.2 67.5 ps
    PASS schedule SS: clk_dsp balanced at 416.4 ps, clk_obs at 268.1 ps, 11 sink groups listed, 8 path classes
    PASS schedule FF: clk_dsp balanced at 252.6 ps, clk_obs at 193.6 ps, 11 sink groups listed, 8 path classes
    [ERROR ORD-0007] /9_eco.odb does not exist.   (make handoff, hand-off constraints func ss)

``make handoff`` failed: the hand-off rules take the level's folder from ``METAL`` before
``flow/metal/metal.mk`` defines it, so no 1.2 set, no check of its abstract and no LEF
comparison were made in this run.

After commit ``103874c`` named the 1.2 folders in the hand-off rules, ``make handoff``, ``make check-top-abstract`` and the LEF comparison ran in the same clone (17:05 to 17:09) and passed: "top abstract: 15 passed, 0 failed", and the 1.2 LEF equals 1.0's (cmp). From the 1.2 manifest::

    iqc_top.gds  141258942 bytes  sha256 c336dd03629f3539...  copy of build/metal/final.gds
    iqc_top.lef     116671 bytes  sha256 a950193a5eb3ac69...  flow/top/handoff_abstract.tcl
    iqc_top.v     37841865 bytes  sha256 fa6b10fd844a1be5...  copy of build/metal/final.v


Hand-off sets
-------------

The 1.0 set (``build/handoff``) equals run 14's in the files built from layouts:
``iqc_top.v`` 8489c8199276808d..., ``iqc_top.lef`` a950193a5eb3ac69...; the 1.1 set
(``build/handoff_1.1``) has ``iqc_top.v`` 409124616645dd31... and the same LEF. Each GDS
carries the date of its merge. The 1.1 manifest says "with uncommitted changes": the
clone's ``runs/signoff.csv``, which ``--record`` had rewritten. No 1.2 set was written (above).

No sign-off check reads a hand-off set. ``runs/signoff.csv`` is the clone's file, written
by ``--record`` in runs 16a to 16d; ``runs/schedule_1.2.rst`` and
``runs/port_arrivals_1.2.rst`` are the 1.2 records of ``make metal-checks`` in this run.

CI
--

``.ci/run`` in a fresh clone of ``460c7ce``, with an empty HOME and a bare PATH, passed in
1,193 s, while a sign-off ran beside it. The commits after it change no input of ``make
ci``: documents, records, pictures and the ``metal`` target, which CI does not call. CI was
not run again at ``5f4dbcf``.
