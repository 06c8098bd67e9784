Top static IR drop
==================

The top's whole sign-off run (05c) failed static IR drop on both rails, against the limit
of 1.5% of 0.7 V (10.5 mV)::

    FAIL  ir  drop/VDD: 2.9969 % (at most 1.5), 21 mV at u_lb_capture.gen_bank[1]
              drop/VSS: 2.6457 % (at most 1.5), 18.5 mV at u_lb_capture.gen_bank[2]

The three loopback SRAMs (fakeregfile_128x64) stand on the west edge of the die, and the
sign-off command counts 7.8 mW for each (its Liberty power and the 2 mW of the
requirements). Their supply pins run across them on M4 and met only the core grid's
straps, M5 and M6 every 5.4 um and M7 every 10.8 um, so each SRAM's current went up a
handful of straps. The sign-off configuration also fed each M9 strap under a bump at one
point, the bump's centre.

Each step below was judged by a partial sign-off (``--only ir,grid,routing,electrical,
slack,clocks``) on a rebuilt top. Setup is at SS in func, hold the worst at FF. The grid,
routing and clocks checks passed in 08c to 08f, electrical and slack in 08d to 08f; a
figure left out below was not kept from that run.

=== ============================================== ============== ============== ======== =======
run change                                         VDD            VSS            setup    hold
=== ============================================== ============== ============== ======== =======
05c whole run, before                              3.00%, 21 mV   2.65%, 18.5 mV -4.3 ps  +8.5 ps
08a macro grid over the SRAMs: M5 every 1.08 um,   2.42%          2.19%          +22.1 ps +7.4 ps
    M6 every 2.16 um, no halo
08b each M9 strap under a bump fed at 10 points    1.79%          1.58%
    1.6 um apart along the 16 um pad
08c M7 every 2.7 um over the SRAMs, joined to M8;  1.53%, 10.7 mV 1.31%          +19.5 ps +8.3 ps
    M6 straps there 0.416 um wide
08d core M7 every 5.4 um                           1.56%, 10.9 mV 1.21%, 8.5 mV  +2.0 ps  +8.0 ps
08e M8 and M9 straps 1.92 um wide, not 1.6         1.38%, 9.7 mV  1.00%, 7.0 mV  +19.2 ps +2.0 ps
08f 08e, and SRAM clock leaf buffers three rows    1.14%, 8.0 mV  1.00%, 7.0 mV  +16.0 ps +6.2 ps
    apart where they would share a rail
=== ============================================== ============== ============== ======== =======

The pad model (08b) is the bump array of the integration notes: 16 um bumps on a 25 um by
50 um array, VDD and VSS alternating, each rail's bumps 50 um apart, and a pad joins every
M9 strap of its rail that it covers over its whole length. One point at the bump's
centre had modelled a pad that touches each strap at one spot.

After 08c the worst VDD point sat in the 14.5 um pin channel east of the loopback SRAMs,
at a clock buffer of the SRAM clocks, where one M7 strap of each rail crossed the channel
(08c). Core M7 every 5.4 um (08d) lowered VSS by 0.1 point but not VDD: the worst point
moved to clk_memory_leaf_5 at (12.582, 95.31), and a map of the drop in 5 um by 10 um
tiles showed the whole channel between the loopback and DAC-capture SRAMs (x 10 to 25 um,
y 40 to 120 um) at 5 to 7 mV, against 3 mV or less everywhere else on the die. A drop
that is spread over a whole region comes from the wide straps between it and the bumps,
not from the rails under one cell. On top of it, the worst point itself was a pair of
SRAM clock leaf buffers in neighbouring rows that share one VDD rail
(``clk_memory_leaf_5`` and ``_6``, both BUFx24, 51 uW together), 1.7 to 1.8 mV below the rows
around them; in the placement of 08e, ``_3`` and ``_4`` and ``_7`` and ``_8`` shared a
rail so.

Two runs were built side by side from 08d. The first (08e) widened the M8 and M9 straps
from 1.6 to 1.92 um, under the rules' 2 um, so that each rail covers 30% of both layers
instead of 25%: the channel's drop fell by about a fifth, as the wider straps' resistance
does, and the worst VDD point moved to ``clk_memory_leaf_8`` at (12.204, 61.29), one of
the two buffers on a shared rail. The second (08f) also puts a memory leaf buffer that
would stand within two rows of another three rows from it: the worst VDD point is then
the loopback SRAM itself, 8.0 mV at ``u_lb_capture.gen_bank[1]`` (5.476, 80.496), and hold
came out 4 ps better than in 08e. 08f was kept::

    PASS  ir  drop/VDD: 1.1446 % (at most 1.5), 8.01 mV at u_lb_capture.gen_bank[1].u_bank.u_ram (5.476, 80.496)
              drop/VSS: 1.0017 % (at most 1.5), 7.01 mV at u_lb_capture.gen_bank[2].u_bank.u_ram (5.476, 46.128)

(The check printed FAIL only for the two pending rows of the drop, which had no miss
under them any more; they were removed.) In 08d to 08f the flow's own timer read +11.2,
+12.3 and +12.3 ps of setup after the ECO stage, so sign-off's figure lay 9 ps below it
to 7 ps above it on these layouts.
