Runs 17a to 17d: sign-off of release 1.2 at one commit
=======================================================

Run 16d failed the gate-level bench of release 1.2 (``runs/16_signoff.rst``). This run
gives the cause, the bench fix, and a whole sign-off of every level at the fixed commit.

The gate-level miss of run 16d
------------------------------

In run 16d the 1.2 bench's ``test=apb`` failed on the resynthesized and the final netlists at
seeds 2 and 3 with "rst_dsp_n during the capture traffic refused no access (at 69778.2 ns)".
The gate-level check reseeds ``$urandom`` for each start, and the RTL bench runs with one
seed. The RTL bench, built in Verilator from the 1.2 design file and run with
``+test=apb +verilator+seed+N +verilator+rand+reset+2``, failed the same way at seeds 2, 3
and 5 (at seed 2 at the same 69778.2 ns) and passed at seeds 1, 4, 6 and 7, each with
"24 accesses, 0 refused" or "1 refused". The design was therefore not the cause.

The test starts 24 back-to-back ``CAPTURE`` accesses and puts a 5 ns ``rst_dsp_n`` pulse at a
random time 60 to 140 pclk cycles in. Each access is judged against the *IQC
specification*, section "Resets", by the bench's window rule (refused exactly when the reset
is seen at an edge from the end of its third cycle until it completes), and no access broke
that rule at any seed. The last check of the test required at least one refused access.
A pulse of half a pclk period is seen at two or three pclk edges, so it can fall where
every access either completes before it is seen or has not reached its third cycle and waits
for the flush. There the specification lets every access complete, and that last check
asked for something the specification does not require.

The fix (commit ``3b1055f``, ``eco/bench_1.2.patch``) lets the pulse fall at a random point
of the first pclk cycle of one of the traffic's accesses 6 to 17, chosen at random. The
reset is then seen from the edge that ends that access's third cycle, and since no access
completes in fewer than four cycles, the specification requires that access to be refused.
The check that an access was refused stays in. With the fix the RTL bench passed
``test=apb`` at seeds 1 to 24, each with one access refused, and the gate-level check alone
(``signoff run signoff/iqc_top_metal.toml -j 4 --only gatesim``, in the working checkout)
passed 24 of 24 items. ``signoff/pending`` is empty again.

The whole sign-off
------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran in a fresh clone of commit
``3b1055f`` with an empty build folder and an empty HOME, from 18:04 to 20:04 (UTC). It
built the lane, the 1.0 top, the 1.1 ECO and the 1.2 metal stages, ran the sign-off command
whole on each level and release, each in ``func`` and ``shift`` at SS, TT and FF, and the
own checks and hand-off sets of 1.0, 1.1 and 1.2::

    SIGNOFF PASS iqc_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iqc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS iqc_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF PASS iqc_top_metal: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The lock check has nothing to compare in a clean clone. ``make signoff`` ended with exit 0,
so every own check passed as well.

Every layout is byte-identical to run 16's (sha256 of the final DEF and netlist): lane
``final.def`` 97359f7d5d503127..., top ``final.def`` e056b6e4cf9e9bd9..., ``final.v``
8489c8199276808d..., ECO ``final.def`` d22405f53b499a5b..., ``final.v``
409124616645dd31..., metal ``final.def`` 859913416b7ac4b8..., ``final.v``
fa6b10fd844a1be5.... The 1.0 and 1.1 layouts are those of run 14.

Sign-off figures
----------------

17a to 17c gave the figures of runs 14 and 16. 17d gave those of 16d: setup +18.7 ps at SS,
hold +8.0 ps at FF, IR drop 1.15% VDD and 1.26% VSS, DRC 0, LVS clean, coverage 99.2% of
lines and 98.7% of branches, mutants 28 of 30 and 18 of 20 (survivors 7, 8, 96 and 103, as
before), power 138.15 mW, 26,681 logic cells in the resynthesized 1.2 netlist. The
``--record`` run left ``runs/signoff.csv`` unchanged.

From the 1.2 report::

    PASS  gatesim      24 of 24 items passed, 948 s
    PASS  frozen       7 of 7 items passed, 233 s
    PASS  goals        10 of 10 items passed, 0 s
    iqc_top_metal frozen ports, pins, pin_order, outline, placement, base_layers, clock_tree | 0 changes each
    iqc_top_metal goals cells_added, cells_removed, cells_moved, cells_resized | 0 (at most 0)
    iqc_top_metal goals hold_slack_ns  | 0.008035 (at least 0.005)
    iqc_top_metal goals setup_slack_ns | 0.018679 (at least 0.0105)
    iqc_top_metal goals nets_rerouted  | 1594 (at most 2000)

Own checks
----------

Releases 1.0 and 1.1 gave the lines of run 16, among them the scan flushes (21,304 and 21,385
flops in 24 chains), the flat timing (1.0: setup 32.0 ps at SS, hold 8.3 ps at FF; 1.1:
2.8 ps and 8.3 ps), ``eco frozen: 1456 swept gates, 17 added registers, 64 spare flops``
and the abstract checks of both hand-off sets (15 of 15 each). Release 1.2 (``make
metal-checks``)::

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
    top abstract: 15 passed, 0 failed   (the 1.2 hand-off set)

The 1.2 LEF equals 1.0's (``cmp`` in ``make metal-checks``). The named path reads +67.5 ps
against its goal of 45 ps.

Hand-off sets
-------------

From the 1.2 manifest (``build/handoff_1.2``)::

    iqc_top.gds  141258942 bytes  sha256 be2ec23263756a5b...  copy of build/metal/final.gds (1.2 GDS merge)
    iqc_top.lef     116671 bytes  sha256 a950193a5eb3ac69...  flow/top/handoff_abstract.tcl
    iqc_top.v     37841865 bytes  sha256 fa6b10fd844a1be5...  copy of build/metal/final.v (1.2 final stage)

Each GDS carries the date of its merge, so its checksum differs from run 16's. The
manifests say "with uncommitted changes": ``make schedule-record`` rewrites the commit named
in the clone's ``runs/schedule.rst`` and ``runs/port_arrivals.rst`` (``3b1055f`` for
``4e6a34d``), with every figure unchanged, and those files were not committed from the
clone. No sign-off check reads a hand-off set.

CI
--

``.ci/run`` ran in a fresh clone of ``3b1055f`` with an empty HOME and a bare PATH, after
the sign-off had ended, and passed in 616 s (exit 0). Its five partial sign-offs printed
SIGNOFF PARTIAL with no check failed: the benches of ``iqc_top``, ``iqc_top_eco`` and
``iqc_top_metal``, the last with coverage and mutants, and the early runs of ``iqc_lane``
and ``iqc_top``; and the floorplan fault case failed
the floorplan check as it must (``FAIL m6_tracks: 379 tracks wrong``).

After the run
-------------

Commit ``14d1048`` reads the hand-off rules after the metal stages' rules, so that ``make
handoff`` takes the 1.2 folders from ``METAL`` rather than naming ``build/metal`` a second
time. ``make -p`` lists the same rules as before (only the order of ``.PHONY`` differs), and
``make handoff HANDOFF=build/handoff_test`` in this run's clone wrote a set whose LEF,
netlist, parasitics, views, constraints, schedule and hold share equal the run's 1.2 set
file for file; ``make check-top-abstract`` passed on it (15 of 15). CI passed again in a
fresh clone of ``809f40d`` in 673 s. The sign-off was not run again, since no input of it
changed.

Not checked
-----------

- The top's DRC ran on the windows that the sign-off command samples, as in every run.
- The other bench tests were not run at more RTL seeds than the gate-level check's three
  random starts and all ones; only ``test=apb`` was run at seeds 1 to 24.
