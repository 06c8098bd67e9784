Runs 10a to 10c: clock insertion, shift-mode balance and the worst paths
========================================================================

These runs start from the layouts of commit ``2e17e01`` (sign-off runs 09a and 09c) and
change only the top's clock tree stage. The lane is unchanged. Each figure below names
the run that gave it. Arrivals are late and derated at SS, from the clock port, taken in
a router session on the routed database with its own extraction.

clk_obs insertion
-----------------

clk_obs enters on the east edge at the height of the north strip, and its 254 registers
and three SRAM clock pins sit in the loopback block on the west edge. The tree's root
stands at the centre of those sinks, about 460 um (Manhattan) from the pin, and the
trunk runs that whole way. On the layout of run 09c the latest sink, 346.5 ps, broke down
as follows:

============================================ ============ ============
stage                                        09c          10b
============================================ ============ ============
port and clock mux (AO22x2)                  41.1 ps      26.6 ps
trunk, four BUFx24 and about 460 um of wire  185.8 ps     161.6 ps
tree root (BUFx24)                           42.5 ps      36.8 ps
second level (BUFx12, in 10b BUFx24)         39.6 ps      33.9 ps
leaf (BUFx16f) to the register               34.1 ps      26.2 ps
latest sink (``make measure-top``)           346.5 ps     289.4 ps
============================================ ============ ============

The trunk's four segments of about 112 um each cost 11 to 15 ps of wire apiece, and its
cells 32 to 35 ps each. Fewer, longer segments would trade cell delay for wire delay at
no gain, and the path is already as short as the pin and the loopback block allow. We
took the SLVT flavour of the mux, the trunk and the tree's buffers (run 10a alone, then
with the balance below in 10b), which saves 5 to 15 ps a stage. The trunk's three nets
also got the tree's double spacing, which changed their wire delay by less than 0.5 ps.
Every clk_obs register moves alike, and the loopback port delays count from their mean
arrival, so the port paths keep their slack. What limits the figure now is the distance
(about 60 ps of wire) and the eight stages it takes.

The SLVT buffers draw more current. In run 10b the worst VSS drop moved to the second
tree level of clk_obs in the west block and rose from 1.00% to 1.29%, against the 1.5%
limit. The VDD drop stayed 1.15%.

clk_dsp from the root to the lane clock pins
--------------------------------------------

On the layout of run 09c the lane clock pins are reached in 290.4 ps at SS, against the
245 ps that the plan expected:

========================================================= ==========
stage                                                     09c
========================================================= ==========
port and clock mux (AO22x2)                               49.8 ps
two buffers of the register tree (BUFx24)                 76.7 ps
H-tree trunk, centre, pair and column buffers (BUFx12)    159.8 ps
wire to the lane pin                                      4.1 ps
========================================================= ==========

The tree builder hangs the H-tree's first buffer below two levels of the register tree,
because it balances the lanes' sinks, which lie 164 ps behind their pins, against the
top's registers. Those sit 9 buffer levels from the root (472.5 ps in run 10b). A lane pin
at 245 ps would put the lanes' registers about 45 ps ahead of the top's, which the 100 ps
budget across the hierarchy could take but hold between the levels could not without more
buffers. The figure is therefore set by the depth of the top's register tree, 6,300
registers and 11 SRAMs spread over 403 um, and not by the H-tree. Run 10b reads 281 ps.

Shift-mode balance
------------------

The worst setup of run 09c, +16.0 ps, was on the APB crossings into clk_dsp (for example
``u_apb_slave.hold_addr_q[11]`` to ``u_regs.u_addr_sync.sync_q[0][11]``), which are
bounded at 0.9 ns. Each of these paths carried 18 hold buffers. In shift mode scan_clk
reaches every domain through its clock mux, and at FF the pclk registers sat at 71 ps
mean, clk_obs at 195 ps and clk_dsp at 263 ps. A pclk to clk_dsp path then needs about
200 ps of data delay for hold at FF, and the same buffers cost about twice that at SS.

Run 10b puts a chain of BUFx4 on scan_clk ahead of the pclk mux (12) and the clk_obs mux
(3), sized from the shift-mode arrivals after the tree is built, so those trees reach the
clk_dsp registers' mean in shift mode alone. The functional mode does not see the chains.

======================================================== ============ ============
partial sign-off, timing and IR                          09c (whole)  10b
======================================================== ============ ============
setup at SS                                              +16.0 ps     +43.2 ps
APB crossings into clk_dsp, setup against 0.9 ns         +16.0 ps     over +360 ps
hold at FF                                               +6.2 ps      +8.0 ps
IR drop, VDD and VSS                                     1.15%, 1.00% 1.15%, 1.29%
hold cells (``make measure-top``)                        6.39%        6.06%
clk_dsp latest sink, sinks within (``make measure-top``) 491.4, 55.3  472.5, 45.7
======================================================== ============ ============

The hold buffers moved rather than went. Those on the crossings and on the APB outputs
(527 cells in run 09c, 97 in run 10b, by ``make hold-classes``) are gone, and the APB
inputs took about 600 new ones, because in shift mode they are timed with 0 ps against
the scan_clk mean and their registers now sit at that mean. The APB inputs have a 5 ns
budget, so these cost nothing that matters.

Worst paths
-----------

The sign-off's reports hold the worst path of each endpoint group: five paths a mode and
corner for the lane, and up to twenty at the top. We read all of them for the lane (run
09a, layout unchanged since) and for the top (run 10b).

- Lane setup, +10.2 ps at SS. The five worst paths all start at input ports (``win_data``,
  ``tap_index``, ``scan_in``) and carry three hold buffers each. In shift mode every input
  counts from the scan_clk mean with 0 ps of minimum delay, the input registers sit about
  20 ps after the mean, and hold at FF then takes three buffers (about 45 ps there), which
  cost 121 ps at SS in the 741 ps functional budget. The window and the tap bus come from the
  top's registers in shift mode too, so they could keep the functional 30 ps. Run 10c
  tried that (below), and we did not keep it. In run 10c the worst lane path between
  registers read +36 ps.
- Lane hold, +7.5 ps at FF. In shift mode the worst is ``win_data[34]`` into its register,
  the input paths above with their three buffers. In the functional mode the worst
  (+9.6 ps) are scan links, the inverted output of one flop straight into the scan input
  of the next (``u_tap_sets.dc_taken_q[1]`` to ``out_data[16]``), which meet the 8 ps that
  hold repair aims for without a buffer. Nothing to remove beyond the inputs above.
- Top setup, +43.2 ps at SS in run 10b. ``smp_valid`` into the window's input registers.
  Its 425 ps budget counts from a reference register at the mean arrival (476 ps, late),
  while the window's input registers are clocked about 50 ps earlier, so hold at FF with
  0 ps of minimum delay takes five hold buffers, 157 ps at SS, after the valid line's
  fan-out of 196. Balancing those registers' leaf to the mean would remove the buffers,
  which we did not do since the path has 43 ps in hand. The loopback inputs follow at
  +94 ps.
- Top hold, +8.0 ps at FF in both modes. Scan links between neighbouring flops in the
  engine's multiplier and gradient ring (``u_engine.u_multiply.rr_low_q[6]`` into the scan
  input of ``rr_high_q[0]``), then the loopback registers' links and their SRAM write data,
  all at or just above the repair's 8 ps margin and most without a hold buffer. The
  loopback input hold of run 09c (+6.2 ps at ``lb_data[150]``) reads +13 ps and more now.
- Top shift setup is over 3 ns everywhere (``scan_en`` to the window registers, against
  5 ns of tester budget).

Flat timing of port paths
-------------------------

Flat timing (``make measure-flat``) counted port delays from the register nearest the mean
clock arrival over the whole flat design, the lanes' registers included, and only reported
port paths. The lanes' registers pull that mean early: at FF the old reference sat at
258.7 ps against a mean of 281.8 ps over the top's own registers. It now counts from the
mean over the top's own registers of each clock, as the sign-off's port-delay helper does
with the lanes as macros, in one session for each corner after the parasitics are read,
and it fails on any negative slack, port paths included. On the layouts of run 09c:

===================================================== ========== ======== ============
path                                                  before     after    sign-off 09c
===================================================== ========== ======== ============
``smp_data[25]`` to ``u_window.in_q[25]``, hold at FF -9.6 ps    +21.6 ps +20.3 ps
``lb_data[150]`` to its register, hold at FF          not read   +7.7 ps  +6.2 ps
``smp_valid`` to ``u_window.in_q[176]``, setup at SS  +64.7 ps   +31.9 ps +31.4 ps
between registers, setup at SS                        +12.3 ps   +12.3 ps
between registers, hold at FF                         +8.3 ps    +8.3 ps
===================================================== ========== ======== ============

The reference pins it picks differ by name from the sign-off's, which lie within 1.8 ps of
them in flat timing; hundreds of registers sit within a picosecond of the mean. On the
layout of run 10b flat timing passes at SS (+32.0 ps setup, +27.5 ps hold) and at FF
(+8.3 ps hold), port paths included. ``make measure-flat-port-fault`` runs the check with
the samples' minimum input delay at -100 ps, and it fails at FF with -78.4 ps of hold.

Lane input minimum in shift mode (run 10c, not kept)
----------------------------------------------------

Run 10c gave the lane's window and tap-bus inputs a 30 ps minimum input delay in shift
mode, as in the functional mode. The lane's partial sign-off read +14.0 ps of setup and
+8.5 ps of hold, with ``scan_in`` and ``rst_dsp_n`` now worst, which the tester can drive.
The top is synthesized on the lane's timing view, so the whole top was rebuilt, and its
partial sign-off failed setup at SS by 1.3 ps (four endpoints,
``u_engine.u_sequencer.state_q[3]`` to ``u_engine.u_coefficients.coefficient_im_q[4][12]``),
where the flow's timer read +11.6 ps. We kept the lane of run 09a and the top of run 10b.

Runs
----

==== ===== ======================================== ======== ======= ============ =================
run  level change                                   setup    hold    IR           from
==== ===== ======================================== ======== ======= ============ =================
10a  top   clk_obs in SLVT                          +13.1 ps +8.3 ps              flow timer
10b  top   10a and the shift-mode balance           +43.2 ps +8.0 ps 1.15%, 1.29% partial sign-off
10c  both  lane shift inputs at 30 ps, top rebuilt  -1.3 ps  +8.2 ps              partial sign-off
==== ===== ======================================== ======== ======= ============ =================

Run 10c's lane alone read +14.0 ps and +8.5 ps, and 0.25% IR drop. Its top's IR drop was not
run to the end, and nothing else of 10c was checked. Run 10a was not signed off.
