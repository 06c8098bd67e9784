Top clock tree and routing
==========================

The stock tree builder gave clk_obs 359 to 400 ps of insertion against the 350 ps limit,
and put the SRAMs on a macro tree of their own. The clock stage now builds the plan's
structure by hand: a one-buffer trunk from the east, a centre buffer, two pair buffers and
four column buffers to the eight lane clock pins, all placed, fixed and kept from
repairs; the SRAM clock pins are taken off before the tree and reconnected after through
leaf buffers beside their nearest register's leaf; clk_obs enters on the east edge at the
north strip's height and runs west on a hand-placed trunk to the west block.

From the flow's clock report after extraction at SS, from the clk_dsp port::

    lane pins 272.0 to 273.1 ps (H-tree mismatch 1.2 ps)
    latest clk_dsp sink 435.9 ps (limit 595)
    all clk_dsp sinks across the hierarchy within 32.5 ps (limit 100)
    top registers +1.2 to +19.3 ps from the lanes' mean sink
    SRAM clock pins 423 to 436 ps
    clk_obs 321 to 332 ps (limit 350), pclk 135 to 138 ps

================ ===================== ==================== ====== ========
stage            setup SS func / shift hold FF func / shift cells  overflow
================ ===================== ==================== ====== ========
placement        +29.9 / +3296 ps                           42,018
clock tree       +1.1 / +3054 ps       +8.6 / +8.1 ps       45,792
global route     +5.5 / +2751 ps       +8.9 / +8.9 ps       50,030 0
detailed route   +12.1 / +2778 ps      +8.1 / +8.1 ps       50,030 0, DRC 0
partial sign-off +17.0 ps              +8.2 ps
================ ===================== ==================== ====== ========

Two partial sign-off runs on earlier layouts failed hold by 2.2 and 10.6 ps on clk_obs to
clk_dsp synchronizer first stages in the shift mode, and by 1.2 ps from lane 7 to the DAC
register in func. The flow's timer and sign-off's differ by 50 to 60 ps at FF on the long
M6 and M7 clock trunks, so hold repair now adds margin at synchronizer first stages in
shift and at the DAC registers in func.

The plan's 245 ps from the root to a lane pin is missed (272 ps); the 595 ps total holds
with 159 ps to spare. Hold buffers are 5.7% of standard-cell area (limit 8%), SLVT 13.5%
of cells. Detailed routing needed a second pass over the east tap banks (249 markers,
then 0); stacked SRAMs now stand 0.2 um apart, since a 48 nm gap broke M4 spacing.
