Runs 18a to 18l: the 1.2 GHz grade
==================================

Release 2.0 builds release 1.2's function at 833.33 ps. This record gives the budget that
was measured before any change, the trials at 833 ps, the causes found in their path
reports, the fixes, and the sign-off of both levels in the working checkout.

Budget before changes
---------------------

Release 1.2's layouts of run 17 were timed again with the grade's constraints, flat across
both levels with their extracted parasitics, and the lane alone under its own port budget
(``scripts/grade_budget.tcl``). At 941 ps the worst groups read +3.3 ps (``ack_rdata_q``) and
+32.0 ps (the lane's ``total_q``); at 833 ps 72 endpoint groups of the flat design and 4 of
the lane fall under +20 ps, down to -104.6 ps. The table of every group is
``runs/grade/budget.rst``, written by ``make grade-budget-table`` from the budget files in
``runs/grade``.

The first trial built each level at 833 ps by the unchanged stages (run 18a, 18b). The lane
came out at -1.1 ps of setup and -1.9 ps of hold at the flow's timer, and its product and
tree stages met (+11.2 ps into ``tree_sum_q``), so review S5's move of carry bits into the
round stage was not needed. Its misses were all port paths: the window inputs carried three
hold buffers each (about 120 ps at SS) for shift-mode hold, and routing took a scan input
1.9 ps under hold. The top met at +2.5 ps in that trial, but the next trials, on lanes that
differed only in their views, missed by 62, 35 and 31 ps on the same few classes (18c to
18e), so that result was luck of the placement.

Causes and fixes
----------------

Lane.

- The lane's 1.0 floorplan sized its core from the synthesized area, so the grade's lane
  came out 2,871.5 um2 against the 2,861 um2 goal. The grade's lane now reads the 1.0 die,
  rows, tracks and pins from the 1.0 layout (``LANE_FLOORPLAN``), and its LEF passes the
  drop-in check against 1.0's.
- Shift mode timed ``win_data`` and ``tap_*`` with no minimum input delay, although top
  registers drive them in both modes. The grade's lane shift constraints give them the
  functional mode's 30 ps, and the hold buffers of the lane fell from 4.00% to 2.14% of its
  cell area.
- A routed ECO stage (``flow/lane/7_2_eco.tcl``) repairs hold again on the extracted wires,
  keeping 8 ps of setup clear; a first version without that guard took a scan input to
  -3.4 ps of setup at sign-off.

Top. The classes that kept missing cross the die between the engine (west block) and the
tap banks and registers (east block):

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 48

   * - capturing group
     - trial 3
     - trial 4
     - trial 5
     - cause in the path report
   * - coefficients
     - -62.1 ps
     - -35.3 ps
     - -22.6 ps
     - the tap load (``en_read_q`` in the east, or the sequencer's state) crosses to the
       coefficients with 14 to 20 repeaters, and the coefficients were clocked 63 ps
       before the launching register
   * - register read data
     - -17.5 ps
     - -12.6 ps
     - -30.9 ps
     - the read mux gathers from every unit; the register sends only into a bounded crossing
   * - multiplier products
     - -1.4 ps
     - -17.5 ps
     - -15.1 ps
     - the adding stage, with +32 ps behind it into the gradient ring
   * - ``u_window.in_q``
     - +11.7 ps
     - +6.9 ps
     - -5.2 ps
     - ``smp_valid`` fans out to the 192 zeroing gates of ``in_q``

The worst path of each of these groups in trial 5 is in ``runs/grade/trial5_paths.rpt``;
the RTL change and the offsets were planned from those reports. Trial 5 also synthesized
the top with 40 ps more setup uncertainty than the layout; the
synthesis estimate met, but the layout missed by as much as before, so that margin was
dropped. The fixes that went in (trial 6, then trial 7):

- Review S3: the sample valid is registered in one flop apart from the samples, and the
  zeroing moves behind the register (``eco/rtl_1200.patch``), with the same values in the
  same cycles. ``smp_valid`` into ``valid_q`` then reads +119.4 ps and ``smp_data`` into
  ``raw_q`` +73.2 ps in flat timing.
- Scheduled offsets on the three capturing groups, whose outgoing paths had the slack
  (``flow/grade/offsets.tcl``, from the trial 5 path reports). Trial 6 put one BUFx4 stage
  on each leaf net, which moved the groups by 43 to 60 ps, past their targets; from trial 7
  on the step sweeps the buffer from the fastest to the slowest, which in the final layout
  moved the coefficients by +27.2 ps, the read data by +67.5 ps and the products by
  +31.9 ps at SS (the read data took a second stage once the slowest single one fell short).

Two requirements of the grade were missing from the first trials and went in last:

- Pins. The top's floorplan placed its pins for its own netlist, so the grade's LEF failed
  the drop-in check against 1.0's on 432 pins. Trial 8 placed every pin from the 1.0
  layout with ``place_pin``, which centres a pin and left 336 odd-sized shapes one database
  unit off; trial 10 writes each shape exactly as the 1.0 DEF gives it.
- Spare cells. Trial 9 puts in 1.1's spare groups, kinds and 32 sets after the first global
  placement (573 cells, 72.7 um2, 66 spare scan flops on clk_dsp, which the chains take).

Trials
------

=== ===== ================================================ ========= ========= ========== ========
run level trial                                            setup     TNS       hold       area um2
=== ===== ================================================ ========= ========= ========== ========
18a lane  1: unchanged stages at 833 ps                    -1.1 ps   -1.1 ps   -1.9 ps    1,797.2
18b top   1: unchanged stages on lane 18a                  +2.5 ps   0         +8.6 ps    7,187.6
18c top   3: on the lane with its routed ECO               -62.1 ps  -1,109 ps +10.1 ps   7,248.7
18d top   4: on the lane with 1.0's outline                -35.3 ps  -922 ps   +8.4 ps
18e top   5: synthesis with 40 ps of margin                -30.9 ps  -2,344 ps
18f top   6: S3 and one-stage offsets                      +4.2 ps   0
18g top   7: S3 and swept offsets                          +14.1 ps  0         +8.2 ps    7,030.1
18h top   8: 1.0's pins by place_pin                       +15.9 ps  0         +8.0 ps    7,083.2
18i top   9: spare cells                                   +24.9 ps  0         +7.6 ps    7,225.4
18j top   10: 1.0's pin shapes exactly                     +12.4 ps  0         +8.2 ps    7,200.4
=== ===== ================================================ ========= ========= ========== ========

Setup and hold are from the flow's timer after the top's timing ECO stage (the lane's
routed stage for 18a); blank cells were not read.

Sign-off of the grade
---------------------

The sign-off command ran whole on each level in the working checkout, the lane on the
layout of trial 10's lane and the top on trial 10, each with ``--record``::

    SIGNOFF PASS iqc_lane_1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN iqc_top_1200 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults, record

=============================== ================ ================
figure                          18k lane         18l top
=============================== ================ ================
setup at SS                     +13.5 ps         +6.6 ps
hold at FF                      +10.6 ps         +7.8 ps
IR drop                         0.32%            1.30% VDD, 1.14% VSS
power                           6.73 mW          156.15 mW
cells, synthesized              9,848            27,002
cell area                       1,756.1 um2      6,989.1 um2
DRC, LVS                        0, clean         0, clean
=============================== ================ ================

The top's bench passed 14 of 18 items: the four runs in ``signoff/pending`` failed as in
the isolated run on release 1.2's RTL (a copy of the checkout without
``eco/rtl_1200.patch``, ``signoff run ... --only bench``, which failed the same four runs
with the same messages). Coverage and mutants stopped on the first of them, and the
gate-level bench passed every other run on both netlists (16 of 24 items). The worst IR
point is the loopback SRAM ``u_lb_capture.gen_bank[1]`` at (5.5, 80.5) um on VDD, and
``gen_bank[2]`` on VSS, both in the west block that review S4 named; the 1.2 layout with
the grade's SRAM power but the lanes' power from their Liberty only had read 1.28%
(``signoff run --only power,ir`` on a scratch configuration, not kept).

``make grade-checks`` then passed on the same layouts: lane clock (166.6 ps, skew
15.3 ps), top clock (latest clk_dsp sink 546.5 ps, unscheduled sinks within 39.3 ps, 458
scheduled sinks at most 98.8 ps from the balanced arrival, clk_obs 306.6 ps), hold shares
2.14% and 5.95%, SLVT 5.7% and 18.3%, flat timing +12.4 ps setup at SS and +8.2 ps hold
at FF with port paths, hold classes, the four-state check, both scan flushes (1,824 and
21,389 flops), the schedule record (``runs/grade/schedule.rst``), the hand-off set, its
abstract check (15 of 15) and the drop-in check of both LEFs, which equal 1.0's byte for
byte. The 1.0 hand-off LEF that the check compares with came from run 17's clean build,
since this checkout's build had no 1.0 hand-off set.

Flat timing reads 5.8 ps more setup than the top's sign-off on the same layout, about the
gap that the flow already allows for between its extraction and the sign-off's.

What was not run
----------------

- The whole ``make signoff`` from a clean checkout at one commit.
- Coverage and mutants of the grade's top, and its bench at the four pending runs, which
  the locked bench's 941 ps figures stop.
- The lane's ECO stage and the scheduled offsets were judged by these sign-offs only, on
  one layout each; the trials show that the top's slack moves by tens of picoseconds with
  small changes of its inputs.

CI passed in a fresh clone of ``adefa32`` with an empty HOME and a bare PATH in 806 s,
while the top's sign-off ran beside it, and in one of ``6565fb1`` in 747 s on an otherwise
idle machine.

After the sign-offs, the routed ECO steps that the top's timing ECO and the lane's ECO
stage had as copies became procedures (``flow/common/eco_cells.tcl``). The 1.0 top, 1.1,
1.2 and both levels of the grade were rebuilt from the changed scripts to the same final
DEFs and netlists byte for byte; the GDS files were merged again, so the sign-off runs of
this record judged an earlier merge of the same layouts.
