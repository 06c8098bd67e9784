Lane size and the choice of TAPS
================================

The first synthesis of the lane, alone, at SS with RVT and LVT cells and the 941 ps
clock, gave these counts (balanced goal, registers kept as written):

===== ======= ===== ========================
TAPS  cells   flops worst slack before repair
===== ======= ===== ========================
4     6,649   1,315 -11.3 ps
5     8,104   1,573 -18.4 ps
6     9,617   1,829 -3.3 ps
===== ======= ===== ========================

The plan estimated 24,000 cells a lane. No value in the accepted range comes near it,
and TAPS = 6 comes nearest, so the design uses 6 (26 tap sets). The lane was not padded.

The same synthesis dropped about 104 register bits a lane that are constant by the
construction of the Booth rows and the 3:2 tree, and three tree-sum bits that nothing
reads. Since the flow keeps every register as written, these would have become real
constant flops. The RTL now registers only bits that can change and are read:

===== =================== ===================
TAPS  cells before, after flops before, after
===== =================== ===================
4     6,806 -> 6,638      1,405 -> 1,310
5     8,291 -> 8,080      1,681 -> 1,568
6     9,779 -> 9,645      1,957 -> 1,824
===== =================== ===================

The worst stage at TAPS 6 is the product stage, 489 ps of logic before repair.
