Runs 19a to 19h: every release and the 1.2 GHz grade signed off at one commit
==============================================================================

This run is the whole ``make signoff`` of the repository at one commit, with the 1.2 GHz
grade in it for the first time, from a clean checkout with an empty build folder. It
also records the grade's stand-in run of the bench at release 1.2's periods, and the full
proof of each synthesized top against its RTL that was added after it.

The whole sign-off
------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran in a fresh clone of commit
``1bd071a`` with an empty build folder and an empty HOME, from 03:43 to 06:31 (UTC), and
ended with exit 0. It built the lane, the 1.0 top, the 1.1 ECO, the 1.2 metal stages and
both levels of the grade, ran the sign-off command whole on each of the six
configurations, each in ``func`` and ``shift`` at SS, TT and FF, and then every own check
and hand-off set of 1.0, 1.1, 1.2 and the grade, and the grade's stand-in run::

    19a SIGNOFF PASS iqc_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    19b SIGNOFF PASS iqc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    19c SIGNOFF PASS iqc_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    19d SIGNOFF PASS iqc_top_metal: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    19e SIGNOFF PASS iqc_lane_1200: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    19f SIGNOFF OPEN iqc_top_1200 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, faults, record
    19g SIGNOFF PARTIAL iqc_top_1200_941 (not signed off): 5 passed; not run: lock, size, equiv, ...

The lock check has nothing to compare in a clean clone, so each configuration passed one
check fewer than in the working checkout (27 and 25 for the grade's levels in run 18).
``iqc_top_1200`` is OPEN: every check that failed is on the pending list, and release 2.0
is not signed off (see below).

Every layout is byte-identical to those of runs 17 and 18 (sha256 of the final DEF and
netlist): lane ``final.def`` 97359f7d5d503127..., 1.0 top ``final.def``
e056b6e4cf9e9bd9..., ``final.v`` 8489c8199276808d..., 1.1 ``final.def``
d22405f53b499a5b..., ``final.v`` 409124616645dd31..., 1.2 ``final.def``
859913416b7ac4b8..., ``final.v`` fa6b10fd844a1be5..., grade lane ``final.def``
4f1dc39f5285b2a1..., ``final.v`` bb2971033ac01ed0..., grade top ``final.def``
c2d4cf47f9c41a58..., ``final.v`` 42e2148ef7c3e854.... The sign-off figures of every
configuration equal those of runs 17 and 18, and the ``--record`` runs left
``runs/signoff.csv`` unchanged.

The grade's top
~~~~~~~~~~~~~~~

From the ``iqc_top_1200`` report::

    PASS  equiv        6 of 6 items passed, 96 s
    OPEN  coverage     1 of 2 items passed, 107 s
    OPEN  bench        14 of 18 items passed, 110 s
            fail run/test=fit,case=fit2,obs_ps=833: ... fit alone: irq 30168 clk_dsp cycles after the FIT write, expected 30154
            fail run/test=loopback,obs_ps=833: ... restart with full scale on lane 2 aimed at row -3: the vector fell on row 129 of the first capture
            fail run/test=loopback,obs_ps=829,obs_phase_ps=517,obs_jitter_ps=40: ... (lane 0, row 129)
            fail run/test=loopback,obs_ps=837,obs_phase_ps=233: ... (lane 1, row 129)
    OPEN  mutants      0 of 1 items passed, 780 s
    OPEN  gatesim      16 of 24 items passed, 786 s
    PASS  ir           2 of 2 items passed, 808 s
    PASS  slack        45 of 45 items passed, 523 s
    PASS  drc          3 of 3 items passed, 1543 s
    figures: ... synth_cells=27002 ... power_mw=156.15 period_ns=0.83333 setup_slack_ns=0.006613 hold_slack_ns=0.007805 ...

The four failed runs are the rows of ``signoff/pending``, failing with the figures given
there; coverage and mutants stop on the first of them, and the gate-level bench fails the
same four runs on both netlists and passes the other 16 items. Setup +6.6 ps at SS, hold
+7.8 ps at FF, IR drop 1.30% VDD, power 156.15 mW and 27,002 cells are run 18's figures.
The grade's lane gave run 18's: setup +13.5 ps, hold +10.6 ps, IR 0.32%, coverage 100%,
mutants 30 of 30 and 20 of 20.

Own checks
----------

``make signoff`` ends with exit 0 only when every own check passes. Releases 1.0, 1.1 and
1.2 gave the lines of run 17 (the clock, hold, SLVT and flat timing figures of the README's
table, both scan flushes, the four-state checks, ``eco frozen: 1456 swept gates, 17 added
registers, 64 spare flops``, the schedule records and the abstract checks of the three
hand-off sets, 15 of 15 each). The grade (``make grade-checks``)::

    PASS iqc_lane clock: insertion 166.6 ps (limit 350, budget 300), skew 15.3 ps (limit 80, budget 60), 1825 sinks
    PASS iqc_lane hold cells: 2.14% of standard-cell area (limit 8%), 485 cells of 37.9 um2 in 1771.1 um2
    PASS iqc_lane SLVT: 5.7% of cells (limit 32%), 618 of 10798
    PASS iqc_top clock: clk_dsp latest sink 546.5 ps (limit 595), unscheduled sinks within 39.3 ps (limit 100),
         458 scheduled sinks at most 98.8 ps from the balanced arrival (limit 120), clk_obs 306.6 ps (limit 350)
    PASS iqc_top hold cells: 5.95% of standard-cell area (limit 8%), 5066 cells of 428.3 um2 in 7200.4 um2
    PASS iqc_top SLVT: 18.3% of cells (limit 32%), 9775 of 53314
    PASS flat timing at SS: setup 12.4 ps (func_ss) and hold 25.3 ps (func_ss) with port paths
    PASS flat timing at FF: setup 191.0 ps (func_ff) and hold 8.2 ps (func_ff) with port paths
    PASS iqc_lane hold classes: 485 hold cells of 37.9 um2 (2.14% of 1771.1 um2) in 3 classes
    PASS iqc_top hold classes: 5066 hold cells of 428.3 um2 (5.95% of 7200.4 um2) in 7 classes
    scan flush: PASS, 1824 flops over 2080 cycles
    scan flush: PASS, 21389 flops in 24 chains over 1456 cycles
    XPROP PASS: 3000 samples of pready, pslverr, irq, scan_out and prdata, none unknown
    PASS schedule SS: clk_dsp balanced at 419.5 ps, clk_obs at 284.8 ps, 7 sink groups listed, 15 path classes
    PASS schedule FF: clk_dsp balanced at 256.8 ps, clk_obs at 204.5 ps, 7 sink groups listed, 15 path classes
    top abstract: 15 passed, 0 failed   (the grade's hand-off set, build/handoff_1200)
    PASS lef drop-in: outline 403.002 x 161.19 um and all 724 pins with their directions, uses, layers and shapes equal
    PASS lef drop-in: outline 58.932 x 48.547 um and all 222 pins with their directions, uses, layers and shapes equal

The drop-in check compared the grade's LEFs with the 1.0 hand-off set that this run wrote
itself (run 18 had used run 17's). From the grade's manifest::

    iqc_top.gds  141671424 bytes  sha256 40e87b899bfdad90...  copy of build/iqc_top_1200/final.gds
    iqc_top.lef     116671 bytes  sha256 a950193a5eb3ac69...  flow/top/handoff_abstract.tcl
    iqc_top.v     37806464 bytes  sha256 42e2148ef7c3e854...  copy of build/iqc_top_1200/final.v

The grade's top LEF has the same checksum as the 1.2 set's of run 17. Each GDS carries the
date of its merge. The manifests say "with uncommitted changes", because ``make
schedule-record`` rewrites the commit named in the clone's ``runs/schedule.rst`` and
``runs/port_arrivals.rst`` with every figure unchanged, as in run 17.

The grade's stand-in at 941 ps (19g)
------------------------------------

The locked bench's fit time and restart window were taken at 941 ps, so four of its runs
fail at 833 ps on release 1.2's RTL as on the grade's, and the grade's coverage, mutants
and gate-level bench cannot pass under its own configuration. ``make grade-standin``
runs those checks on the grade's RTL and netlists with the bench at release 1.2's periods
(``signoff/iqc_top_1200_941.toml``), where its calibration holds::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        18 of 18 items passed, 65 s
    PASS  coverage     3 of 3 items passed, 70 s
    PASS  gatesim      24 of 24 items passed, 344 s
    PASS  mutants      2 of 2 items passed, 684 s

All twelve runs passed on the RTL, and on the synthesized and final netlists from every
start. Coverage is 99.2% of lines (1,032 of 1,040) and 98.7% of branches (445 of 451);
mutants 28 of 30 (one more proved equivalent) and 18 of 20, with the survivors 7, 8, 96
and 103 of every release since 1.0, which the bench notes explain. This is not a
sign-off of the grade: it judges nothing at 833 ps, and the grade's own configuration
stays open on these checks. The same run in the working checkout before the clean run
gave the same figures.

The period at which the bench closes (19h)
------------------------------------------

To find the period from which the locked bench passes on the grade, its bench check
alone (``signoff run ... --only bench``) ran in the working checkout on the grade's RTL
with clk_dsp and clk_obs at 845, 850, 855, 860 and 900 ps, the detuned loopback runs 4 ps
either side as at 833 ps. The configurations were scratch copies of the grade's with only
the periods and ``+obs_ps`` changed, and are not kept.

========== ================== =====================================================
period     fit2, irq cycles   loopback restart runs
========== ================== =====================================================
833 ps     30,168 (fails)     all three fail, vector on row 129
845 ps     30,166 (passes)    all three fail, vector on row 128
850 ps     30,165             all three fail, vector on row 128
855 ps     30,163             all three fail, vector on row 128
860 ps     30,163             all pass; 18 of 18 items
900 ps     30,155             all pass; 18 of 18 items
========== ================== =====================================================

The fit2 window (30,154 +/- 12) holds from 845 ps, and the loopback restart window from
860 ps (1.163 GHz), so the locked bench would pass at 860 ps; at 833 ps the grade misses it
by these two calibrations alone, not by any port behaviour that the bench judges.

Top equivalence, added after the run
------------------------------------

The sign-off's ``rtl`` check of each top notes "not a full proof: 211 of 23065 compare
points rest on 20000 random cycles" (``u_engine.u_multiply.ii_high_q`` and more; 213, 210
and 212 on 1.0, 1.1 and 1.2). Commits ``34f532b`` and ``dd55b08`` add a full proof of each
synthesized top against its RTL, in functional mode after the three resets, with the
lanes and SRAMs compared at their pins (``make top-equivalence``, ``eco-equivalence``,
``metal-equivalence``, and the grade's in ``make grade-checks``); the sign-off's
``equiv`` check already proves each layout's netlist equal to the synthesized one. In the
working checkout, whose layouts are this run's, all four tops were proved equivalent,
each in about a minute. The fault case (``make equivalence-fault``) inverts ``pready`` in a
copy of the 1.0 netlist, and the proof found the two designs different. A first fault
case, one AND gate of the netlist made an OR, had not ended after 15 minutes and was
stopped; it is not kept. Proving the final 1.2 netlist directly against the 1.2 RTL ended
without an answer after 19 minutes, since that layout holds the 1.1 cells rewired; the
check therefore takes the synthesized netlist, as the sign-off's ``rtl`` check does.

These targets are in ``make signoff`` and CI from ``dd55b08`` on; the whole sign-off was
not run again for them, since no layout or sign-off input changed.

CI
--

``.ci/run`` passed in a fresh clone of ``dd55b08`` with an empty HOME and a bare PATH in
971 s, with bench runs of this record beside it, and in one of ``33a2618`` in 883 s on an
otherwise idle machine, and in one of ``8dfb21c`` (after the proof's rules were made to
share one variable) in 830 s on an otherwise idle machine (exit 0 each time); before the top's equivalence proof and its
fault case were added it had taken 779 s (``f0b4891``, run 18).

What was not run
----------------

- A second whole sign-off at ``dd55b08``.
- The bench at periods between 855 and 860 ps, and the gate-level bench, coverage and
  mutants at any period other than 833 and 941 ps.
- The grade's bench, coverage, mutants and gate-level bench at 833 ps on the four pending
  runs, which the locked bench's 941 ps figures stop.
