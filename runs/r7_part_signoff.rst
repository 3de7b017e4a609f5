=========================================
R7 Second whole sign-off of the partition
=========================================

The partition was run through every check again, on the finished bench and
with its figures recorded (``signoff run signoff/ceu_part.toml -j 5
--record``, 40 minutes under load, commit e86271f). The figures went into
``runs/signoff.csv``, which the sign-off command wrote.

Twenty-seven checks passed, coverage among them. Two failed::

    FAIL  mutants      2 of 3 items passed, 2401 s
            fail pending/*: nothing fails under the pending row ceu_part:mutants: remove the row
    FAIL  gatesim      3 of 6 items passed, 1460 s
            fail final/test=workload: fails from seed2: BENCH FAIL channel 12 (partition 0
            channel 12, tributary 12) strobes during a reset or clearing pass, after: 0.000 us

The mutants themselves met both bars (survivors 0, 1, 16, 98 and 100 were
left). The failure was the pending row written before the new checks, which
was removed (commit bc55e76). The gate simulation failed only from one of
the random start states and only at time zero, where the bench sampled the
partition's output registers before the reset had acted. The bench now
judges no tributary output at time zero (commit 44d201c). Neither fix
touches the design, and neither has been through a whole run yet.

The figures of the run are given below.

=============================== ==================
Figure                          Value
=============================== ==================
setup slack, slow               +1.197 ns
hold slack, fast                +0.123 ns
power, workload                 25.4 mW
cell area                       356,232 um2
synthesized cells               15,951
wire length                     1.48 m
=============================== ==================
