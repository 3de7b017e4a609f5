======================================================
R8 RC calibration, partition tree bound and margins
======================================================

The per-layer RC table of the first routed runs came from the kit's
extraction rules, with a neighbour on both sides of every wire, and read
15.1% above extraction in the partition (R3). This run calibrated the
tables on extraction and relaid both levels seven times, each in about
2.5 minutes with ``make layout part-views``, followed by ``make checks``
on the routed DEFs and ``make timing-checks``. Every layout was judged on
the project's own checks. The seventh (commit e4203d7) passed all of them
and is the one taken to sign-off.

.. image:: img/ceu_part_routed.png
   :width: 400

Changes
=======

Each level now has its own table (``flow/tech/sg13g2/layer_rc_part.tcl``
and ``layer_rc_top.tcl``). A layer's capacitance is the least-squares fit
of the routed signal nets' extracted totals to their lengths. The fits
moved by up to 15% from one layout to the next with the same table (the
partition's Metal3 read 0.147 to 0.175 fF/um), while their statistical
error was near 1%. The table therefore takes the mean over every routed
layout kept in ``flow/tech/rc_fits``, six by the end.

With the calibrated tables the estimate before routing read 10.5% less
signal capacitance than extraction in the partition (5.3% at the top),
since the placement's wires are shorter than the routes. Its capacitance
per micron is now the value that matched extraction on the same nets at
the clock-repair stage.

At a skew bound of 0.25 ns, routing added 0.14 ns to the partition tree's
own skew, and the registers of a copy spread 0.402 ns against the plan's
0.35. The bound is now 0.15 ns.

The margin check then failed at one stage or another. The top's worst
path in the flow's own mode runs from ``scan_en`` into ``u_part0``, and a
repair at global routing slowed it, while the partition's extracted slack
fell up to 0.66 ns below its tree-stage estimate. The margins were set
from the largest need over the layouts: 0.60 ns at placement and 0.70 ns
at the tree stage.

Layouts
=======

The table below gives the project's checks on each layout (flat timing in
the functional mode, skew inside a partition copy at the slow corner, all in ns).

======= ======== ======================================== ========= ======== ======= =============================== =====================================
Layout  Commit   Change                                   Setup     Hold     Skew    RC correlation                  Margin check
======= ======== ======================================== ========= ======== ======= =============================== =====================================
L1      cf377b0  tables fitted on the layout of 8706e40   +1.197    +0.062   0.402   pass, worst 5.3%                pass
L2      8ac943d  partition tree bound 0.15 ns             +0.767    +0.084   0.227   top Metal4 +11.9%               partition tree stage needs 0.662
L3      320f8b9  tables averaged over three layouts       +1.004    +0.055   0.155   pass, worst 7.0%                top placement needs 0.322
L4      a446aa5  placement margin 0.40 ns                 +0.817    +0.046   0.150   pass, worst 7.2%                partition tree stage needs 0.412
L5      df16a0f  estimate before routing calibrated       +0.677    +0.056   0.164   partition Metal2, 3, 5 over     top placement 0.524, tree stage 0.313
L6      2b6031b  margins 0.60 and 0.70 ns                 +0.998    +0.052   0.160   partition Metal3 -10.4%         pass
L7      e4203d7  tables averaged over six layouts         +1.087    +0.136   0.141   pass, worst 7.0%                pass
======= ======== ======================================== ========= ======== ======= =============================== =====================================

Layout L7
=========

The flow's final reports::

    ceu_part  worst slack max 1.198  min 0.140  cells 20122  51% utilization
              DRT-0199 Number of violations = 0, ANT-0002 Found 0 net violations
    ceu_top   worst slack max 0.662  min 0.138  cells 9861
              DRT-0199 Number of violations = 0, ANT-0002 Found 0 net violations

The project's checks::

    scan-shift-part: PASS, chains 0 to 1 of 1648 1649 flops shift at their traced length
    scan-shift-top: PASS, chains 0 to 11 of 1648 1649 1648 1649 1648 1649 1648 1649 696 696 185 83 flops ...
    reset-xcheck-part: PASS, no control output unknown from the first edge of reset to 35.246 us
    reset-xcheck-top: PASS, no control output unknown from the first edge of reset to 26.524 us
    flat-timing: PASS, setup and hold met flat in every mode and corner, parasitics on every loaded net
    func   slow       1.087      0.000     0.286     0.000     1.087 u_part1>top      0.626 u_part2>top
    func   fast       2.994      0.000     0.136     0.000     2.994 u_part1>top      0.188 top>u_part2
    clock-check: PASS, insertion 3.567 ns within 5.1 ns and skew 0.181 ns within 0.7 ns at every corner
    rc-correlation: PASS, estimated wire capacitance within 10% of extraction at every level
    part   all           total          1480412 100.0%      220.288       226.552   -2.8%  within
    top    all           total           883050 100.0%      139.083       142.388   -2.3%  within
    margin-check: PASS, every stage's estimate less its margin is no better than the extracted slack

The clock split against the plan is given below.

============================== ======== ======== ==========
Figure                         Slow     Fast     Budget
============================== ======== ======== ==========
insertion delay, latest        3.567    1.636    5.10
skew over all registers        0.168    0.181    0.70
top trunk to partition pin     2.005    0.891    2.40
partition tree                 1.392    0.667    2.20
inside a copy                  0.141    0.131    0.35
============================== ======== ======== ==========

Open
====

The per-layer fit is not reproducible to better than about 15% between
layouts, so a later layout can again put one layer beyond 10% while the
level totals stay within 3 to 8%. The calibration is checked on each
layout by ``make timing-checks``, and a miss then goes into the pending
list with its figure.
