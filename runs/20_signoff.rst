Runs 20a to 20d: port trace against 1.2, the whole sign-off again, mutant survivors
===================================================================================

The grade's top stays open on the four runs of the locked bench whose figures were taken
at 941 ps. We added a check that the grade keeps release 1.2's behaviour at its ports
under all twelve runs at 833 ps, ran the whole sign-off again at one commit with it in,
and proved the four mutant survivors of every release equivalent to the RTL.

Port trace against release 1.2 (20a)
------------------------------------

``make grade-trace`` runs each run of the grade's design file at the grade's periods on
release 1.2's RTL and on the grade's, in the four-state simulator, with a trace module
beside the bench that writes ``dac_data`` by clk_dsp edge and the APB outputs and ``irq``
by pclk edge (``tests/trace/README.rst``). In the working checkout at ``02db384``::

    run 5 (+test=fit +case=fit2 +obs_ps=833 +period_ns=0.83333): same trace, 1168 lines; bench fail on both
    run 7 (+test=loopback +obs_ps=833 +period_ns=0.83333): same trace, 106481 lines; bench fail on both
    run 10 (+test=apb +obs_ps=833 +period_ns=0.83333): same trace, 1780 lines; bench pass on both
    PORT TRACE PASS: 12 runs, every trace the same; bench 8 pass and 4 fail, alike on both

The fault case gives ``irq`` one pclk cycle late through a three-stage synchronizer. The
bench's ``test=apb`` run passes it, and the check finds it::

    run 10 (+test=apb +obs_ps=833 +period_ns=0.83333): different: bench pass on the reference, pass on the design; trace line 366: ...
    PORT TRACE FAULT FOUND: 1 of 1 runs differ

The four pending runs therefore fail on 1.2's RTL with the same port values, cycle by
cycle, as on the grade's. A probe module (not kept) split the fit2 figure on 1.2's RTL:

=============================================== ============ ============
interval                                        941 ps       833 ps
=============================================== ============ ============
FIT write access start to the engine's start    53 cycles    60 cycles
engine start to fit done                        30,067       30,067
fit done to ``irq`` at the pin                  34           35
bench's reading (``irq`` polled by pclk)        30,159       30,168
=============================================== ============ ============

The fit itself keeps its length in clk_dsp cycles; the 50 ns of the write's crossing and
about 30 ns of the interrupt's are what grow. At 941 ps the reading is 30,159 in this
simulator, inside the bench's window of 30,154 +/- 12.

A trial of the same comparison on the grade's routed netlists with the kit's cell models
was not kept as a check. From unknown flop values eight runs differed (capture status and
rows read as X); with flops started at random values ten runs gave the same trace and two
differed at clock crossings by one count or one pclk cycle. The port trace notes give the
details.

The whole sign-off (20b)
------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran in a fresh clone of ``02db384``
with an empty build folder and an empty HOME, from 08:48 to 11:30 (UTC), and ended with
exit 0::

    20b SIGNOFF PASS iqc_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    20b SIGNOFF PASS iqc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    20b SIGNOFF PASS iqc_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    20b SIGNOFF PASS iqc_top_metal: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    20b SIGNOFF PASS iqc_lane_1200: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    20b SIGNOFF OPEN iqc_top_1200 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; ...
    20b SIGNOFF PARTIAL iqc_top_1200_941 (not signed off): 5 passed; ...

Every final DEF and netlist is byte-identical to run 19's (lane ``final.def``
97359f7d5d503127..., 1.0 top e056b6e4cf9e9bd9... and 8489c8199276808d..., 1.1
d22405f53b499a5b... and 409124616645dd31..., 1.2 859913416b7ac4b8... and
fa6b10fd844a1be5..., grade lane 4f1dc39f5285b2a1... and bb2971033ac01ed0..., grade top
c2d4cf47f9c41a58... and 42e2148ef7c3e854...). ``--record`` left ``runs/signoff.csv`` as
it was, and every figure equals run 19's: the grade's top has setup +6.6 ps at SS, hold
+7.8 ps at FF, IR drop 1.30% VDD, 156.15 mW and 27,002 cells, and its lane setup +13.5
ps, hold +10.6 ps and IR 0.32%. The grade's top report::

    OPEN  bench        14 of 18 items passed, 70 s
            fail run/test=fit,case=fit2,obs_ps=833: ... fit alone: irq 30168 clk_dsp cycles after the FIT write, expected 30154
            fail run/test=loopback,obs_ps=833: ... restart with full scale on lane 2 aimed at row -3: the vector fell on row 129 of the first capture
            fail run/test=loopback,obs_ps=829,obs_phase_ps=517,obs_jitter_ps=40: ... (lane 0, row 129)
            fail run/test=loopback,obs_ps=837,obs_phase_ps=233: ... (lane 1, row 129)
    OPEN  coverage     1 of 2 items passed, 72 s
    OPEN  mutants      0 of 1 items passed, 206 s
    OPEN  gatesim      16 of 24 items passed, 708 s
    PASS  slack        45 of 45 items passed, 304 s
    PASS  ir           2 of 2 items passed, 898 s

Every own check passed, with run 19's lines. New in this run are the top equivalence
proofs, which now ran inside the whole sign-off (the 1.0, 1.1, 1.2 and grade tops proved
equivalent, and the fault case with ``pready`` inverted found different), and the port
trace::

    PORT TRACE PASS: 12 runs, every trace the same; bench 8 pass and 4 fail, alike on both
    PORT TRACE FAULT FOUND: 1 of 1 runs differ

The stand-in at 941 ps gave run 19g's result: bench 18 of 18, coverage 3 of 3, gate-level
bench 24 of 24 and mutants 2 of 2 (93.3% and 90.0%). As in runs 17 and 19, ``make
schedule-record`` rewrote only the commit named in ``runs/schedule.rst`` and
``runs/port_arrivals.rst``.

Mutant survivors (20c)
----------------------

The mutants 7, 8, 96 and 103 survive on every release. ``make mutant-proofs`` proves each
of them equivalent to the RTL at the ports of a scope that masks it, from the reset on
(``tests/mutants/README.rst``). In the working checkout at ``c5c2bf1``::

    mutant 8: proved at iqc_tap_banks in 3 s
    mutant 96: proved at iqc_scope_tap_read in 9 s
    mutant_proof: mutant 103: PASS (sby exit 0) in 50 s, abc pdr
    mutant_proof: mutant 7: PASS (sby exit 0) in 9 s, smtbmc yices

The equivalence checker proved 8 and 96 and gave no answer on 7 (14 min) and 103
(7 min), so SymbiYosys ran miters of those two. ``make mutant-proofs-fault`` passed: each
set-up found its fault mutant different (8-fault and 96-fault by the checker, 103-fault
with a counterexample after 355 s, 7-fault in the base case after 8 s). The proofs were
added after run 20b and are in ``make signoff`` from ``c5c2bf1`` on; the whole sign-off was
not run again for them.

CI (20d)
--------

``.ci/run`` passed in a fresh clone of ``02db384`` with an empty HOME and a bare PATH in
975 s, while run 20b built its first levels beside it, and in one of ``8dd25ef``, with the
mutant proofs and three of their fault cases, in 868 s on an otherwise idle machine, and in
one of ``2da171c``, after the two equivalence scripts were made to share their set-up, in
887 s, and in one of ``94d8bd2``, after the final review's clean-ups (one function for the
checker run and its fault case, and smaller helpers in the trace comparison and the
start-state pairing, whose paired models came out identical), in 926 s, both on an
otherwise idle machine (exit 0 each time). Before that CI run the lane, the
four tops and the fault case were proved again in the working checkout, and mutants 8 and
96 with their fault cases; the layouts that the working build redid on the way (the grade
lane, and the placement of the 1.0 top) came out byte-identical to run 20b's.

What was not run
----------------

- A whole sign-off at ``c5c2bf1`` or later, with the mutant proofs and the shared
  equivalence set-up inside it.
- The port trace on the grade's netlists as a check, and at periods other than the
  design file's.
- The grade's bench, coverage, mutants and gate-level bench at 833 ps on the four pending
  runs, which the locked bench's 941 ps figures stop.
