========================================
R3 Both levels routed to GDS, first time
========================================

Both levels were taken through the clock tree, repair, global routing,
antenna repair, detailed routing and fill to GDS with ``NCO_WIDTH`` at 32
(RTL at 6d8fe2a, flow at 74adf55). The partition's views were written from
the routed partition, one corner to a session, and the top was built on
them.

.. image:: img/ceu_part_routed.png
   :width: 400

Flow reports
============

The flow's final timing, per level, is given below.

============ ========== ========= ========== ========== ========= ======
Level        Setup WNS  TNS       Hold WNS   Router DRC Antennas  Cells
============ ========== ========= ========== ========== ========= ======
ceu_part     +1.202     0         +0.137     0          0         19,916
ceu_top      -0.731     -171.909  +0.135     0          0         10,148
============ ========== ========= ========== ========== ========= ======

The top's negative slack was in the flow's own mode, in which ``scan_en``
is left free so that shift paths get hold repair. Its paths ran from
``scan_en`` into the 268 ``tbus_clk`` and ``reg_clk`` registers, whose
input delay counts from ``core_clk``'s mean arrival (3.2 ns into the tree)
against the 8 ns crossing bound. Both sign-off modes hold ``scan_en``
constant. A bound of half the shift period on those paths, in the flow's
mode only (commit 1436055), took the top's routed setup slack to +0.551 ns
(TNS 0, hold +0.139 ns) and is what the figures below were measured on.

Project timing checks
=====================

``make timing-checks`` was run on these layouts. Flat timing of both
levels, each partition copy by its path, with parasitics scaled for max and
min RC:

====== ====== ========== ========== ==========
Mode   Corner Setup WNS  Hold WNS   TNS
====== ====== ========== ========== ==========
func   slow   +0.953     +0.286     0
func   fast   +2.973     +0.078     0
shift  slow   +5.338     +0.286     0
shift  fast   +7.061     +0.078     0
====== ====== ========== ========== ==========

Clock of ``core_clk`` on the flat design:

============================== ====== ====== ==========
Figure                         Slow   Fast   Limit
============================== ====== ====== ==========
insertion delay, latest        3.678  1.649  5.10
skew over all registers        0.362  0.197  0.70
top trunk to partition pin     2.053  0.915  2.40 budget
partition tree                 1.450  0.656  2.20 budget
inside a copy                  0.321  0.173  0.35 budget
between copies                 0.041  0.024  0.15 budget
top against partitions         0.051  0.062  0.20 budget
============================== ====== ====== ==========

The per-layer RC check failed. The table assumes a neighbour one track away
on both sides of every wire, and the routed partition is sparser::

    part   signal  Metal4   302018  21.4%   52.243   41.809  +25.0%  over
    part   signal  Metal5   345930  24.5%   59.507   45.995  +29.4%  over
    part   all     total   1482587 100.0%  256.476  222.735  +15.1%  over
    top    all     total    904084 100.0%  156.074  144.604   +7.9%  within

Before the ``scan_en`` bound, the margin check failed at the top's
placement stage, whose estimate (+0.598 less 0.30) was better than the
extracted -0.731 ns. With the bound every stage holds::

    top    detail_place     0.30     0.695        0.395      0.584   0.111  holds
    top    detail_route     0.05     0.551        0.501      0.584   0.000  holds

The RC miss is open in ``signoff/pending``.

Not run
=======

No whole sign-off run was made on these layouts, so IR drop, DRC, LVS,
power, gate simulation and the sign-off timing are not measured.
