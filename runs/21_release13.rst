Runs 21a to 21c: release 1.3 and the grade 2.1
==============================================

Simulation of release 1.2's RTL against the specification found three faults at the
ports (*design review*, rows F1 to F3). Release 1.3 mends them in the RTL
(``eco/rtl_1.3.patch``), adds a check of each to the bench (``eco/bench_1.3.patch``), and
lays the top out anew. The grade takes the same patch and becomes release 2.1. These runs
built and signed off both.

The mends
---------

- F1. After a short ``rst_dsp_n`` the request edge detector of ``iqc_regs`` took a request
  that rose after its own reset, while the pclk side refused it from its own flag, which
  saw the pulse later. The clk_dsp side now holds a flag, cleared by its reset and set
  when the flush handshake ends, and takes no request without it. One flop.
- F2. ``cap_done`` was only the rise of ``cap_complete``, and a capture that
  ``rst_obs_n`` cuts never completes. It now also takes the fall of ``cap_busy`` without a
  completion. One flop.
- F3. ``load_set_q``, ``fit_set_q`` and ``mu_shift_q`` were written on every write of
  their register. A start with a set past the last now writes nothing, and the
  loader's or engine's error pulse, two cycles after the write, puts the fields back from
  a copy taken at the write. 14 flops.

Each bench check fails on 1.2's RTL with its own message (with ``ID`` revision 3 put into
a copy so that only the targeted checks fail), and passes on 1.3 at 941 ps and on the
grade at 833 ps in both simulators. On 1.2, 28 of the 104 writes and 13 of the 52 starts
that ended with ``pslverr`` in the reset_refusal sweep were performed after the reset.
The sign-off takes twelve bench runs at most, so the checks run at the end of the
resets_apb, resets_domains and apb runs.

The layouts (21a)
-----------------

In the working checkout the build folder was empty at the start of the session, so every
level was built again; the lane, 1.0, 1.1, 1.2 and the grade's lane came out with the
final DEFs of run 20b. ``make fix`` built the 1.3 top from synthesis to GDS in about
five minutes, and ``make grade-top`` the 2.1 top. Sign-off runs with ``--only`` on each
(timing, layout and logic first, then the bench-driven checks) passed every check they
ran, the grade's four pending bench runs aside. ``make fix-checks`` passed in a trial
that read the partial sign-off's timing, apart from the LEF drop-in check, which needs
the 1.0 hand-off set that ``make signoff`` writes first.

The first mutant check on 1.3 left mutants 7, 8 (all) and 97, 105 (control). 105 drops
the DAC capture's start cycles from ``busy``. In 1.2 that was masked, and its proof
there holds, but with F2's mend the drop ends a capture started while ``rst_obs_n`` is
asserted and sets ``capture_done`` early. The capture_cut checks first looked at
``STATUS`` only after the capture, where the real end had set the bit again, so 105
survived. A better test now polls ``CAPTURE`` right after such a start and fails when
``irq``, which carries only ``capture_done`` there, is high at a read that finds the
capture busy (commit ``99065d7``). The proof of 103 (105 in 1.3's list) with the 1.3
capture status in its scope failed at step 15, as it should, so the proofs stay on
1.2's RTL, whose scopes they describe.

``make grade-trace`` compared the grade with release 1.3 at 833 ps::

    PORT TRACE PASS: 12 runs, every trace the same; bench 8 pass and 4 fail, alike on both

The whole sign-off (21b)
------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran in a fresh clone of ``99065d7``
with an empty build folder and an empty HOME, from 23:20 to 02:44 (UTC), and ended with
exit 0::

    21b SIGNOFF PASS iqc_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    21b SIGNOFF PASS iqc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    21b SIGNOFF PASS iqc_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    21b SIGNOFF PASS iqc_top_metal: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    21b SIGNOFF PASS iqc_top_fix: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    21b SIGNOFF PASS iqc_lane_1200: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    21b SIGNOFF OPEN iqc_top_1200 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; ...
    21b SIGNOFF PARTIAL iqc_top_1200_941 (not signed off): 5 passed; ...

The lane, 1.0, 1.1, 1.2 and the grade's lane rebuilt to the final DEFs and netlists of run
20b byte for byte (lane ``final.def`` 97359f7d5d503127..., 1.2 859913416b7ac4b8... and
fa6b10fd844a1be5..., grade lane 4f1dc39f5285b2a1...). The new tops came out as in the
working checkout (1.3 ``final.def`` 4ac7a7189a41e207..., 2.1 dde43de41f23fdf3...). Every
own check passed, among them ``make fix-checks`` and ``make grade-checks``, the port
trace against 1.3 and its fault case, the mutant proofs and their four fault cases. The
1.3 and 2.1 top LEFs equal 1.0's byte for byte. ``--record`` added the 1.3 rows to
``runs/signoff.csv`` and replaced the grade top's, and left the others as they were.

================================ ================== ================== ==================
figure                           1.2 (run 17)       1.3 (run 21b)      2.1 top (run 21b)
================================ ================== ================== ==================
setup at SS, sign-off            +18.7 ps           +19.6 ps           +15.0 ps
hold at FF, sign-off             +8.0 ps            +7.8 ps            +8.9 ps
flat timing, setup and hold      +3.3, +8.3 ps      +12.5, +8.0 ps     +12.9, +9.2 ps
static IR drop, VDD and VSS      1.15%, 1.26%       1.15%, 1.00%       1.43%, 1.14%
power                            138.15 mW          138.18 mW          156.23 mW
cells, synthesized               26,691             26,722             26,878
hold buffers, cell area          5.91%              5.89%              6.60%
coverage, lines and branches     99.2%, 98.7%       99.2%, 98.7%       open; same at 941 ps
mutants, all and control         28/30, 18/20       28/30, 19/20       open; same at 941 ps
gate-level bench                 24 of 24           24 of 24           16 of 24
================================ ================== ================== ==================

The 2.1 top's setup at sign-off is 8.4 ps better than 2.0's (+6.6 ps), on a layout built by
the same stages from an RTL that differs only by the 1.3 patch, so the gain is placement
noise, not a fix. Its VDD drop rose from 1.30% to 1.43%, now worst at a clk_dsp leaf
buffer of the memory tree on the west edge instead of a loopback SRAM; the grid is 2.0's.
The grade's bench at 833 ps fails the same four runs as before::

    OPEN  bench        14 of 18 items passed
            fail run/test=fit,case=fit2,obs_ps=833: ... fit alone: irq 30168 clk_dsp cycles after the FIT write, expected 30154

CI (21c)
--------

``.ci/run`` in a fresh clone of ``99065d7``, with an empty HOME and a bare PATH, passed in
1,129 s while the whole sign-off ran beside it, and in one of ``9a4b28f`` (the records and
documents of this run added) in 1,100 s on an otherwise idle machine, and in one of
``7ccb942`` (four sentences of the specification and the interface changed) in 1,129 s on
an otherwise idle machine. On 1.3 it gave coverage 99.2% of lines and 98.7% of branches
and mutants 28 of 30 and 19 of 20, with 7, 8 and 97 alive.

What was not checked
--------------------

- The reset_refusal sweep judges ``DC3`` writes and ``LOAD`` starts only; other refused
  accesses look the same at the ports whether or not they were performed.
- The early ``capture_done`` check sees only the first 20 or so cycles of a capture
  started while ``rst_obs_n`` is asserted, and on the grade its proving read lands 9 ns
  before the capture ends.
