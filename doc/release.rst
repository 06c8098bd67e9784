Release notes
=============

Each release is named by the commit that ``make signoff`` built and signed off from a clean
checkout with an empty build folder. Every release builds from the same repository: ``make
top`` and ``make handoff-1.0`` give 1.0, ``make eco`` and ``make handoff-1.1`` give 1.1,
``make metal`` and ``make handoff`` give 1.2, ``make fix`` and ``make handoff-1.3`` give
1.3, and ``make grade`` and ``make handoff-1200`` give the 1.2 GHz grade, release 2.1.

Release 2.1, the 1.2 GHz grade
------------------------------

Release 2.1 is release 1.3 at 1.2 GHz for a 9.6 GS/s DAC: ``clk_dsp`` and ``clk_obs`` run
at 833.33 ps, and the function, the latency of 9 clk_dsp cycles and the behaviour at every
port in every cycle are those of release 1.3. It has 1.0's outline and pins at both levels,
so chip integration can swap its views for 1.3's. Both levels are built anew by the 1.0
stages from the grade's RTL (``make grade``). Release 2.0, the same grade of release 1.2
(runs 18 to 20), was not signed off, and 2.1 takes its place with the 1.3 mends: its lane
is 2.0's, byte for byte, and its top differs only by the 1.3 patch ahead of the grade's own.

What differs from 1.3 inside the block:

- RTL: the sample valid is registered in one flop apart from the samples, and the zeroing
  of an invalid vector moves behind the register (``eco/rtl_1200.patch``, after the 1.1,
  1.2 and 1.3 patches). ``u_window.in_q`` holds the same values in the same cycles.
- Clock tree: three register groups take a scheduled offset after the balanced tree (the
  coefficients, the register read data and the multiplier's products), each within 120 ps of
  the balanced arrival; the schedule record gives the path and the slack on both sides.
- Lane: 1.0's die and pins are kept, the window and tap inputs take 30 ps of minimum input
  delay in shift mode as in the functional mode, and the lane ends on an ECO stage on its
  routed database.
- Top: 1.0's 722 pins are kept, and the spare cells of 1.1 (groups, kinds and number of sets)
  are put in from the start.

The *IQC integration notes* (section "Release 2.1") give what differs at the ports: clocks,
insertion, power, IR drop and the timing views. The plan's budget for the grade is in the
*IQC implementation plan*, section "The 1.2 GHz grade", and the record of the 2.0 runs that
set it up is ``runs/18_grade.rst``.

Sign-off of 2.1
~~~~~~~~~~~~~~~

Release 2.1 is not signed off. ``make signoff`` in a clean checkout of ``99065d7`` with an
empty build folder (run 21b, ``runs/21_release13.rst``) printed SIGNOFF PASS on
``iqc_lane_1200`` and SIGNOFF OPEN on ``iqc_top_1200``. The top's open checks are the bench,
coverage, mutants and the gate-level bench, all held by the four bench runs in
``signoff/pending`` (see below); its other 24 checks passed. Every own check of ``make
grade-checks`` passed in the same run, wrote the hand-off set and ran the port trace
against 1.3.

=============================== ====================== ========================================
figure                          lane                   top
=============================== ====================== ========================================
setup at SS (sign-off)          +13.5 ps               +15.0 ps
hold at FF (sign-off)           +10.6 ps               +8.9 ps
flat timing, both levels                               +12.9 ps setup, +9.2 ps hold
static IR drop                  0.32%                  1.43% VDD, 1.14% VSS
power                           6.73 mW                156.23 mW
cells, synthesized              9,848                  26,878 (26,868 logic)
utilization                     67.6%
hold buffers, cell area         2.14%                  6.60%
SLVT cells                      5.7%                   18.2%
clock insertion                 166.6 ps, skew 15.3 ps 531.3 ps to the latest clk_dsp sink,
                                                       297.8 ps on clk_obs
scheduled offsets               none                   3 groups, 458 registers, at most
                                                       101.0 ps from the balanced arrival
coverage, lines and branches    100%, 100%             open (bench runs open); 99.2%, 98.7% at
                                                       941 ps
mutants, all and control        30 of 30, 20 of 20     open (bench runs open); 28 of 30, 19 of
                                                       20 at 941 ps
gate-level bench                pass                   16 of 24 items (the four open runs fail)
RTL equal to the netlist                               proved (make top-equivalence)
DRC and LVS                     0, clean               0, clean
=============================== ====================== ========================================

The insertion, hold, SLVT and flat figures are those of ``make grade-checks`` (``make
measure-lane``, ``measure-top``, ``measure-flat``); the others are the sign-off's. The
figures at 941 ps come from ``make grade-standin``, which runs the bench, coverage,
mutants and the gate-level bench on the grade's RTL and netlists at release 1.3's periods,
where the locked bench's fit time and restart window were taken; it signs nothing off.
Both LEFs passed the drop-in check against 1.0's.

Open items of 2.1
~~~~~~~~~~~~~~~~~

- The locked bench fails four of its twelve runs at the grade's periods, on release 1.3's
  RTL as on the grade's. ``test=fit +case=fit2`` expects fit done at 30,154 +/- 12
  clk_dsp cycles after the FIT write, a figure taken at 941 ps, and reads 30,168, since the
  write's and the interrupt's pclk crossings last more clk_dsp cycles. The three
  ``test=loopback`` runs restart a capture by APB writes timed in pclk and expect the
  restart inside the first capture's 128 rows, which at 833 ps last 106.7 ns instead of
  120.5 ns. Coverage and mutants need every run to pass, so they stop on the top, and the
  gate-level bench fails the same four runs. At 941 ps the same bench passes all twelve
  runs on the grade's RTL and netlists; that shows the function but is not the grade's
  sign-off, and no bench of the grade's own times the four cases at 833 ps. At 833 ps
  the grade's RTL gives release 1.3's port values, cycle by cycle, in all twelve runs,
  the four failing ones included (run 21a, ``make grade-trace``). The fit itself takes
  30,067 clk_dsp cycles at both periods; the FIT write's crossing (50 ns) and the
  interrupt's (about 30 ns) are what the bench counts in more cycles (run 20a, on release
  1.2's RTL). On release 2.0's RTL the locked bench passed from 860 ps (1.163 GHz), the
  fit time from 845 ps and the restart window from 860 ps (run 19h).
- Mutants 7, 8 and 97 (96 in 1.2's numbering) are proved equivalent at the ports of a
  scope that masks them, from the reset on, so no bench can kill them (``make
  mutant-proofs``, on release 1.2's RTL, whose modules are the same text). The proofs do
  not cover states that only a scan load reaches.
- The top's static drop on VDD reads 1.43% against 1.5%, at a clk_dsp leaf buffer of the
  memory tree on the west edge; 2.0 read 1.30%, worst at a loopback SRAM on the same edge.
  The grid was not changed.
- The sign-off's rtl check of every top leaves about 211 of 23,000 compare points to
  random cycles; the project's own proof (``make top-equivalence``) covers them.

Release 1.3
-----------

Release 1.3 mends three faults of release 1.2 at the ports, which simulation against the
*IQC specification* and the *IQC integration notes* found (*design review*, rows F1 to F3):

- After a ``rst_dsp_n`` pulse short enough to end before the APB side saw it, the clk_dsp
  side could take the request that the APB side raised meanwhile, so a write or start
  that ended with ``pslverr`` was performed after the reset. The clk_dsp side now takes no
  request after its reset until the flush handshake that follows it has ended.
- A capture that ``rst_obs_n`` cut, or that started while it was asserted, ended invalid
  and never complete, so ``STATUS.capture_done`` never set and firmware that waits for it
  stopped. The end of every capture now sets ``capture_done``.
- A refused ``LOAD`` or ``FIT`` start wrote its register's set and step. A refused start
  now writes none of its register's fields.

``ID`` reads revision 3. Nothing else changes at the ports: the function, the latency of 9
clk_dsp cycles, the clocks, the port budgets, the outline and the pins are those of 1.2
(the top's LEF equals 1.0's byte for byte). The RTL and bench changes are patches applied
after 1.2's (``eco/rtl_1.3.patch``, ``eco/bench_1.3.patch``); the bench adds checks for
each fault at the end of three of its twelve runs, and each check fails on release 1.2's
RTL.

The top is laid out anew by the 1.0 stages from the 1.3 RTL (``make fix``, in
``build/iqc_top_fix``), on the 1.0 lane and with 1.0's constraints and pins, and with
release 1.1's spare cells (groups, kinds and number of sets) put in from the start, as in
the grade. An ECO on the 1.2 database was not taken. The mends need 16 new flops, and the
ECO script of 1.1 copies cones by the names of a synthesized netlist, which 1.2's
hand-mapped spares do not have. A new layout of the top takes minutes and keeps the lane,
the pins and the outline.

Sign-off of 1.3
~~~~~~~~~~~~~~~

Release 1.3 is commit ``99065d7``. ``make signoff`` in a clean checkout of it with an
empty build folder (run 21b, ``runs/21_release13.rst``) printed SIGNOFF PASS on
``iqc_top_fix``, release 1.3 (28 checks passed), as on the lane and on releases 1.0, 1.1
and 1.2, and every own check of ``make fix-checks`` passed: measurements, flat timing,
hold classes, the equivalence proof of the synthesized top, the scan flush (21,404 flops
in 24 chains), the four-state check, the schedule record, the hand-off set with its
abstract check, and the LEF drop-in check against 1.0.

=============================== ========================================
figure                          top 1.3 (run 21b)
=============================== ========================================
setup at SS (sign-off)          +19.6 ps
hold at FF (sign-off)           +7.8 ps
flat timing, both levels        +12.5 ps setup, +8.0 ps hold
static IR drop                  1.15% VDD, 1.00% VSS
power                           138.18 mW
cells, synthesized              26,722 (26,712 logic)
utilization                     55.5%
hold buffers, cell area         5.89%
SLVT cells                      13.0%
clock insertion                 477.7 ps to the latest clk_dsp sink,
                                305.8 ps on clk_obs; lanes in place
                                163.9 ps, skew 17.8 ps
skew across the hierarchy       51.1 ps
spare cells                     573, 72.7 um2, 66 of them scan flops
coverage, lines and branches    99.2%, 98.7%
mutants, all and control        28 of 30, 19 of 20
gate-level bench                24 of 24 items
RTL equal to the netlist        proved (make fix-equivalence)
DRC and LVS                     0, clean
=============================== ========================================

The clock, hold and SLVT figures are those of ``make fix-checks`` (``measure-top``,
``measure-flat``), the others the sign-off's. The hand-off set is in
``build/handoff_1.3`` (``make handoff-1.3``), with the lane files of 1.0.

Open items of 1.3
~~~~~~~~~~~~~~~~~

- Mutants 7, 8 and 97 survive (96 in 1.2's numbering). Their modules are the same text as
  in 1.2, where they are proved equivalent at the ports of a scope that masks them
  (``tests/mutants/README.rst``), so no bench can kill them. Mutant 105 (103 in 1.2) is
  killed in 1.3 by the capture_cut checks.
- The bench judges the first fault only for ``DC3`` writes and ``LOAD`` starts. A refused
  tap-word write or ``STATUS`` clear cannot be told apart at the ports, since the reset
  keeps the banks and clears the registers; the mend acts on every request alike.
- The refused-start mend writes the fields and puts them back two cycles later, when the
  loader's or engine's error pulse comes. No access can read them in between (the bridge
  is still finishing the write), and no run saw them.
- The bench's runs took 42 and 43 s together in the partial sign-off and in CI (runs 21a
  and 21c), over the sign-off's advice of 40 s; in run 21b they stayed under it.

Release 1.2
-----------

Release 1.2 marks a DAC-input capture that stored a full-scale code. ``CAPTURE`` bit 2
``clipped`` reads the flag, ``CAPTURE`` bit 0 reads it ORed with the loopback capture's
invalid mark, a FIT start on such a capture is refused with ``STATUS.fit_err``, and ``ID``
reads revision 2 (see the *IQC specification*, section "Clipped captures", and the *IQC
interface*, section "Registers"). In release 1.1 firmware can only guess a clipped capture
from ``CLIP``, which may have been set before the capture or by a sample that was never
stored, and a fit on it gives wrong taps.

It is a metal-only change of release 1.1: 50 of the 556 spare cells of 1.1 take the new
logic, and only wires and vias change. Every cell of the 1.1 layout keeps its place and
master, fill included, and the lanes, ports, pins, outline and clock tree are those of 1.1
and 1.0. The same rewiring takes back most of the setup that 1.1 cost the address
synchronizers' released paths. The RTL and bench changes are patches applied after 1.1's
(``eco/rtl_1.2.patch``, ``eco/bench_1.2.patch``), the stages are ``flow/metal``, and the
spares used and left are listed in the *IQC integration notes*, section "Spare cells".

Release 1.2 is commit ``3b1055f``. In run 17 (``runs/17_signoff.rst``), ``make signoff`` from a clean checkout of it with an empty build folder gave SIGNOFF PASS on ``iqc_top_metal`` (17d), as on the lane, 1.0 and 1.1, and every own check and hand-off set passed. Run 16 (``runs/16_signoff.rst``) had failed the 1.2 gate-level bench and could not write the 1.2 hand-off set; commits ``103874c`` and ``3b1055f`` fixed the hand-off rules and the bench. The record of the metal stages is ``runs/15_metal.rst``.

Sign-off of 1.2
~~~~~~~~~~~~~~~

::

    SIGNOFF PASS iqc_top_metal: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Run 17d: setup +18.7 ps at SS, hold +8.0 ps at FF, IR drop 1.15% VDD and 1.26% VSS, DRC 0 and LVS clean, coverage 99.2% of lines and 98.7% of branches, mutants 28 of 30 and 18 of 20, power 138.15 mW, gate-level bench 24 of 24 items (each of the 12 runs on both netlists). The layout is run 16d's, byte for byte.

In run 16d the gate-level bench failed ``test=apb`` at seeds 2 and 3 ("rst_dsp_n during the capture traffic refused no access"). The RTL bench failed the same way at ``$urandom`` seeds 2, 3 and 5: its ``rst_dsp_n`` pulse came at a random time, which can fall where the *IQC specification* (section "Resets") lets every access complete, while each access was judged correct. The bench now lets the pulse fall in the first pclk cycle of one of the traffic's accesses, where the specification requires that access to be refused, and keeps the check (``runs/17_signoff.rst``).

The 1.2 configuration (``signoff/iqc_top_metal.toml``) includes the top's limits file
unchanged. Its frozen table starts from the 1.1 final DEF and keeps ports, pins, pin order,
outline, placement, base layers (the same cells in the same places, fill included) and the
clock tree, with no exception. Its ``files.synth`` is the resynthesized 1.2 RTL, so the
equivalence check proves the rewired spares. Its goals bound cells added, removed, moved
and resized (0), hold slack (5 ps), setup slack (10.5 ps, 1.1's figure) and nets rerouted
(2,000); the reasons are in ``runs/15_metal.rst``. Frozen figures of run 17d: ports, pins, pin order, outline, placement, base layers and clock tree 0 changes each; cells added, removed, moved and resized 0; nets rerouted 1,594; hold 8.0 ps; setup 18.7 ps; every goal met.

The named path of 1.1, from address bit 5 into ``u_regs.capture_row_q[4]``, reads +67.5 ps
at SS against +10.4 ps in 1.1 and +69.7 ps in 1.0, each on its own sign-off's parasitics
(``make metal-paths``); its goal was 45 ps.

Spares used
~~~~~~~~~~~

50 spares in six groups: 14 in ``dac_capture`` (the flag's flop, its row compare and set
and clear terms), 19 in ``regs``, 6 in ``tap_loader`` and 6 in ``tap_banks`` (the OR of the
clip events, the read decode and the read data bits), 3 in ``engine_window`` (the FIT
refusal) and 2 in ``dac_output`` (repeaters of the two long nets). By kind: 17 NAND2, 14
NOR2, 5 OA22, 3 AO22, 3 OAI21, 2 INV, 3 BUFx4, 2 BUFx2 and one scan flop. No hold repair
was needed, so no HB4xp67 was used, and no function lacked a spare. The *IQC integration
notes* list the spares left in each group.

Hand-off set of 1.2
~~~~~~~~~~~~~~~~~~~

``make handoff`` writes the 1.2 set into ``build/handoff_1.2`` from the 1.2 database, with
the files of the earlier sets. Its reference pins come from the 1.2 sign-off and its skew
schedule record from the 1.2 schedule. In run 17 the top's LEF equalled 1.0's byte for byte
and ``make check-top-abstract`` passed on the set (15 of 15). The lane files are those of
1.0.



What 1.1 lacks
~~~~~~~~~~~~~~

Release 1.1 has no ``CAPTURE.clipped``: its ``CAPTURE`` bit 0 reads the loopback capture's
invalid mark alone, and a FIT on a capture that stored a full-scale row runs and gives
wrong taps. Its address paths into ``capture_row_q`` have 10.4 ps of setup at SS.

Open items of 1.2
~~~~~~~~~~~~~~~~~

- Three faults at the ports, which release 1.3 mends (section "Release 1.3"): a write or
  start refused at a short ``rst_dsp_n`` can be performed after it, a capture cut by
  ``rst_obs_n`` sets no ``capture_done``, and a refused ``LOAD`` or ``FIT`` start writes its
  fields. Release 1.1 and 1.0 have them too.
- The router moved 1,594 nets (runs 16d and 17d) next to the 177 that the change touched (frozen figure
  ``nets_rerouted``), which shifts the timing of unrelated 1.1 paths by a few ps either way;
  the goal bounds it at 2,000. Holding the other nets as fixed wires while the touched ones
  are routed was not tried.
- The four mutant survivors of 1.0 and 1.1 (7, 8, 96 and 103) survive on 1.2 too (reasons in
  the bench notes). An extra draw of mutants with another seed (not part of the sign-off)
  left five survivors in 1.1 logic that were not analysed.
- The bench places its full-scale vectors relative to the row 0 that a capture shows
  afterwards, not against the edge of the start's write, and checks ``CAPTURE.clipped``
  while a capture is busy only against bit 0.
- Four buffers of the 1.1 repair and five gates of the 1.1 read mux are left without loads
  by the change, and tie cells of the used spares' pins stay with open outputs.
- Every open item of 1.1 below stands for 1.2 as well, but the setup of the address paths,
  which 1.2 takes back, and the 7.7 ps between the sign-off and flat timing on it, which
  run 15 traced to the extraction on two different paths.

Release 1.1
-----------

Release 1.1 adds the output clip flags: the ``CLIP`` register at 0x0024 (W1C, one bit for
each lane that reached full scale), ``STATUS`` bit 6 ``clip`` (read only, the OR of
``CLIP``), ``IRQ_EN`` bit 6, and the revision in ``ID`` bits 19 to 16, which reads 1 (see
the *IQC specification*, section "Output clip flags", and the *IQC interface*, section
"Clip flags"). It is an ECO on the released 1.0 top: the changed registers' logic is
brought into the 1.0 top's ECO database from the synthesized 1.1 RTL, the gates that lost
their loads are swept, and 556 spare cells (70.5 um2, about 1% of the top's standard-cell area) are
placed in groups near each unit, with 64 spare scan flops in the clk_dsp chains. The
lanes, the ports, the pins, the outline, the place of every 1.0 cell and the clock tree
are those of 1.0. The RTL and bench changes are patches on 1.0 (``eco/``), and the ECO
stages are ``flow/eco``.

Release 1.1 is commit ``4e6a34d``, which ``make signoff`` built and signed off from a clean
checkout with an empty build folder (runs 14a, 14b and 14c). Its hand-off set is that of
commit ``53831cd``, which makes the set carry the ECO's own skew schedule record instead
of 1.0's; ``make eco-checks`` passed again at that commit on the same build. The commits
after ``4e6a34d`` renew the records, the pictures and the documents, and change nothing
that the layouts or the bench are made from. Every own check passed in the same run: the
clock budgets, the hold-cell and SLVT shares, flat timing with its port paths, the hold
classes, the four-state check, the scan flush of the ECO netlist, the frozen table, the
schedule record, the hand-off abstract check and the comparison of the 1.1 LEF with
1.0's. The record of the run is ``runs/14_signoff.rst``, and that of the ECO stages
``runs/13_eco.rst``.

Sign-off of 1.1
~~~~~~~~~~~~~~~

::

    SIGNOFF PASS iqc_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iqc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS iqc_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

================================== ==================== ====================
figure                             1.0 (run 14b)        1.1 (run 14c)
================================== ==================== ====================
setup at SS                        +43.2 ps             +10.5 ps
hold at FF                         +8.0 ps              +8.0 ps
flat timing, setup at SS           +32.0 ps             +2.8 ps
flat timing, hold at FF            +8.3 ps              +8.3 ps
hold cells                         6.06%                5.91%
static IR drop                     1.15% VDD, 1.30% VSS 1.15% VDD, 1.26% VSS
coverage, lines and branches       99.2%, 98.6%         99.2%, 98.7%
mutants, all and control           28 of 30, 18 of 20   28 of 30, 18 of 20
power                              137.8 mW             138.1 mW
================================== ==================== ====================

The ECO configuration (``signoff/iqc_top_eco.toml``) includes the top's limits file
unchanged and a frozen table generated from the ECO stage's lists: the 1.0 top's final
DEF is the start, and ports, pins, pin order, outline, placement and clock tree are kept,
with the 1,456 swept gates and the 81 added and spare flops under ``except``. Its frozen
figures: 3,839 cells added, 1,456 removed, none resized or moved, 8,510 nets rerouted. Its
own goals bound cells moved (0), cells resized (0), cells added (4,000), cells removed
(2,000) and hold slack (5 ps); the reasons are in ``runs/13_eco.rst``.

Hand-off set of 1.1
~~~~~~~~~~~~~~~~~~~

``make eco-checks`` (or ``make handoff-1.1``) writes the 1.1 set into ``build/handoff_1.1`` from the ECO database,
with the files of the 1.0 set. Its reference pins come from the ECO sign-off. The top's LEF
equals 1.0's byte for byte, and ``make check-top-abstract`` passed on the set (run 14).
The lane files are those of 1.0.

From the manifest of the 1.1 set (run 14, commit ``53831cd``)::

    iqc_top.gds    140937800 bytes  sha256 42357466247f438aeee4d72b1683089a6c96363e5171b661f88627a3d53026b0
    iqc_top.v       37839003 bytes  sha256 409124616645dd31ef47f948730f739ceb269b02d9a103053a4183aee00d7263
    iqc_top.lef       116671 bytes  sha256 a950193a5eb3ac696fbc19cb7a4f2a88179beadee012adf7d24bed6a2af1ef08

Open items of 1.1
~~~~~~~~~~~~~~~~~

- Setup is +10.5 ps in the sign-off and +2.8 ps in flat timing, against +43.2 ps and
  +32.0 ps in 1.0. The path ends at ``u_regs.capture_row_q[4]``, a 1.0 register whose
  data net from the address synchronizer now also feeds the patch's read logic. The
  7.7 ps between the two timers on this path was not traced.
- The bench cannot tell, at the ports, a clear that wins over a clip event of the same
  bit in the same cycle from the specified behaviour (the event wins): the next sample at
  full scale sets the bit again in the next cycle. This is listed in the bench notes.
- The spare cells are placed and chained but not yet used; their rule of use is in the
  *IQC integration notes*, section "Spare cells".
- The own checks' fault cases ran on the ECO database for the scan flush and the frozen
  table only (run 13); those of the measurements, the schedule and the abstract check ran
  on 1.0.
- Every open item of 1.0 below stands for 1.1 as well, but for the reference pins of the
  hand-off constraints, which now come from the sign-off (run 12).

Release 1.0
-----------

Release 1.0 is commit ``ef400b6``. The release notes of 1.0 named a tag ``v1.0``; this
repository carries no tags, so the commit names the release. Its layouts, bench and
constraints are those of that commit, which ``make signoff`` built and signed off from a
clean checkout with an empty build folder (runs 11a and 11b). The commits after it leave
the 1.0 layouts as they were: ``make top`` still gives the final DEF and netlist of run 11
byte for byte (run 13 and run 14). Release 1.0 lacks the clip flags and the spare cells,
and its ``ID`` reads revision 0.

Sign-off of 1.0
~~~~~~~~~~~~~~~

::

    SIGNOFF PASS iqc_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iqc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

============================ ================== ==============================
figure                       iqc_lane (run 11a) iqc_top (run 11b)
============================ ================== ==============================
setup at SS                  +10.2 ps           +43.2 ps
hold at FF                   +7.5 ps            +8.0 ps
static IR drop               0.25%              1.15% VDD, 1.30% VSS
DRC and LVS                  0, clean           0 on 140 of 697 windows, clean
coverage, lines and branches 100%, 100%         99.2%, 98.6%
mutants, all and control     30 of 30, 20 of 20 28 of 30, 18 of 20
power                        5.97 mW            137.8 mW
============================ ================== ==============================

Every own check passed in the same run: the clock budgets, the hold-cell and SLVT shares,
flat timing with its port paths, the hold classes, the four-state check, the scan flush of
the lane and of the top with its lanes, the top's abstract check and the schedule record.
The lock check passed in the working checkout at ``ef400b6``. CI passed at that commit.
The record of the run, with lines from the reports, is ``runs/11_release.rst``.

Hand-off set of 1.0
~~~~~~~~~~~~~~~~~~~

``make handoff-1.0`` (``make handoff`` until release 1.2) writes the set into
``build/handoff`` from the released databases: the top GDS with its lanes, the top's LEF,
netlist and SPEF, its timing models at SS, TT and FF in the functional and shift modes,
standalone constraints for each mode and corner, the lane's GDS, LEF, netlist, timing
models and SPEF as the top used them, the skew schedule record and the hold-cell share of
each level. The *IQC integration notes* list every file and the stage that writes it
(section "Hand-off set"). In run 11 the set was written and ``make check-top-abstract``
passed on it.

From the manifest of run 11:

::

    iqc_top.gds    137550050 bytes  sha256 f3e8c59b99feced5c905252b3cafbd29ca5cbd00dc1e76b843af553af883a53a
    iqc_top.v       37862290 bytes  sha256 8489c8199276808dcaba1f1848dadf56c9450e57f7dc3fa775f1c93dcad03ca7
    iqc_top.lef       116671 bytes  sha256 a950193a5eb3ac696fbc19cb7a4f2a88179beadee012adf7d24bed6a2af1ef08

The GDS carries the date of the merge, so a rebuild gives another checksum for it, while
the netlist and the DEF it is made from are reproduced byte for byte.

Open items of 1.0
~~~~~~~~~~~~~~~~~

- Two mutants of the whole top (``sum_ready`` inverted in the engine sequencer, line 162,
  and ``ld_first_q[0]`` stuck at 0 in the tap banks, line 37) and two control mutants
  (``state_q == TAP_READ`` stuck at 1 in the sequencer, line 234, and the DAC capture's
  busy term stuck at 0, line 155) survive. The testbench notes give, for each, why no port
  can show it. The scores are 93.3% and 90% against 85% and 70%.
- The ``fit2`` run's fit time check expects 30,154 clk_dsp cycles (within 12), the
  engine's own schedule, since the specification gives no fit time. A change to the
  engine's schedule fails it until the figure is measured again.
- Lane setup is +10.2 ps, set by three hold buffers on each window and tap-bus input,
  which shift mode times with 0 ps of minimum delay. A 30 ps minimum there gave the lane
  +14.0 ps, but the top rebuilt on that lane missed setup by 1.3 ps (run 10c), so it was
  not kept.
- Hold is +7.5 ps (lane) and +8.0 ps (top) at FF, on scan links and inputs at the margin
  that repair aims for.
- The top's VSS drop is 1.30% against 1.5%, at a clk_obs tree buffer in SLVT.
- The clk_dsp root reaches the lane clock pins in 281 ps at SS against the plan's 245 ps,
  set by the depth of the top's register tree (``runs/10_closure.rst``).
- The extra hold margins of repair at the DAC registers and the synchronizers' first
  stages buy more hold buffers than sign-off needs, and the synchronizer margin was not
  revisited after the shift-mode balance.
- The top's DRC runs on 140 of the die's 697 windows, as the sign-off command samples them.
- Capture cycles of scan are not a timed mode.
- Flat timing's and the hand-off constraints' reference pins differ by name from the
  sign-off's, which lie within 1.8 ps of them (flat timing, layouts of run 09c). The
  sign-off's mean arrivals read up to 14 ps later than flat timing's, and the cause was
  not traced.
- The memory clock leaf spacing in the clock tree stage is a special case on top of
  legalization, and the sign-off configuration holds a copy of the power grid stage's
  feed points, to be copied by hand when the grid changes.
