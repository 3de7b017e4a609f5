========================================================
R6 Sign-off of the top's logic, timing, layout and decks
========================================================

The top was run through the sign-off command's logic, timing, layout and
deck checks on its routed layout, with the partition as a hardened block
read through its own views and GDS (``signoff run signoff/ceu_top.toml -j 6
--only logic,timing,layout,decks``, 17 minutes, layout of run R3 after the
``scan_en`` bound). The function group (bench, coverage, mutants, gate
simulation) was left out, because the testbench was being extended in the
same working tree.

Twenty-one checks passed. The one failure was the crossing check, which
found 258 crossings with no entry::

    FAIL  crossings    1 of 2 items passed, 34 s
            fail unlisted/func: 258 crossings with no [[crossing]] entry:
            core_rst_n (asynchronous) to u_rst_ctrl.u_core_rst_sync.u_sync.stage1 ...

The crossings of the specification's table (resets, Gray pointers,
handshake synchronizers, FIFO words and held register fields and read
data) were then listed with their schemes (commit feb5127), and the check
alone passed::

    PASS  crossings    10 of 10 items passed, 18 s

The figures of the run are given below.

=============================== ==================
Figure                          Value
=============================== ==================
setup slack, slow, func         +1.282 ns
hold slack, fast, func          +0.132 ns
clock latency of the top        3.342 ns
clock skew of the top           0.087 ns
port skew                       0.025 ns
outline                         4248.00 x 1357.02 um
placed cells, own               10,010
utilization                     85.0% (with the partitions)
power, workload                 112.7 mW (101.8 mW in the partitions)
static IR drop                  0.02% (0.29 mV)
router violations, DRC, LVS     0, 0, pass
=============================== ==================

The DRC run left out the kit's extra rules and the density rules, as a
release run does for a design of over 10,000 cells, and took the partition
and the SRAM as black boxes, the partition's own run having passed its full
deck (run R5). The slack is the top's own, with the partition timed by its
Liberty views; the flat timing of both levels is in run R3.

Not run here: bench, coverage, mutants and gate simulation (CI runs the
first three at every landing), and the levels and record checks, which
need whole runs of both levels.
