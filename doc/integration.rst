Integration notes
=================

These notes are for the chip team that places ``iqc_top``. Ports and registers are in the
*IQC interface*, the function in the *IQC specification*, and the floorplan and clocks in
the *IQC implementation plan*.

Releases
--------

Release 1.2 adds the clipped-capture flag (``CAPTURE`` bit 2, folded into bit 0 and the FIT
refusal, and ``ID`` revision 2, see the *IQC interface*) as a change in metal alone on
release 1.1, with 50 of its spare cells. Release 1.1 added the clip flags (``CLIP``,
``STATUS.clip``, ``IRQ_EN`` bit 6) and the spare cells as an ECO on the released 1.0 top.
The lanes, ports, pins, outline and clock tree of all three are those of 1.0, and 1.2
keeps every cell of 1.1 in its place with its master, fill included. Release 1.1 lacks the
clipped-capture flag and reads revision 1; release 1.0 also lacks the clip flags and the
spare cells and reads revision 0. Release 1.3 is release 1.2 with three faults at the
ports mended and ``ID`` revision 3, laid out anew with 1.0's lane, outline and pins
(section "Release 1.3" below). Every release builds from this repository: ``make top``
and ``make handoff-1.0`` give 1.0, ``make eco`` and ``make handoff-1.1`` give 1.1, ``make
metal`` and ``make handoff`` give 1.2, and ``make fix`` and ``make handoff-1.3`` give 1.3.
Release 2.1 is release 1.3 at 1.2 GHz, built anew with 1.0's outline and pins (``make
grade`` and ``make handoff-1200``, section "Release 2.1" below); it replaces release 2.0,
the same grade of 1.2, which was not signed off. The *release notes* name the commit of
each.

Masks changed in 1.2
~~~~~~~~~~~~~~~~~~~~

Release 1.2 changes the masks of M1 to M7 and of the cuts V1 to V6. M8, M9, V7 and V8,
which hold only the supply grid, are those of 1.1, and so are the base layers. All
856,721 components of 1.1 keep their master and place in 1.2, so the front-end shapes
that they draw are unchanged.

The figures come from ``make metal-masks`` on the final DEFs of run 17 (the 1.1 and 1.2
layouts that we compared are byte-identical to run 17's). The target writes
``build/metal/masks.txt``. It compares the wire segments, RECT patches and vias of the
NETS and SPECIALNETS sections as shapes on each layer, without their net names, and fails
on any line of those sections that it cannot read. Pins and blockages are not compared.

===== =========== =========== =========== ===========
metal shapes, 1.1 shapes, 1.2 only in 1.1 only in 1.2
===== =========== =========== =========== ===========
M1    2,733       2,733       0           0
M2    193,558     193,832     2,045       2,319
M3    177,700     178,283     3,308       3,891
M4    74,439      75,069      2,546       3,176
M5    64,759      65,755      3,813       4,809
M6    21,245      21,691      1,993       2,439
M7    7,376       7,537       895         1,056
M8    50          50          0           0
M9    125         125         0           0
===== =========== =========== =========== ===========

===== ======= =========== =========== =========== ===========
cut   via     vias, 1.1   vias, 1.2   only in 1.1 only in 1.2
===== ======= =========== =========== =========== ===========
V1    VIA12   158,535     158,508     468         441
V2    VIA23   212,013     212,508     2,191       2,686
V3    VIA34   98,076      98,634      2,088       2,646
V4    VIA45   81,728      82,208      1,437       1,917
V5    VIA56   32,140      32,682      1,641       2,183
V6    VIA67   19,385      19,659      1,270       1,544
V7            4,070       4,070       0           0
V8            3,125       3,125       0           0
===== ======= =========== =========== =========== ===========

The via column names the via that every differing cut belongs to. The generated supply
vias are the same in both layouts. No M1 wire changes, but the M1 mask still differs,
because it holds the landing pads of the VIA12 cuts that 1.2 removes and adds.

Release 1.3
-----------

Release 1.3 replaces release 1.2 in place. Its top LEF equals 1.0's (``make
check-lef-dropin-1.3``), its lane is 1.0's, and its clocks, constraints and port budgets
are 1.0's. Every other file of its hand-off set is new, since the top is laid out anew:
``make handoff-1.3`` writes the set into ``build/handoff_1.3`` from
``build/iqc_top_fix/9_eco.odb``, with the reference pins of its own sign-off and its own
skew schedule record. Firmware sees three changes (*IQC specification*, sections
"Resets" and "Loopback capture", and *IQC interface*, section "Registers"):

- An access that ends with ``pslverr`` at a ``rst_dsp_n`` pulse is never performed after
  the reset, however short the pulse.
- A capture that ``rst_obs_n`` cuts, or that starts while it is asserted, sets
  ``STATUS.capture_done`` when it ends and reads invalid, so the firmware sequence below
  goes on to a refused FIT instead of waiting.
- A refused ``LOAD`` or ``FIT`` start leaves the register's fields as they were.

``ID`` reads 0x0003_1A06. The figures that differ from 1.2 at the ports (run 21b):

=========================================== ======================== ========================
figure                                      1.2 (run 17)             1.3 (run 21b)
=========================================== ======================== ========================
top root to the latest clk_dsp sink, SS     474.8 ps                 477.7 ps
latest clk_obs sink, SS                     289.4 ps                 305.8 ps
lane clock pin to its sinks, in place, SS   164.3 ps                 163.9 ps
power, sign-off workload                    138.15 mW                138.18 mW
static IR drop, top                         1.15% VDD, 1.26% VSS     1.15% VDD, 1.00% VSS
=========================================== ======================== ========================

.. include:: ../runs/port_arrivals_1.3.rst

Release 2.1, the 1.2 GHz grade
------------------------------

Release 2.1 replaces release 1.3 in place for a chip whose DAC runs at 9.6 GS/s: ``clk_dsp``
and ``clk_obs`` at 1.2 GHz, with the function, registers and cycle behaviour of 1.3. Its top
LEF has 1.0's outline and every pin of 1.0 on the same layer with the same shape, and so
has its lane's (``make check-lef-dropin-1200``). ``make handoff-1200`` writes its set into
``build/handoff_1200``, with the same files as the 1.3 set, from the grade's databases
(``build/iqc_top_1200/9_eco.odb`` and ``build/iqc_lane_1200/8_final.odb``), the reference
pins of its own sign-off and its own skew schedule record. Its timing views are
characterized with the grade's constraints, at 833.33 ps.

At the ports the grade differs from 1.3 in these figures:

=========================================== ======================== ========================
figure                                      1.3 (run 21b)            2.1 (run 21b)
=========================================== ======================== ========================
``clk_dsp`` and ``clk_obs`` period          941.18 ps                833.33 ps
``pclk`` and ``scan_clk`` period            10 ns                    10 ns
top root to the latest clk_dsp sink, SS     477.7 ps                 531.3 ps
latest clk_obs sink, SS                     305.8 ps                 297.8 ps
lane clock pin to its sinks, in place, SS   163.9 ps                 160.4 ps
scheduled clock offsets                     none                     3 groups, 458 registers
power, sign-off workload                    138.18 mW                156.23 mW
lane power, its own workload                5.97 mW                  6.73 mW
static IR drop, top                         1.15% VDD, 1.00% VSS     1.43% VDD, 1.14% VSS
static IR drop, lane                        0.25%                    0.32%
timing views                                at 941.18 ps             at 833.33 ps
=========================================== ======================== ========================

The worst drop of the 2.1 grade is on the west edge, VDD at a clk_dsp leaf buffer of the
memory tree (1.43%, 0.07% under the limit) and VSS at a clk_obs leaf buffer (1.14%); 2.0's
worst points were the loopback SRAMs there. Each timing view of the grade (the top's and
the lane's, both modes, SS, TT and FF) is written from the grade's constraints and layout
in a session of its own, so a chip must not mix the views of the two grades. In run 21b,
built from a clean checkout of ``99065d7``, the grade's top and lane LEFs equalled 1.0's
byte for byte, and the lane is 2.0's. The grade is not signed off: its top's bench checks
stay open on the locked bench's four runs (*release notes*, section "Open items of 2.1").

The port delays keep their picoseconds (samples 425 ps, loopback 470 ps, DAC 375 ps, APB and
shift 5 ns), so each counts from the mean arrival below, which the chip's DAC and
up-converter clocks must match as for 1.3.

.. include:: ../runs/grade/port_arrivals.rst

Hand-off set
------------

``make handoff`` writes the 1.2 set into ``build/handoff_1.2``
(``HANDOFF=DIR`` names another folder), from the 1.2 database (``build/metal/9_eco.odb``)
and the lane's final stage (``build/iqc_lane/8_final.odb``). It rebuilds neither level, so
``make metal`` must have run first, and its reference pins and skew schedule record come
from the 1.2 sign-off and the 1.2 schedule (``make metal-checks`` runs it after both). Each
session reruns only when the content of its inputs changes, and the copies are refreshed
when they differ. ``make handoff-1.0`` writes the 1.0 set into ``build/handoff`` from the
top's ECO stage, and ``make handoff-1.1`` the 1.1 set into ``build/handoff_1.1`` from the
1.1 ECO database. The lane files of the three sets are the same, and the top's LEF is
unchanged, since neither ECO moves the outline, the pins or the routing layers. ``make
handoff-1.3`` writes the 1.3 set into ``build/handoff_1.3`` from the 1.3 top's ECO stage
(``build/iqc_top_fix/9_eco.odb``) with the same lane files; its top files are all new,
since 1.3 is a new layout, and its LEF equals 1.0's.

================================= ============================================ =====================================
file                              content                                      written by
================================= ============================================ =====================================
``iqc_top.gds``                   merged GDS of the top, lanes included        the level's GDS merge, copied
``iqc_top.lef``                   abstract of the top                          ``flow/top/handoff_abstract.tcl``
``iqc_top.v``                     final netlist of the level                   the level's final stage, copied
``iqc_top.spef``                  parasitics of the ECO database, every corner ``flow/top/handoff_abstract.tcl``
``iqc_top_{ss,tt,ff}.lib``        timing model, functional mode                ``flow/top/handoff_views.tcl``
``iqc_top_shift_{ss,tt,ff}.lib``  timing model, scan shift mode                ``flow/top/handoff_views.tcl``
``iqc_top_func_{ss,tt,ff}.sdc``   standalone constraints, functional mode      ``flow/top/handoff_sdc.tcl``
``iqc_top_shift_{ss,tt,ff}.sdc``  standalone constraints, scan shift mode      ``flow/top/handoff_sdc.tcl``
``iqc_lane.gds``                  merged GDS of the lane                       ``make lane`` (GDS merge), copied
``iqc_lane.lef``                  abstract of the lane                         ``make lane`` (lane abstract), copied
``iqc_lane.v``                    netlist of the lane                          ``make lane`` (final stage), copied
``iqc_lane_{ss,tt,ff}.lib``       lane timing model, functional mode           ``make lane`` (lane views), copied
``iqc_lane_shift_{ss,tt,ff}.lib`` lane timing model, scan shift mode           ``make lane`` (lane views), copied
``iqc_lane_{ss,tt,ff}.spef``      parasitics of the lane                       ``make lane`` (lane views), copied
``schedule.rst``                  skew schedule record                         ``runs/schedule.rst`` (1.0) or the
                                                                               level's ``make schedule``, copied
``hold_share.txt``                hold-cell share of each level                ``scripts/hold_share.tcl``
``MANIFEST``                      size, sha256 and writer of each file         ``make handoff``
================================= ============================================ =====================================

The files are in ps and fF, as the ASAP7 libraries are. The lane files are the ones that
the top was built with.

- ASAP7 has one set of extraction rules, so the top's one SPEF serves SS, TT and FF. The
  lane's three files come from three extractions of the same database and differ only in
  the last digit of about 30 values.
- The committed constraints take their port delays from the sign-off command's procedure
  ``at_mean_arrival``, which a chip-level timer does not have. The standalone copy names,
  for each clock, the reference pin that the sign-off's own timing of the same layout,
  mode and corner used (its effective constraints), with the mean arrival that it
  measured there in a comment. The copy also sets every clock propagated, as
  ``at_mean_arrival`` does on a routed layout. The pin differs per corner, so the chip team
  must read the file of the corner that it times. A timer on other parasitics reads other
  arrivals at the same pin (run 12 traces the 6 to 15 ps between the sign-off's extraction
  and the router's), so the set must be timed with its own SPEF.
- The timing models are written one corner per session, from the standalone constraints
  without their driving cells, because a model counts the port's driving cell into every
  arc. The area in each model is the die area. In the functional models ``scan_out`` has no arc,
  since it is held low in that mode.
- The lane's timing models give the area of its cells without fill, taps and decaps
  (1,774.4 um2), not its outline.

In run 11 (the sign-off of release 1.0) ``make handoff`` wrote the set in a fresh clone,
and ``make check-top-abstract`` passed on it. The pins of that set were still picked in a
router session on the hand-off SPEF, and none of the twelve matched the sign-off's; timed
by the sign-off they lay up to 2.8 ps from its own (run 12). The SPEF of that set had a
thousandth of the via resistance, because its extraction ran before any library was
read, and a timer on it reads the clock arrivals 17 to 30 ps early on the long trees
(run 12). Both are corrected in the sets that the current scripts write.

``make check-top-abstract`` checks that the top's LEF, its six timing models and its
netlist agree on every port bit and its direction, and that the LEF's size and each
model's area match the die of the level's database, on the set that ``make handoff`` writes
(``make check-top-abstract-1.0`` and ``check-top-abstract-1.1`` check the earlier sets).
``make check-top-abstract-fault`` runs the
check on a copy of the LEF in which the first input pin is turned into an output, and
passes only if the check fails on the pins.

Hold buffers
------------

Hold repair adds buffers where a path is shorter than its clock skew and hold time allow.
``make hold-classes`` splits them by the path that each sits on, on the released layouts
(run 11):

======== ====================== ============== =====
level    hold buffers           standard cells share
======== ====================== ============== =====
iqc_top  5,074 cells, 425.0 um2 7,011.8 um2    6.06%
iqc_lane 765 cells, 64.9 um2    1,789.4 um2    3.63%
======== ====================== ============== =====

========================== ===== ===== ==== =====
class                      top   share lane share
========================== ===== ===== ==== =====
port inputs                1,747 2.14% 576  2.83%
lane to top                1,059 1.29%
synchronizers              951   1.11%
scan hops                  638   0.76% 173  0.74%
SRAM paths                 579   0.65%
port outputs               97    0.11% 0    0.00%
top to lane                0     0.00%
other register to register 3     0.00% 16   0.07%
========================== ===== ===== ==== =====

Port inputs take the most at both levels. At the top nearly all of them sit on
``smp_data`` (about 680) and ``lb_data`` (about 600), which have 0 ps of minimum input
delay while their registers are clocked before the reference edge (the window's input
registers by about 50 ps), and about 300 on the APB inputs, which in shift mode count
0 ps from the scan_clk mean that their registers reach since run 10b. In the lane, three
buffers sit on each ``win_data`` and ``tap_data`` bit, because in shift mode these inputs
count 0 ps from the scan_clk mean and their registers are clocked about 20 ps after it.
The lane-to-top buffers between the lanes' ``out_data`` and the DAC registers, and the
synchronizer buffers, come from the extra margins that repair keeps at the DAC registers
(30 ps in the functional mode) and at the synchronizers' first stages (70 ps in shift
mode), because the router's timer reads the clock trunks slower than sign-off does. On the
layouts of run 09c a router session read 60 to 140 ps of hold slack on most lane-to-top
buffers, so these margins buy more than they need. The synchronizer margin predates the
shift-mode balance of run 10b and was not revisited. A buffer that serves several classes counts in the class of its
worst hold path at FF.

Port timing reference
---------------------

Every port delay of the block counts from the mean clock arrival at the top's own
registers of that port's clock, the lanes, SRAMs and clock gates left out, and not from
the clock port. At the clock port the DAC output would leave about 500 ps after the root
edge, which a 375 ps output budget cannot absorb. The mean arrivals below, from the
released layout, are the reference edges of the integration requirements. They change
with each layout.

.. include:: ../runs/port_arrivals.rst

Integration requirements
------------------------

The block's budgets hold only when the chip meets these:

==================== ============================================================================
item                 requirement
==================== ============================================================================
up-converter         ``smp_data``, ``smp_valid`` and ``smp_frame`` change no earlier than the
                     clk_dsp reference edge at FF and are stable from 425 ps after it at SS
DAC                  ``dac_data`` changes no earlier than the clk_dsp reference edge at FF and
                     is valid from 566 ps after it at SS, which leaves 375 ps of the cycle for
                     the chip's wire and the DAC's setup, so the DAC's clock must reach its
                     input registers in step with the reference edge
loopback receiver    ``lb_data`` and ``lb_valid`` change no earlier than the clk_obs reference
                     edge and are stable from 470 ps after it
APB                  inputs change no earlier than the pclk reference edge and are stable from
                     5 ns after it, and outputs are sampled from 5 ns after it
scan tester          every port but ``scan_clk`` timed with 5 ns on each side of the scan_clk
                     reference edge
supply               bumps as described under Power, or a feed that gives no more drop
test_mode            static, changed only while ``clk_dsp``, ``clk_obs``, ``pclk`` and
                     ``scan_clk`` are stopped low, because the clock muxes are not glitch-free
scan_en              high to shift and low otherwise, as a timed scan_clk input; ``scan_out``
                     reads zero from the first edge after it falls
resets               asserted at any time and in any order; after a scan test all three are
                     asserted with ``test_mode`` back at 0 before functional use
==================== ============================================================================

The clocks, resets and scan are described in the sections below. Capture cycles in scan
(``scan_en`` low with ``test_mode`` high) are not a timed mode of the sign-off, which
covers the functional and shift modes only.

Clocks and resets
-----------------

- ``clk_dsp`` and ``clk_obs`` are 1.0625 GHz and asynchronous to each other; ``pclk`` is
  100 MHz and asynchronous to both. ``scan_clk`` is used only with ``test_mode`` high.
- ``test_mode`` is static. It must be low in functional operation and high for the whole
  of a scan shift.
- Each reset may be asserted at any time and for any length. It is released through a
  synchronizer in its own domain.
- After releasing ``rst_dsp_n``, firmware must start an APB access that must succeed on
  or after the second pclk edge; an access started earlier ends with ``pslverr``.
- After releasing ``presetn``, the first access waits for the flush handshake with clk_dsp,
  a few pclk cycles, with ``pready`` low.

Firmware sequence
-----------------

A calibration round is:

1. Write the DC registers and the loopback gain.
2. Start a capture, and wait for ``STATUS.capture_done``.
3. Start a fit of the working set and wait for ``STATUS.fit_done``; on ``fit_err`` the
   capture was incomplete or invalid.
4. Start a load of the working set; the new set takes effect on the next ``smp_frame``.

``mu_shift`` must be at least log2(124 E|v|^2), with E|v|^2 the power of the scaled
loopback in full-scale units; a smaller step makes the fit oscillate or diverge.

Spare cells
-----------

Release 1.1 places 556 spare cells, 70.5 um2: 1.04% of the top's standard-cell area when
they were placed (taps and fill aside) and 0.98% of the final 1.1 area (run 13a). They lie
in twelve groups near the units that they serve, so that the next change can be made in
metal alone. Each group holds whole sets of 17 cells (all RVT): two INVx1, INVx2, BUFx2,
BUFx4, two NAND2x1, two NOR2x1, AOI21x1, OAI21x1, AO22x1, OA22x2, XOR2x1, HB4xp67 (a hold
delay cell) and two SDFHx1 scan flops, with one TIELOx1 per group.

=================== =============== ==== =====
group               place (um)      sets cells
=================== =============== ==== =====
regs                346.2, 68.7     3    52
apb_slave           378.4, 88.7     1    18
engine_gradient     49.2, 147.8     3    52
engine_window       31.3, 23.9      3    52
engine_coefficients 57.8, 95.4      2    35
engine              44.5, 116.2     3    52
tap_loader          347.5, 57.1     2    35
tap_banks           349.9, 66.8     2    35
dac_capture         49.4, 55.8      2    35
lb_capture          16.5, 53.3      3    52
window              190.3, 141.1    7    120
dac_output          205.9, 21.5     1    18
=================== =============== ==== =====

The places are the medians of the units' named cells, from ``build/eco/spares.txt``,
which lists every spare with its master and place. Spare gates have every input tied low
and their outputs open, and are marked dont_touch. The tie is the group's net
(``spare_<group>_low``) or, for many pins, a tie cell of the pin's own, which the 1.1
repair added (``spare_<group>_<index>_<number>``). The 64 spare flops have D tied low,
take their clock from the clk_dsp leaf and their scan enable from the branch of the
nearest ungated clk_dsp flop, and sit in the clk_dsp chains, so that the scan flush and
full scan hold.

To use a spare, take one from the group nearest the fix. For a gate, move the inputs that
the fix needs off the tie net, connect them and the output, and keep the tie cell while
any spare still uses it. For a flop, move D from the tie net to the new logic and take
QN as the output; leave SI and the QN-to-SI link as they are, so that no chain is
stitched again. A spare flop serves clk_dsp logic only. After every use, walk the chains,
run the top scan flush, and repair hold on the touched links before routing.

Release 1.2 used 50 of the spares in metal alone (``flow/metal/patch.tcl`` maps the logic,
and ``build/metal/spares_used.txt`` lists each use with its group, instance, master and
function). A tie cell of a pin that a used spare gate no longer needs is left in place
with its output open.

Releases 1.3 and 2.1 are new layouts and put the same 32 sets in from the start, after
the first global placement (``flow/top/spares.tcl``): 573 cells of 72.7 um2, 66 of them
scan flops in the clk_dsp chains, in the same twelve groups, placed at the medians of
their own units. None is used. Their tie nets and names follow the same scheme.

=================== ==== ========================================================================
group               used left after release 1.2 (tie cells aside)
=================== ==== ========================================================================
regs                19   3 AO22x1, 3 AOI21x1, 3 BUFx2, 3 BUFx4, 3 HB4xp67, 4 INVx1, 3 INVx2, 1 OAI21x1, 6 SDFHx1, 3 XOR2x1
apb_slave           0    all 17
engine_gradient     0    all 51
engine_window       3    2 AO22x1, 3 AOI21x1, 3 BUFx2, 3 BUFx4, 3 HB4xp67, 6 INVx1, 3 INVx2, 6 NAND2x1, 5 NOR2x1, 2 OA22x2, 3 OAI21x1, 6 SDFHx1, 3 XOR2x1
engine_coefficients 0    all 34
engine              0    all 51
tap_loader          6    2 AO22x1, 2 AOI21x1, 2 BUFx2, 2 BUFx4, 2 HB4xp67, 4 INVx1, 2 INVx2, 2 NOR2x1, 2 OA22x2, 2 OAI21x1, 4 SDFHx1, 2 XOR2x1
tap_banks           6    2 AO22x1, 2 AOI21x1, 2 BUFx2, 1 BUFx4, 2 HB4xp67, 4 INVx1, 2 INVx2, 1 NAND2x1, 3 NOR2x1, 1 OA22x2, 2 OAI21x1, 4 SDFHx1, 2 XOR2x1
dac_capture         14   2 AOI21x1, 1 BUFx2, 1 BUFx4, 2 HB4xp67, 4 INVx1, 2 INVx2, 2 OA22x2, 1 OAI21x1, 3 SDFHx1, 2 XOR2x1
lb_capture          0    all 51
window              0    all 119
dac_output          2    1 AO22x1, 1 AOI21x1, 1 HB4xp67, 2 INVx1, 1 INVx2, 2 NAND2x1, 2 NOR2x1, 1 OA22x2, 1 OAI21x1, 2 SDFHx1, 1 XOR2x1
=================== ==== ========================================================================


Scan
----

The block has 24 chains. Chains 0 to 15 run through the lanes (two per lane), chains 16
to 21 through the top's clk_dsp flops, chain 22 through clk_obs and chain 23 through pclk.
No chain changes clock domain. ``scan_out`` is low while ``scan_en`` is low. The scan
flops invert (the kit's scan flop has only an inverted output), so a chain's output is
its input inverted once for each flop.

In release 1.1 the 17 new functional flops and the 64 spare flops are spliced into the
clk_dsp chains, each into the link of its own clock that adds the least wire, never after
a synchronizer's first stage. ``build/eco/chains.txt`` lists every splice. Release 1.2 takes
one spare flop (``spare_dac_capture_17``) into the clipped-capture flag and leaves it in its
place in chain 17, so the chains of 1.2 are those of 1.1. Releases 1.3 and 2.1 stitch
their chains anew by location, spare flops included, by the same rules as 1.0.

======= ========= =========== ===========
chain   clock     1.0 flops   1.1 flops
======= ========= =========== ===========
16      clk_dsp   1,049       1,056
17      clk_dsp   1,049       1,057
18      clk_dsp   1,049       1,089
19      clk_dsp   1,049       1,055
20      clk_dsp   1,049       1,063
21      clk_dsp   1,050       1,056
22      clk_obs   251         251
23      pclk      166         166
======= ========= =========== ===========

Power
-----

The static IR drop budget of 2% per rail is split 0.5% in the lane and 1.5% at the top,
since their drops add. The top grid ends on M9, whose straps, 1.92 um wide every 6.4 um
for each rail, are the block's supply pins. The top's drop was analysed with the block
fed from bumps of 16 um on a 25 um by 50 um array centred on the die, VDD and VSS
alternating along each row and from row to row, each bump's pad joining every M9 strap of
its rail that it covers over the pad's whole length. A chip whose bumps stand further
apart, or whose pads touch the straps at fewer points, reads more drop than the figures
in the run records.

The three loopback SRAMs on the west edge draw 7.8 mW each in the sign-off's analysis, the
most current for their area on the die. In run 11b the worst VDD drop, 1.15%, stands at
one of them, and the worst VSS drop, 1.30%, at a clk_obs tree buffer beside them, whose
SLVT cells draw more current than the rest of the tree.

Floorplan
---------

The outline is 2.5:1 with samples on the north edge, the DAC on the south, loopback on
the west, and APB, clocks, resets and test on the east. The top routes up to M7 and
keeps M8 and M9 for supply.
