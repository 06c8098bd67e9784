IQC implementation plan
=======================

The block is built in two levels. ``iqc_lane`` is a hardened partition holding one lane's
filter, placed eight times from one abstract. ``iqc_top`` holds the window distribution,
the DAC output register, the tap banks and loader, both captures, the calibration engine,
the APB slave and its bridge, and the clock and reset entry. The function is in the
*IQC specification*; this document covers clocks, floorplan, budgets and test.

Units
-----

=================== ==================================================== ===========
module              function                                             region
=================== ==================================================== ===========
``iqc_window``      input, vector, history and window registers          north strip
``iqc_lane``        six-tap widely-linear filter, active and shadow sets lane array
``iqc_tap_banks``   five 256 x 64 banks and their arbiter                east block
``iqc_tap_loader``  tap conversion and the tap bus                       east block
``iqc_dac_capture`` three 128 x 64 single-port banks                     west block
``iqc_lb_capture``  clk_obs write side, three two-clock 128 x 64 banks   west block
``iqc_engine``      lag search, gain scaling and LMS fit                 west block
``iqc_apb_slave``   APB3 slave and the pclk half of the bridge           east block
``iqc_regs``        clk_dsp half of the bridge, registers and windows    east block
=================== ==================================================== ===========

The SRAMs, clock gates, clock muxes, synchronizers and lockup latches sit behind wrappers
(``iqc_sram_*``, ``iqc_clock_gate``, ``iqc_clock_mux``, ``iqc_sync``,
``iqc_reset_sync``, ``iqc_lockup_latch``), so that a change of cell or macro stays in one
file.

Memories
--------

=================== ========= ======================= =============== =======================
use                 instances macro                   size (um)       clocks
=================== ========= ======================= =============== =======================
tap banks           5         ``fakeram_256x64``      16.72 x 42.0    clk_dsp
DAC-input capture   3         ``fakeram7_128x64``     16.72 x 21.6    clk_dsp
loopback capture    3         ``fakeregfile_128x64``  8.36 x 33.6     write clk_obs, read clk_dsp
=================== ========= ======================= =============== =======================

Every macro has a typical-only timing view with a 218 ps access, so sign-off derates it by
10%. Their pins are on one edge, on M4, and need 50 ps of hold at every corner. The kit's
simulation models are missing or have other ports, so the project has its own models of
all three.

Clocks and modes
----------------

``clk_dsp`` and ``clk_obs`` run at 1.0625 GHz (941.2 ps) and are asynchronous to each
other. ``pclk`` runs at 100 MHz, asynchronous to both. In scan shift mode ``test_mode`` is
1 and ``scan_clk`` (100 MHz) reaches all three domains through one clock mux per domain
at the east edge. In the ``func`` mode ``test_mode`` and ``scan_en`` are held at 0 by case
analysis. In the ``shift`` mode ``test_mode`` is held at 1 and ``scan_en`` is a timed
input with its own buffer tree.

The clk_dsp tree runs as a buffered trunk from the east root to the centre of the lane
array and fans out as an H-tree to the eight lane clock pins. SRAM clock pins hang on the
register tree and not on a tree of their own, since a separate macro tree clocks them far
from their flops. ``clk_obs`` runs from the east along the north strip to the west block.

The clk_dsp budget at SS closes against the limits as one sum:

==================================================== ========= ===============
item                                                 budget    limit
==================================================== ========= ===============
top root to any lane clock pin                       245 ps
lane clock pin to its sinks                          300 ps    350 ps
latest clk_dsp sink from the top root (245 + 300)    545 ps    595 ps
skew inside a lane                                   60 ps     80 ps
H-tree mismatch between lane pins                    10 ps
top flops outside the schedule, from the lanes' mean +/-20 ps  100 ps overall
port registers of one interface, from their mean     +/-20 ps  30 ps (sign-off)
==================================================== ========= ===============

The worst unscheduled gap across the hierarchy is then 60 + 10 + 20 = 90 ps against the
100 ps limit. Scheduled offsets are used only where a measured path needs them, each at
most 120 ps from the balanced arrival. Window and tap-bus launch registers may run 0 to
30 ps after the lane input registers, and DAC registers 0 to 30 ps before the lane output
registers, to ease hold at the lane boundary. An early SRAM clock is adopted only for a
read path that misses without it, after its hold cost at the macro inputs is counted
against the hold-buffer budget.

Port delays count from the mean clock arrival at each interface's port registers, as
sign-off measures them. The integration notes give that arrival at SS and FF, which the
up-converter and DAC clocks must match.

Timing budget
-------------

A clk_dsp stage has 941.2 ps less 28 ps of setup uncertainty, less 5% derate on the
clock and data paths. With about 100 ps of flop clock-to-output and setup at SS, a stage
can hold about 700 ps of logic. Each lane stage is sized for that: a 10 x 12 product in
carry-save form, a compressor tree over 2 x TAPS pairs, one 26-bit carry-propagate add,
and a rounding and saturation stage.

The lane's ports go straight to flops. A lane input therefore needs the flop's setup
plus the wire inside the lane, and a lane output the flop's clock-to-output plus the
wire, about 150 ps together, which leaves the top about 750 ps for the window and tap
buses and the DAC path across the array.

Floorplan
---------

The lanes form two rows of four with channels of 12 um or less. Column c (0 to 3, west to
east) holds lane 2c in the north row and lane 2c+1 in the south row. The sample pins of
lanes 2c and 2c+1 lie above column c and their DAC pins below it, so row-south windows
and row-north outputs cross the other row on M7.

==================== ==================================================================
region               contents
==================== ==================================================================
north strip          input, vector, history and window registers, ``smp_*`` pins
south strip          DAC output registers, capture write bus running west, ``dac_data`` pins
west block           loopback input registers and capture, clk_obs reset synchronizer, DAC-input capture, engine
east block           APB, bridge, registers, tap banks, loader, clock muxes, clk_dsp and pclk reset synchronizers
channels             repeaters and clock buffers only
==================== ==================================================================

The engine sits with both captures because it reads 384 bits a cycle from them, while it
exchanges one 64-bit word at a time with the tap banks. The tap bus runs west over the
lanes on the M6 tracks that the lanes leave free, with repeaters in the channels.

The planned sizes are those of the frozen RTL at TAPS 6, as synthesized for the layouts
that sign-off 09a and 09b judged (``make signoff`` at commit ``af9cf25``). The lane has
9,769 cells of 1,527.5 um2, and the top 26,475 standard cells besides its eight lanes and
eleven SRAMs (26,494 cells with them in its synthesis log). The lane's outline follows
from its cell area and the top's from the lane's outline, as the floorplan scripts
(``flow/lane/2_floorplan.tcl`` and ``flow/top/2_floorplan.tcl``) derive them. Results
marked "log" are read from those scripts' logs in the same builds.

.. list-table::
   :header-rows: 1
   :widths: 14 44 24 18

   * - quantity
     - derivation
     - value
     - from
   * - lane cell area
     - 9,769 cells at TAPS 6
     - 1,527.5 um2
     - lane synthesis log
   * - lane core
     - cell area / 0.58, height to width 67:82 (the first estimate's shape)
     - 56.77 x 46.39 um
     - lane script
   * - lane die
     - core plus 1.08 um on each side
     - 58.932 x 48.547 um
     - lane script, log
   * - lane rows
     - whole 0.270 um rows and 0.054 um sites inside the core
     - 171 rows of 1,051 sites, 58.3% full
     - lane log
   * - lane pitches
     - lane plus 12 um, down to the 0.576 x 0.192 um lane grid
     - 70.848 x 60.480 um, channels 11.916 and 11.933 um
     - top script
   * - lane array
     - three column pitches plus a lane, one row pitch plus a lane
     - 271.476 x 109.027 um
     - top script
   * - side block
     - two 16.72 um bank columns, two 14.5 um pin channels and 2 um
     - 64.44 um
     - top script
   * - strips
     - 2.5:1 over the array, both side blocks and the 1.08 um margins, at least 20 um and
       (3 x 42.0 + 2 x 14.5 - 109.027) / 2 = 22.99 um for the bank column
     - 24.91 um
     - top script
   * - top core height
     - array plus both strips, up to whole rows
     - 589 rows, 159.030 um
     - top script
   * - top die
     - core plus 1.08 um on each side, width 2.5 times the height up to whole sites
     - 403.002 x 161.190 um
     - top script, log

The top's own cells (3,967 um2 at synthesis) fill about 11% of the 35,421 um2 of core
that the lanes and SRAMs leave, so the lane array and the SRAM columns set the top's
outline, not its cell count. Both outlines were fixed at RTL freeze as goals on die area
in the sign-off limits, 2,861 um2 for the lane and 64,960 um2 for the top. The east block
takes the tap banks in two columns, each with its pin edge toward a channel.

Lanes route M1 to M6, with every third M6 track kept free for the top by routing
blockages in the lane flow, and supply straps on M6. The top routes M2 to M7 and uses M8
and M9 for supply only.

Power
-----

The static IR drop limit of 2% per rail is shared: 0.5% in the lane and 1.5% at the top.
IR analysis counts 3 mW for each 256 x 64 macro and 2 mW for each 128 x 64 macro.

The top's grid: M1 and M2 rails, M5 and M6 straps every 5.4 um, M7 every 5.4 um across the
lanes' M6 straps, and M8 and M9 straps of 1.92 um every 6.4 um, which carry supply only.
Over the SRAMs a grid of their own joins their M4 supply pins with M5 every 1.08 um, M6
every 2.16 um and M7 every 2.7 um, up to the core's M8.

Test
----

Full scan with ASAP7 scan flops, which have no asynchronous reset, so every functional
flop resets synchronously. Each lane has two chains, wired straight to top ports 0 to 15,
and the top has its own chains of at most 1,200 flops each on ports 16 to 23: six in
clk_dsp, one in clk_obs and one in pclk. The trial netlist has about 6,700 top flops, so
six clk_dsp chains keep each under 1,200, and a chain that stays in one domain needs no
lockup latch. A chain that changes clock domain
passes a lockup latch. ``scan_out`` is gated by ``scan_en``. Each reset input has a
synchronizer with asynchronous assertion, outside the chains.

Crossings
---------

Timing exceptions are placed only at synchronizer first stages and at the Gray pointer's
synchronizer.

=========== =========== ==============================================================
from        to          signals
=========== =========== ==============================================================
reset ports each domain reset synchronizers; ``rst_dsp_n`` to a pclk flag,
                        ``rst_obs_n`` to a clk_dsp flag
pclk        clk_dsp     bridge request and flush request; held address, data and
                        write bits
clk_dsp     pclk        acknowledge and flush acknowledge; held read data and error;
                        ``irq``
clk_dsp     clk_obs     capture enable and held loopback delay
clk_obs     clk_dsp     Gray row pointer; capture invalid mark
=========== =========== ==============================================================

Budgets
-------

- Hold buffers under 8% of standard-cell area at each level. Expect about one buffer for
  each SRAM input (50 ps hold in the macro view) and one for each boundary bit at FF.
- SLVT at most 32% of cells.
- Starting utilization of the lane 58%.
- Cells: lane 9,769, top 26,475 without its lanes and SRAMs, as synthesized at TAPS 6.

Release 1.3
-----------

Release 1.3 mends three faults of release 1.2 in the register bridge and the capture
status, with 16 new flops. Its top is laid out anew by the 1.0 stages from the 1.3 RTL
(``make fix``), on the 1.0 lane with 1.0's constraints, pins and floorplan, and with the
1.1 spare sets put in from the start. Every budget of this plan holds for it unchanged.

The 1.2 GHz grade
-----------------

The grade runs ``clk_dsp`` and ``clk_obs`` at 1.2 GHz (833.33 ps) with the function,
latency, outline and pins of the release it follows: release 2.0 had 1.2's, and release
2.1, which replaces it, has 1.3's. Every clk_dsp and clk_obs stage loses 107.8 ps
against 1.0625 GHz, and the port delays keep their picoseconds, so the block's share of
each input path shrinks by the same amount (the loopback keeps 833.3 - 470 - 28 = 335 ps).
Both levels are built anew by the 1.0 stages from the grade's RTL, in folders of their own
(``make grade``). The grade's constraints are 1.0's with the new periods and a 0.8 ns bound
on crossings, written by ``scripts/grade_constraints.py``.

The budget below was measured before any RTL change, in this order:

- Release 1.2's layouts re-timed at 833 ps, flat across both levels with their extracted
  parasitics, and the lane alone under its own port budget (``scripts/grade_budget.tcl``).
- A trial of each level synthesized, placed and routed at 833 ps by the unchanged stages.
- Every endpoint group under +20 ps at SS in either gets a planned fix.

The full table of endpoint groups, with the slack of each on the 1.2 layout at 941 and
833 ps, in the trial and in the grade as built, is ``runs/grade/budget.rst``. In short:

==================================== ============ ============ ===========================================
class                                1.2 at 941   1.2 at 833   fix
==================================== ============ ============ ===========================================
lane product stage and tree          +32.0 ps     -75.9 ps     lane synthesized at 833 ps (S5)
lane inputs, lane's own budget       +10.9 ps     +10.9 ps     30 ps minimum input in shift, lane ECO
``smp_valid``, ``smp_data``          +43.0 ps     -64.9 ps     valid registered apart (S3)
loopback input                       +92.0 ps     -15.8 ps     resynthesis and repair at 833 ps (S2)
sequencer select, coefficients       +71.0 ps     -36.9 ps     offset on the coefficients
register read data                   +3.3 ps      -104.6 ps    offset on ``ack_rdata_q``
multiplier products                  +41.3 ps     -66.5 ps     offset on the products
engine loops (accumulator, step)     +77.4 ps     -30.5 ps     resynthesis at 833 ps
address synchronizers, capture row   +33.5 ps     -74.3 ps     resynthesis and repair at 833 ps
tap-bank SRAM inputs, tap loader     +47.1 ps     -60.7 ps     resynthesis and repair at 833 ps
DAC capture writes                   +120.8 ps    +12.9 ps     resynthesis and repair at 833 ps
window and tap bus into the lanes    +125.9 ps    +18.1 ps     none needed
==================================== ============ ============ ===========================================

The RTL change and the offsets follow the path reports of the fifth trial
(``runs/grade/trial5_paths.rpt``). Most classes close once the levels are synthesized and
repaired for 833 ps, since the 1.2
netlist was sized for 941 ps. Three classes cross the die between the west block (engine)
and the east block (tap banks and registers), and missed by up to 62 ps in the trial
however the stages placed them. Each takes a scheduled offset on its capturing registers,
whose outgoing paths had the slack to pay for it.

Scheduled offsets
~~~~~~~~~~~~~~~~~

The clock tree step builds the balanced tree, then ``flow/grade/offsets.tcl`` finds each
group's clock pins by query and moves every leaf net's share of the group behind a chain
of buffers, stepping from the fastest buffer to the slowest until the group's mean arrival
is within 6 ps of its target. Setup and hold are repaired after it, so the hold cost of
each offset is paid in the same stage and counted in the hold share.

============ ========= ======= ======================= ==================================
group        registers target  moved at SS (run 18)    path it serves
============ ========= ======= ======================= ==================================
coefficients 384       30 ps   +27.2 ps                tap load from the tap banks and the
                                                       sequencer, across the die
read data    32        50 ps   +67.5 ps                register read mux from every unit
products     42        24 ps   +31.9 ps                the multiplier's adding stage
============ ========= ======= ======================= ==================================

The targets came from the trial's in and out slack of each group (coefficients -22.6 and
+31.6 ps, read data -30.9 and +107.4 ps, products -15.1 and +32.0 ps at SS). The read
data register sends only into a bounded crossing, so its offset has no setup cost. Every
offset lies within 120 ps of the balanced arrival, and the latest clk_dsp sink stays under
595 ps from the root; ``make measure-top`` checks both, and the schedule record gives the
slack on both sides of each group at SS and FF.

Other grade budgets
~~~~~~~~~~~~~~~~~~~

- Lane: the 1.0 die, rows, tracks and pins are read from the 1.0 layout, so the top's
  floorplan and the lane abstract's pins stay. The lane ends on an ECO stage on its
  routed database (hold again to 8 ps at FF, setup only where it misses).
- Lane inputs: in shift mode the window and tap buses take the functional mode's 30 ps
  minimum, since top registers drive them in both modes. Without it every window bit took
  three hold buffers, about 120 ps of the lane's 200 ps share at SS.
- IR: 1.30% x 1.2 / 1.0625 = 1.47% at the top's VSS was the starting estimate. The 1.2
  layout with the grade's SRAM power read 1.28%, with the lanes' power from their Liberty
  only, so the grid was kept as released. The 2.0 top read 1.30% on VDD and 1.14% on VSS
  (run 18), and the 2.1 top reads 1.43% on VDD and 1.14% on VSS (run 21b), worst at clock
  leaf buffers of the west block.
- Hold: 6.06% of the top's standard-cell area and 3.63% of the lane's were hold buffers
  in 1.0, against 8%. The 2.1 grade's are 6.60% and 2.14%, offsets and spares included
  (2.0's top had 5.95%).
- Spares: release 1.1's groups, kinds and 32 sets go in after the first global placement
  (573 cells, 66 of them scan flops in the clk_dsp chains).
