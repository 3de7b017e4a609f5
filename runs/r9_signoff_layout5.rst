====================================================
R9 Whole sign-off runs on layout L5, both levels
====================================================

While the calibration of run R8 went on, both levels were given a whole
sign-off run on layout L5 (commit 115d5f7, layout of df16a0f), at the same
time and with five jobs each. The partition's run had ``--record``. They
were run to find what the final runs would meet, and L5 was later replaced
by L7 for the margin and RC figures (R8).

Partition
=========

The partition reached sign-off for the first time::

    PASS  bench        6 of 6 items passed, 208 s
    PASS  lvs          11 of 11 items passed, 752 s
    PASS  gatesim      6 of 6 items passed, 2132 s
    PASS  drc          3 of 3 items passed, 2303 s
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 2631 s
    SIGNOFF PASS ceu_part: 29 passed; not applicable: frozen, levels, goals, faults, record

The gate simulation from random starts, which failed in R7, passed. The
bench had judged the tributary outputs at the first clock edge (0.37 ns),
before the reset had acted on the random start state, and the guard of
commit 44d201c had covered only time zero. The bench now judges the outputs
only after the first edge that finds the reset asserted (commit 74b57a2).
A gate simulation of the earlier layout with that change passed 6 of 6
(``--only gatesim``) before this run.

Top
===

The top's run passed every check that finished but one::

    PASS  slack        45 of 45 items passed, 295 s
    PASS  clocks       22 of 22 items passed, 428 s
    PASS  gatesim      6 of 6 items passed, 529 s
    PASS  power        5 of 5 items passed, 548 s
    ERROR lvs          11 of 12 items passed, 658 s
            error inside/ceu_part: nothing shows that this macro is clean: give its SPICE as
            netlist, or give its gds and sign that off first
    PASS  ir           2 of 2 items passed, 766 s
    PASS  mutants      2 of 2 items passed, 3696 s

The top's LVS takes the partition as clean only from an earlier sign-off
run that passed DRC and LVS on the same GDS, and the partition's run was
still going. The final runs are therefore made one after the other.

The top has 9,861 cells of its own at L7, under the 10,000 above which the
kit's extra DRC rules may be left out, so they run. Their six parts had run
for over an hour on the 5.8 mm2 die under this load when the record was
written. The final run of the top allows for that.
