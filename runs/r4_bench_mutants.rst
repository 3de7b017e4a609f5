======================================
R4 Testbench, four-state runs, mutants
======================================

The testbench has three runs, ``workload``, ``sdh`` and ``ports``, written
from the specification and checked against the reference model. In the
sign-off command's two-state build they take 35 s together at
``NCO_WIDTH`` 32 (commit 6d8fe2a)::

    PASS  bench        8 of 8 items passed, 35 s
    figures: bench_trib_kbps=1.2972e+05

The first version of the partition had one clock gate per channel and
register group, 85 in a partition. Each gated clock is its own domain to the
simulator, and the same runs then took about 140 s. Sharing one gate per
group brought them to 29 s.

In four states the ``sdh`` run first failed on an unknown ALARM parity bit.
The cause was the reference model, whose mapper left a tributary's first V2
byte unknown on the bus. With the word started at zero all three runs pass
(31, 44 and 46 s).

The mutant check at the partition level (commit 1cccff1, ``-j 4``, 14 min)
caught 22 of 30 mutants over all modules, against a bar of 26, and failed::

    FAIL  mutants      1 of 2 items passed, 836 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

The survivors changed the loop state of odd channels (bank B read enables),
the leak's last steps, the NCO phase of a channel that is not live, an
unlisted ``P_INTEG`` address and one channel's recentre select. The bench
then got checks for each: every channel's first bit after a pass timed
against the model's recentre, zero integrators on unused channels, a
partition run at the largest leak step, recentres of single channels,
reads of the unlisted channel pages, one tributary per partition at +900
ppm so that S1 carries data, and each channel's strobes held to its wheel
slot. The top-level mutants first could not run, because the bench drove
the register port from inside a class, which the simulator does not
re-evaluate in the flattened design that the mutant check builds. The port
is now driven from a module process.

In the CI run on a clean clone (commit e86271f, under load) both levels
met their bars:

====== ================ ================ =========
Level  All modules      Control logic    Verdict
====== ================ ================ =========
part   27 of 30 (90%)   18 of 20 (90%)   pass
top    28 of 30 (93%)   16 of 20 (80%)   pass
====== ================ ================ =========

Survivors that remain at the partition level include deals accepted during
the clearing pass, which the top never sends, so no test at the top's ports
can reach it. The bench's three runs took 41 s together under that load,
against 35 s on a quiet machine.
