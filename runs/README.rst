Runs
====

One row for each run that was kept or that decided something. Setup is the worst slack at
SS in the functional mode and hold the worst at FF over both modes, from the flow's timer
unless the stage is a sign-off. Area is the standard-cell area without taps and fill.
Each record below the table gives the paths, the diagnosis and the fix.

=== ===== ======================== ======== ======== ======== ======== === ======== ======================
run level stage reached            setup    TNS      hold     overflow DRC area um2 record
=== ===== ======================== ======== ======== ======== ======== === ======== ======================
01  lane  synthesis, TAPS 4 to 6   -18.4 ps                                         ``01_lane_taps.rst``
02a lane  placement                -28.4 ps 474 ends                                ``02_lane_place.rst``
02b lane  placement                +75.8 ps 0                              1,706    ``02_lane_place.rst``
03a lane  routed, partial sign-off +10.2 ps 0        +7.5 ps  0        0   1,774    ``03_lane_route.rst``
03b lane  whole sign-off           +10.2 ps 0        +7.5 ps  0        0   1,774    ``03_lane_route.rst``
03c lane  whole sign-off, again    +10.2 ps 0        +7.5 ps  0        0   1,774    ``03_lane_route.rst``
03d lane  whole sign-off, PASS     +10.2 ps 0        +7.5 ps  0        0   1,774    ``03_lane_route.rst``
04a top   placement, no repair     -678 ps                                          ``04_top_place.rst``
04b top   placement                +29.9 ps 0                              5,923    ``04_top_place.rst``
05a top   routed, flow timer       +12.1 ps 0        +8.1 ps  0        0   6,796    ``05_top_route.rst``
05b top   routed, partial sign-off +17.0 ps 0        +8.2 ps  0        0            ``05_top_route.rst``
05c top   whole sign-off           -4.3 ps  -5.6 ps  +8.5 ps  0        0   6,891    ``07_top_signoff.rst``
06  top   ECO, flow timer          +17.1 ps 0        +7.1 ps  0        0            ``06_top_eco.rst``
06b top   ECO, partial sign-off    +20.7 ps 0        +3.4 ps  0        0            ``06_top_eco.rst``
08a top   IR, partial sign-off     +22.1 ps          +7.4 ps                        ``08_top_ir.rst``
08b top   IR, partial sign-off                                                      ``08_top_ir.rst``
08c top   IR, partial sign-off     +19.5 ps 0        +8.3 ps  0        0            ``08_top_ir.rst``
08d top   IR, partial sign-off     +2.0 ps  0        +8.0 ps  0        0            ``08_top_ir.rst``
08e top   IR, partial sign-off     +19.2 ps 0        +2.0 ps  0        0            ``08_top_ir.rst``
08f top   IR, partial sign-off     +16.0 ps 0        +6.2 ps  0        0            ``08_top_ir.rst``
09a lane  whole sign-off, PASS     +10.2 ps 0        +7.5 ps  0        0   1,774    ``09_signoff_whole.rst``
09b top   whole sign-off, record   +16.0 ps 0        +6.2 ps  0        0   6,860    ``09_signoff_whole.rst``
09c top   whole sign-off, PASS     +16.0 ps 0        +6.2 ps  0        0   6,860    ``09_signoff_whole.rst``
10a top   clock tree, flow timer   +13.1 ps 0        +8.3 ps                        ``10_closure.rst``
10b top   routed, partial sign-off +43.2 ps 0        +8.0 ps  0        0            ``10_closure.rst``
10c both  routed, partial sign-off -1.3 ps  -3.7 ps  +8.2 ps  0        0            ``10_closure.rst``
11a lane  whole sign-off, PASS     +10.2 ps 0        +7.5 ps  0        0   1,774    ``11_release.rst``
11b top   whole sign-off, PASS     +43.2 ps 0        +8.0 ps  0        0   6,801    ``11_release.rst``
12  top   port arrivals, trace                                                      ``12_port_reference.rst``
13a top   1.1 ECO, flow timer      +2.8 ps  0        +8.3 ps  0        0            ``13_eco.rst``
13b top   1.1 ECO, whole sign-off  +10.5 ps 0        +8.0 ps  0        0   6,996    ``13_eco.rst``
14a lane  whole sign-off, PASS     +10.2 ps 0        +7.5 ps  0        0   1,774    ``14_signoff.rst``
14b top   whole sign-off, PASS     +43.2 ps 0        +8.0 ps  0        0   6,801    ``14_signoff.rst``
14c top   1.1 ECO, sign-off, PASS  +10.5 ps 0        +8.0 ps  0        0   6,996    ``14_signoff.rst``
15a top   1.2 metal, flow timer    +3.3 ps  0        +8.3 ps  0        0   6,996    ``15_metal.rst``
15b top   1.2 metal, partial sign. +18.7 ps 0        +8.0 ps  0        0   6,996    ``15_metal.rst``
16a lane  whole sign-off, PASS     +10.2 ps 0        +7.5 ps  0        0   1,774    ``16_signoff.rst``
16b top   whole sign-off, PASS     +43.2 ps 0        +8.0 ps  0        0   6,801    ``16_signoff.rst``
16c top   1.1 ECO, sign-off, PASS  +10.5 ps 0        +8.0 ps  0        0   6,996    ``16_signoff.rst``
16d top   1.2 metal, sign-off FAIL +18.7 ps 0        +8.0 ps  0        0   6,996    ``16_signoff.rst``
17a lane  whole sign-off, PASS     +10.2 ps 0        +7.5 ps  0        0   1,774    ``17_signoff.rst``
17b top   whole sign-off, PASS     +43.2 ps 0        +8.0 ps  0        0   6,801    ``17_signoff.rst``
17c top   1.1 ECO, sign-off, PASS  +10.5 ps 0        +8.0 ps  0        0   6,996    ``17_signoff.rst``
17d top   1.2 metal, sign-off PASS +18.7 ps 0        +8.0 ps  0        0   6,996    ``17_signoff.rst``
18a lane  2.0 trial 1, flow timer  -1.1 ps  -1.1 ps  -1.9 ps                 1,797    ``18_grade.rst``
18b top   2.0 trial 1, flow timer  +2.5 ps  0        +8.6 ps                 7,188    ``18_grade.rst``
18c top   2.0 trial 3, flow timer  -62.1 ps -1,109ps +10.1 ps                7,249    ``18_grade.rst``
18d top   2.0 trial 4, flow timer  -35.3 ps -922 ps                                   ``18_grade.rst``
18e top   2.0 trial 5, flow timer  -30.9 ps -2,344ps                                  ``18_grade.rst``
18f top   2.0 trial 6, flow timer  +4.2 ps  0                                         ``18_grade.rst``
18g top   2.0 trial 7, flow timer  +14.1 ps 0        +8.2 ps                 7,030    ``18_grade.rst``
18h top   2.0 trial 8, flow timer  +15.9 ps 0        +8.0 ps                 7,083    ``18_grade.rst``
18i top   2.0 trial 9, flow timer  +24.9 ps 0        +7.6 ps                 7,225    ``18_grade.rst``
18j top   2.0 trial 10, flow timer +12.4 ps 0        +8.2 ps                 7,200    ``18_grade.rst``
18k lane  2.0 whole sign-off, PASS +13.5 ps 0        +10.6 ps 0        0   1,756    ``18_grade.rst``
18l top   2.0 whole sign-off, OPEN +6.6 ps  0        +7.8 ps  0        0   6,989    ``18_grade.rst``
19a lane  whole sign-off, PASS     +10.2 ps 0        +7.5 ps  0        0   1,774    ``19_signoff.rst``
19b top   1.0 sign-off, PASS       +43.2 ps 0        +8.0 ps  0        0   6,801    ``19_signoff.rst``
19c top   1.1 ECO, sign-off PASS   +10.5 ps 0        +8.0 ps  0        0   6,996    ``19_signoff.rst``
19d top   1.2 metal, sign-off PASS +18.7 ps 0        +8.0 ps  0        0   6,996    ``19_signoff.rst``
19e lane  2.0 whole sign-off, PASS +13.5 ps 0        +10.6 ps 0        0   1,756    ``19_signoff.rst``
19f top   2.0 whole sign-off, OPEN +6.6 ps  0        +7.8 ps  0        0   6,989    ``19_signoff.rst``
19g top   2.0 bench at 941 ps                                                       ``19_signoff.rst``
19h top   2.0 bench, 845 to 900 ps                                                  ``19_signoff.rst``
20a top   2.0 port trace, 1.2 RTL                                                   ``20_signoff.rst``
20b all   whole sign-off, 2.0 OPEN +6.6 ps  0        +7.8 ps  0        0   6,989    ``20_signoff.rst``
20c top   mutant survivor proofs                                                    ``20_signoff.rst``
20d all   CI                                                                        ``20_signoff.rst``
21a top   1.3 top, partial sign.   +19.6 ps 0        +7.8 ps  0        0   6,839    ``21_release13.rst``
21a top   2.1 top, partial sign.   +15.0 ps 0        +8.9 ps  0        0   7,069    ``21_release13.rst``
21b top   1.3 sign-off, PASS       +19.6 ps 0        +7.8 ps  0        0   6,839    ``21_release13.rst``
21b top   2.1 sign-off, OPEN       +15.0 ps 0        +8.9 ps  0        0   7,069    ``21_release13.rst``
21c all   CI                                                                        ``21_release13.rst``
=== ===== ======================== ======== ======== ======== ======== === ======== ======================

The layout pictures are in ``pictures/``: the routed lane and the top placed and routed
(run 11); the routed 1.1 top (``eco_route.png``) and the patch's cells in green with the
spare groups in yellow over the placed 1.1 die (``eco_cells.png``), from run 14's layout,
which equals run 13's; the second was drawn again in the working checkout after the
picture script was made to find the 17 added registers, whose escaped names it had lost.
``metal_route.png`` is the routed 1.2 top and ``metal_cells.png`` the 50 used spares in green
with the spares left in yellow (run 15a's layout, which run 16 rebuilt), both scaled to
900 pixels. ``flat/timing_ss.rpt`` and ``flat/timing_ff.rpt`` summarize flat
timing across the hierarchy in run 11. ``schedule.rst`` is the skew schedule record and
``port_arrivals.rst`` the port-register arrivals, both written by ``make schedule-record``
(run 14); ``schedule_1.1.rst`` and ``port_arrivals_1.1.rst`` are the same records of the
1.1 top, written by ``make schedule`` within ``make eco-checks`` (run 14), and
``schedule_1.2.rst`` and ``port_arrivals_1.2.rst`` those of the 1.2 top, copied from
``make metal-checks`` (run 16). ``signoff.csv`` holds the figures that the sign-off command
records and compares (run 16). ``fix_route.png`` is the routed 1.3 top and
``grade_route.png`` the routed 2.1 top (run 21b's layouts, drawn from the same DEFs in the
working checkout), and ``schedule_1.3.rst`` and ``port_arrivals_1.3.rst`` are copied from
``make fix-checks`` in run 21b.

RTL freeze
----------

The RTL was frozen at commit ``4752b7d`` (the lanes instantiated without a parameter
override), after the first whole sign-off of the lane and the routed top called for no
further RTL change. Coverage at freeze is 99.2% of lines and 98.6% of branches. Since
then only the testbench, the constraints and the flow have changed; an RTL change now
needs a reason from a report, a review or a failing test. Release 1.1 leaves the frozen
RTL as it is and adds the clip flags as a patch on it (``eco/rtl.patch``), applied to a
copy under ``build/eco``, and release 1.2 adds the clipped-capture flag as a second patch
(``eco/rtl_1.2.patch``), applied after the first under ``build/metal``.
