Run 15: release 1.2, clipped captures as a metal-only ECO on the 1.1 spares
==========================================================================

Release 1.2 adds the clipped-capture flag (``CAPTURE`` bit 2, folded into bit 0 and the FIT
refusal) and the ``ID`` revision 2 as a change in metal alone on the 1.1 final database,
with the 1.1 spare cells. It also takes back the setup that 1.1 cost the address
synchronizers' released paths. This record covers the metal stages (``make metal``, run
15a), the partial sign-offs of the development (run 15b) and the address paths of the
three releases. The whole sign-off at one commit is run 16 (``runs/16_signoff.rst``). All
of it ran in the working checkout with four router threads and eight sign-off jobs, on
the build of run 14, whose 1.0 and 1.1 layouts ``make top`` and ``make eco`` give byte for
byte.

Run 15a: the metal stages
-------------------------

``make metal`` applies ``eco/rtl.patch`` and then ``eco/rtl_1.2.patch`` (and the two bench
patches) to copies under ``build/metal``, synthesizes the 1.2 RTL for equivalence only,
and runs the stages of ``flow/metal`` on the 1.1 final database (``build/eco/9_eco.odb``).

============================== ==================================================================
stage                          result (run 15a, layout of commit ``bb010de``)
============================== ==================================================================
rewire                         the logic difference of ``flow/metal/patch.tcl`` on 50 spares in 6
                               groups (``build/metal/spares_used.txt``): 1 scan flop (the flag),
                               17 NAND2, 14 NOR2, 5 OA22, 3 AO22, 3 OAI21, 2 INV, 3 BUFx4 and
                               2 BUFx2; 15 pins of 1.1 cells moved; 177 nets touched
route                          incremental global route of the touched nets, detailed route,
                               0 violations, 0 antenna violations, 158 s; about 1,360 other nets
                               changed length, 33 of them by more than 20 um
final                          ``9_eco.odb``, ``final.def``, ``final.v``, merged GDS; no fill stage,
                               since the 1.1 fill stays in place
============================== ==================================================================

Router's timer after the route: setup +3.3 ps at SS (``ack_rdata_q[11]``, a 1.1 path), hold
+8.3 ps at FF in both modes, no slew, capacitance or fanout limit missed.

The logic difference
--------------------

No tool computes a patch onto spare cells, so ``flow/metal/patch.tcl`` gives it as gates of
the spare kinds on named nets of the 1.1 database, with the polarity of each tapped net
from its tree in the 1.1 netlist; equivalence with the resynthesized 1.2 RTL proves it.

- Flag: one spare scan flop of the ``dac_capture`` group, whose reset is made in its D logic
  (an AO22 with ``dsp_rst_n``). Its set term is the OR of the eight clip event flops
  (seven gates near them), carried 300 um to the DAC capture by a BUFx4 and a repeater in
  the ``dac_output`` group, ANDed with ``start_q[1]`` or ``writing_q`` below row 127 (six gates
  for the row compare); an OAI21 clears it on ``start_q[1]`` with the set of that cycle
  winning. SI, clock and scan enable of the flop are those of 1.1.
- Registers: a decode of a register read of index 0 or 2 (eight gates on the state, target
  and address flops' trees), the flag brought back by a BUFx4 and a repeater, and the four
  read data bits forced through early inputs of the last gates of their next-state cones
  (below).
- FIT refusal: ``fit_start`` at the sequencer's two gates is gated by the flag, and
  ``error_q`` takes a term for a start on a clipped capture out of reset.

What the development runs showed
--------------------------------

Each of these came from the router's timer, its limits report or a partial sign-off, and
each fix is in the committed stages:

- The spare flop's QN drove the far repeater and the sequencer's gates directly: 49 fF, a
  762 ps slew and -162 ps of setup. Each long net now starts at a BUFx4 next to its driver,
  with a repeater halfway where a group lies on the way.
- Gates at the D pins of the read data registers cost 70 to 95 ps on their late paths
  (-177 ps at worst), since the spares lie 13 to 33 um from the flops. The data bits are
  now forced through the last gate's early inputs: an AOI21 or OAI21 output is forced high
  by clearing the AND terms that reach it, and the OR2 or AND2 in front of such an input is
  replaced by spares that take the forcing term (``remap45444``, ``remap45576``,
  ``remap45702``, ``remap45706`` and ``remap45707`` are left without loads). The worst of
  these paths went from -49.6 ps to +8.9 ps in the router's timer.
- Tying the orphaned buffers to a group's tie net added wires in the crowded corner by the
  address synchronizers and stretched a 1.1 net there from 31 to 105 um. Their inputs now
  stay where they are.
- A 310 um net from one BUFx4 had a 437 ps slew at its far gate (limit 320 ps, sign-off
  ``electrical``); it takes the ``dac_output`` group's BUFx4 as a repeater, and the other
  long net that group's BUFx2.
- With the address bit 5 synchronizer driving both its released tree and the 1.1 branch,
  the named path reached +37.5 ps in a partial sign-off, below the 45 ps goal: the second
  load cost 27 ps at the synchronizer's QN. The 1.1 branch now hangs behind the released
  tree's first buffer.

The setup that 1.1 cost the address paths
------------------------------------------

In 1.1 the repair of the patch put buffers between each address synchronizer and its
released tree (``rebuffer42316``, ``rebuffer44899`` on bit 3, ``rebuffer42322`` on bit 4,
``rebuffer42325``, ``rebuffer42326`` on bit 5, ``rebuffer42329``, ``rebuffer43461`` on bit 6),
so that the synchronizer could also drive the patch's read mux and decode. Timed at SS with
each release's own sign-off parasitics (``scripts/path_slack.tcl``, ``make metal-paths``):

============================================ ======= ======= =======
path (SS, functional mode, ps)               1.0     1.1     1.2
============================================ ======= ======= =======
address bit 5 to ``capture_row_q[4]``, named +69.7   +10.4   +67.5
address bit 3 to ``capture_row_q[4]``        +83.5   +11.3   +66.8
address bit 4 to ``capture_row_q[4]``        +58.9   +24.5   +40.9
address bit 5 to ``capture_row_q[3]``        +94.6   +35.5   +92.6
address bit 6 to ``capture_row_q[4]``        +116.9  +43.9   +75.7
address bit 3 to ``ack_rdata_q[0]``          +110.3  +58.7   +52.0
============================================ ======= ======= =======

The 1.0 figures come from the parasitics of a timing-only sign-off of the 1.0 layout in
this run, the 1.1 figures from those of a whole 1.1 sign-off of run 14c's layout, and the
1.2 ones from the timing-only
sign-off of the final layout (run 15b). In 1.2 the endpoint through address bit 3 into
``ack_rdata_q[0]`` lost 6.7 ps to the forcing gates on that bit. The 1.1 patch's own
endpoints on bit 5's branch had 60 ps in 1.1, so that branch could take one buffer more. In 1.2 the released trees go back on the synchronizers' outputs, and on bit 5
the 1.1 branch moves behind the first buffer of the released tree. No spare is needed for
this, and no other endpoint fell below +10.5 ps. The goal on the named path, at least
45 ps, was set from the 1.0 figure less an estimate for the second load before the stage
was run; ``scripts/path_slack.tcl`` failed it on the 1.1 database (10.4 ps).

Sign-off against flat timing on the 1.1 path
--------------------------------------------

In 1.1 the sign-off's worst path started at address bit 5 (+10.5 ps) and flat timing's at
address bit 3 (+2.8 ps), both into ``capture_row_q[4]``, so the 7.7 ps between the two
figures compares two paths. On the bit 3 path itself the router's timer on the sign-off's
SPEF gives +11.3 ps against flat timing's +2.8 ps. The data path is 7.1 ps faster on the
sign-off's parasitics, spread over its 25 stages (none more than 0.8 ps), the clock
reaches both flops about 11.5 ps later (0.6 ps of it in the difference), and the
reconvergence credit is 1.1 ps larger. This is the difference in extraction that run 12
found on the clock tree.

Run 15b: partial sign-offs
--------------------------

``signoff run signoff/iqc_top_metal.toml -j 8 --only ...``, everything but the bench, its
mutants, coverage, gate simulation and the project's groups, on the layout before the
last fix (address bit 5's branch)::

    PASS  equiv        6 of 6 items passed, 220 s
    PASS  frozen       7 of 7 items passed, 491 s
    PASS  electrical   13 of 13 items passed, 714 s
    PASS  slack        45 of 45 items passed, 722 s
    PASS  power        6 of 6 items passed, 996 s
    PASS  rtl          7 of 7 items passed, 1040 s
    PASS  routing      6 of 6 items passed, 1652 s
    PASS  ir           2 of 2 items passed, 1737 s

Setup was +21.3 ps there (``ack_rdata_q[16]``) with the named path at +37.5 ps. On the final
layout a timing-only run (``--only parasitics,slack,electrical,corners``) gave::

    PASS  parasitics   3 of 3 items passed, 576 s
    PASS  electrical   13 of 13 items passed, 576 s
    PASS  slack        45 of 45 items passed, 578 s
    figures: period_ns=0.94118 setup_slack_ns=0.018679 hold_slack_ns=0.008035

with ``ack_rdata_q[16]`` (+18.7 ps) and ``ack_rdata_q[11]`` (+19.5 ps), two 1.1 read data paths,
first. DRC and LVS of the final layout (``--only drc,lvs``, four jobs)::

    PASS  lvs          7 of 7 items passed, 622 s
    PASS  drc          3 of 3 items passed, 3427 s

The first partial run above had failed DRC's ``gds/wires`` item and LVS, because its GDS
was older than its DEF (``make metal-final`` does not merge the GDS); ``make metal`` merges
it from the final DEF. The bench, its mutants and coverage ran on the 1.2 design in a copy of the
configuration while the bench was written (bench 18 of 18, lines 99.2%, branches 98.7%,
mutants 28 of 30 and 18 of 20). An earlier layout of this run, with the same change but a
BUFx4 on the long net to the registers and no repeater, read 1,401 nets rerouted in the
frozen check; the bound of 2,000 leaves room for the router's moves without letting a
later change spread unseen.

Not checked
-----------

- No hold repair was made or needed: hold stayed at +8.0 ps at FF, the 1.1 figure, so no
  spare delay cell was used.
- The fault cases of the measurements, the schedule record and the abstract check were not
  run on the 1.2 database. The goal check of ``scripts/path_slack.tcl`` was seen to fail on
  the 1.1 database (``FAIL named path: 10.4 ps, goal at least 45 ps``).
- ``flow/metal/2_route.tcl`` repeats the loop of ``flow/eco/2_route.tcl`` that puts each
  touched net back on its driver; the 1.1 scripts stay as released, so the loop was not
  moved into the shared procedures.
