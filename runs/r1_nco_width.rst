==========================
R1 Size study of NCO_WIDTH
==========================

The partition was planned at about 16,000 cells with ``NCO_WIDTH`` at 28,
and the width may lie between 24 and 32. The partition RTL (after the clock
gates were shared by register group and the channel reads kept inside their
arrays) was synthesized at the slow corner with the flow's script, 4
threads, once at each width.

============== ========= =========== =====================
NCO_WIDTH      Cells     Registers   Worst slack (ns)
============== ========= =========== =====================
24             14,450    .           .
28             15,173    3,141       -0.518
32             15,955    3,297       -0.204
============== ========= =========== =====================

The slacks are synthesis's own estimate before any repair. Width 32 comes
nearest the planned 16,000 and was chosen (commit 6d8fe2a). At that width
the partition reaches 19,916 cells after the clock tree and repair (run R3),
so the whole design has 89,812 placed cells against the planned 74,000.
Nothing was padded or cut. An earlier netlist with one clock gate per
channel and register group had 10,245 cells at 28 bits, 9,652 at 24 and
10,801 at 32, which the shared gates and their load multiplexers changed.
