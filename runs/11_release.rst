Runs 11a and 11b: sign-off of release 1.0
=========================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran once in a fresh clone of commit
``ef400b6`` with no build folder, from 20:19 to 21:37 (78 minutes). It built both levels,
ran the sign-off command whole on each, in ``func`` and ``shift`` at SS, TT and FF, and
then every own check, the hand-off set and the generated records. ``--record`` renewed
``signoff.csv``, since the top's layout and the bench had changed since run 09c, so the
record check was not compared in this run. The layouts are byte-identical to those of run
10b (top) and run 09a (lane): the final DEF and netlist of each level have the same
sha256.

::

    SIGNOFF PASS iqc_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iqc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check has nothing to compare in a clean clone. Run alone in the working checkout
at the same commit (``signoff run signoff/iqc_lane.toml --only lock`` and the same for the
top), it passed at both levels, 2 of 2 items each.

Sign-off figures
----------------

==================================== =============================== ===============================
figure                               iqc_lane (11a)                  iqc_top (11b)
==================================== =============================== ===============================
setup at SS                          +10.2 ps, ``win_data[110]``     +43.2 ps, ``smp_valid`` into
                                     into ``win_q[110]``             ``u_window.in_q[185]``
hold at FF                           +7.5 ps (shift), +9.6 ps (func) +8.0 ps, scan link into
                                                                     ``u_engine.u_multiply.rr_high_q[0]``
shift setup at SS                    +4.03 ns                        +3.27 ns
static IR drop                       0.25%                           1.15% VDD, 1.30% VSS
DRC and LVS                          0, clean                        0 on 140 of 697 windows, clean
coverage, lines and branches         100%, 100%                      99.2%, 98.6%
mutants, all and control             30 of 30, 20 of 20              28 of 30, 18 of 20
goals                                die area 2,861 um2              8 samples a cycle, latency 9,
                                                                     die area 64,960 um2
power                                5.97 mW                         137.8 mW
==================================== =============================== ===============================

Lines from the reports::

    iqc_lane setup/func/SS | 0.010165 ns (at least 0), win_data[110] to win_q[110]$_DFF_P_/D
    iqc_lane hold/shift/FF | 0.007541 ns (at least 0), win_data[34] to win_q[34]$_DFF_P_/D
    iqc_top setup/func/SS  | 0.04318 ns (at least 0), smp_valid to u_window.in_q[185]$_SDFF_PP0_/D
    iqc_top hold/func/FF   | 0.008035 ns (at least 0), u_engine.u_multiply.rr_low_q[6]$_DFF_P_/QN to
                             u_engine.u_multiply.rr_high_q[0]$_DFF_P_/SI
    iqc_top drop/VDD       | 1.1466 % (at most 1.5), 8.03 mV at u_lb_capture.gen_bank[1].u_bank.u_ram
    iqc_top drop/VSS       | 1.2959 % (at most 1.5), 9.07 mV at clkbuf_2_0__f_clk_obs_trunk_3_net
    iqc_top mutants/all    | 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    iqc_top mutants/control| 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The top's mutant survivors are 7 and 8 of the whole draw and 96 and 103 of the control
draw. The bench notes give, for each, why no port can show it. Mutant 98 (the coefficient
update's ``LAST_TERM`` stuck at 1), which survived run 09c, is now caught by the fit time
check of the ``fit2`` run. That check holds the engine to its own schedule of 30,154 clk_dsp
cycles, since the specification gives no fit time.

Own checks
----------

Every own check that ``make signoff`` runs passed:

::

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

The fault cases of these checks (``make measure-fault``, ``check-top-abstract-fault`` and
``schedule-fault``) ran in the working checkout on the same layouts, and each check failed
on its bad input as it must. They are not part of ``make signoff``.

The hand-off set was written into ``build/handoff`` of the clone. Its manifest says "with
uncommitted changes" because ``--record`` had rewritten ``signoff.csv`` in the clone by then.
The generated ``schedule.rst`` and ``port_arrivals.rst`` and the pictures of the top are
copied from this run, and ``flat/timing_ss.rpt`` and ``flat/timing_ff.rpt`` are the flat
timing summaries of this run.

CI (``.ci/run`` in a fresh clone of ``ef400b6`` with an empty HOME) passed in 1,140 s.

Not checked
-----------

- The top's DRC ran on the 140 of 697 windows that the sign-off command samples.
- Capture cycles of scan are not a timed mode.
- The fault cases ran on the working checkout's build, not in the release clone.
