========================================
R5 First whole sign-off of the partition
========================================

The partition was run through every check of the sign-off command on its
routed layout (``signoff run signoff/ceu_part.toml -j 4``, 30 minutes, RTL
at 918c604). The testbench was being extended for the mutant check in the
same working tree, so the function checks read an unfinished bench. Their
failures below come from that, not from the design, and are repeated on the
finished bench.

Layout, timing and decks passed::

    PASS  equiv        6 of 6 items passed, 50 s
    PASS  placement    3 of 3 items passed, 53 s
    PASS  crossings    2 of 2 items passed, 91 s
    PASS  electrical   19 of 19 items passed, 381 s
    PASS  slack        36 of 36 items passed, 382 s
    PASS  rtl          7 of 7 items passed, 453 s
    PASS  routing      6 of 6 items passed, 479 s
    PASS  lvs          11 of 11 items passed, 548 s
    PASS  clocks       10 of 10 items passed, 705 s
    PASS  ir           2 of 2 items passed, 1751 s
    PASS  drc          3 of 3 items passed, 1786 s

The figures of the run are given below.

=============================== ==================
Figure                          Value
=============================== ==================
setup slack, slow, func         +1.197 ns
hold slack, fast, func          +0.123 ns
clock latency, slow             1.448 ns
clock skew                      0.127 ns
clock slew at typical           56 ps
placed cells                    19,912
cell area                       356,232 um2
utilization                     51.1%
power, workload                 25.4 mW
static IR drop                  0.03% (0.38 mV)
router violations, DRC          0, 0
=============================== ==================

The function checks failed on the unfinished bench. The bench build broke on
a line being edited, and a random start state fired the top's fill-lag
assertion at time 0, before the reset had acted::

    fail final/test=ports: fails from seed2, ones: %Error: ceu_top.sv:410:
      Assertion failed in ceu_tb.dut.g_lag[2]: deal to partition 2 without a
      FIFO read 8 cycles before

The assertion was then held off while the raw core reset is low (commit
918c604). The record check failed because no figures had been recorded yet.
The IR drop is the partition's own, fed at its TopMetal1 pins, and the
top's share adds to it.
