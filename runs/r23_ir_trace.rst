========================================
R23 The top's static drop traced
========================================

Sign-off read the top's static drop as 0.026% on layout L12 (run R16) and
as 0.47% (VDD) and 0.50% (VSS, at ``u_part3``) on layout L16 (runs R21
and R22). This run traced the rise on the release's sign-off reports and
routed DEF, repeated the drop check with the rails fed where the chip
feeds the block, and tried a grid change on a copy of the routed DEF. The
release's databases were read and never changed, and every drop check ran
as ``signoff run ... --only ir`` at four threads on copies in this
worktree's build folder (about 2 minutes each).

Where the drop is
=================

``make ir-trace`` reads a sign-off run's voltage and current files with
the top's DEF (here with ``IR_TRACE_SIGNOFF`` set to the release's
sign-off folder). On L16 the whole drop lies along the TopMetal2 lanes over
the partitions, and it grows with the distance from one channel::

    net  straps to both edges lanes in rows         lane ends (um) pin shapes to both edges  other pin shapes
    VDD      21             4            17       51.32 to 4219.96         21             4  17 at x 3172.48 to 3194.24 (channel u_part2-u_part3)
    VSS      21             4            17       31.64 to 4200.28         21             4  17 at x 1053.76 to 1075.52 (channel u_part0-u_part1)
    net   worst %  worst mV       at   u_part0  u_part1  u_part2  u_part3   (mV at each partition)
    VDD    0.4688     5.630  u_part0     5.626    4.357    1.798    0.764
    VSS    0.4989     5.990  u_part3     0.768    2.000    4.663    5.987
    VSS  west edge of the rows 0.0, u_part0-u_part1 63.7, u_part1-u_part2 42.5, u_part2-u_part3 21.2, east edge of the rows 0.0
    VSS  row 724.34 um: ... u_part1-u_part2 2.659, u_part2-u_part3 1.322 ...

Each partition draws 21.2 mA per rail (25.47 mW at 1.20 V), and the lanes
carry it to the one channel of each rail that holds pin shapes: 63.7 mA
of VSS crosses into ``u_part1`` from the channel at x = 1064 um. The sum
of I·R along the middle VSS lane from ``u_part1`` to ``u_part3`` is
3.98 mV, against 3.99 mV between their drops. On L12 every lane carried
0.0 mA along its length and each partition read 0.13 mV (VSS) and 0.14 mV
(VDD).

Cause
=====

The grid did not get weaker. Both layouts have a lane of each rail every
64 um over the partitions, 8 um wide (18 on L12, whose partitions were
1,134 um tall, and 17 on L16), and every lane meets each of the
partition's 16 TopMetal1 straps of its rail with a TopVia2 array (288 per
partition and rail on L12, 272 on L16). Such an array carries 0.08 mA on
L16, so the connection to the partition pins is not the cause.

The measurement changed. Sign-off feeds a rail at its pin shapes as ideal
supplies. On L12 the pins were the 22 straps of each rail from edge to
edge, so every lane was an ideal supply along its whole length and the
drop held only the vias and the lower metals. Since run R18 (commit
8d48eb8) the partition abstract obstructs TopMetal2 between the lanes.
``pdngen`` then cuts the core grid's straps at each partition and keeps,
in the partition rows, only the pieces that stand on a TopMetal1 strap of
their own net. Those are the stubs in one channel per rail, and the pins
are made from them. The lanes that ``flow/top/power_grid.tcl`` draws
again whole are plain wires, not pins, and run from the first piece to
the last, so they stop 28 to 51 um inside the west and east edges. Only
the four straps of each rail in the south strip and the north margin
reach the edges and are pins there.

Fed where the chip feeds the block
==================================

The integration notes (section 3.2) have the chip's TopMetal2 meet the
block's straps at the west and east edges, and nowhere else.
``make ir-trace-edges`` feeds each rail at both ends of every strap that
reaches the edges. On L16 these are the four straps per rail, and the
lanes are then fed from them through the single TopMetal1 strap of each
rail in its channel::

    FAIL  ir           0 of 2 items passed, 114 s
            fail drop/VDD: 5.4673 % (at most 1.5), 65.6 mV at u_part0 (546.6, 744.66)
            fail drop/VSS: 5.1124 % (at most 1.5), 61.3 mV at u_part3 (3705, 744.66)
    VSS  56.6 on TopMetal1 at (1064.36, 192.78) in the channel u_part0-u_part1; ...

That is the drop that a chip which follows the integration notes sees on
release 1.0. It is over the top's 1.5% and over the specification's 3%
for the block.

Lane ends
=========

``scripts/grid_lane_ends.tcl`` carries each lane that stops short out to
0.96 um from the die edges, in its own corridor and on the lanes' own
wire. It is a proposal for the ECO stage and is not part of the flow.
It adds 68 TopMetal2 rectangles (17 lanes, two ends, two rails, 27 to
50 um long, 2,633 um in all), and no cell, via, pin or signal wire. It
keeps the pins, pin order and outline. ``make ir-trace-lanes`` applies it
to a copy of the routed DEF and feeds all 21 straps of each rail at both
edges::

    grid_lane_ends: 34 TopMetal2 lane ends of VDD carried to the die edges
    grid_lane_ends: 34 TopMetal2 lane ends of VSS carried to the die edges
    PASS  ir           2 of 2 items passed, 131 s
    VDD    0.3010     3.610  _06675_     1.413    2.649    2.609    1.294
    VSS    0.3017     3.620  _08289_     1.371    2.732    2.766    1.467

The worst points are now cells of the south strip near the middle of the
die, and the partitions read 1.3 to 2.8 mV. With the lane ends but the
default feed at the pin shapes, sign-off still reads 0.469% and 0.499%,
so the ECO's sign-off must name the feed points (``power.sources``) to
see the change.

The top's static drop of each layout and feed is given below.

============================================ ========= ========= ====================================
Layout and feed                              VDD (%)   VSS (%)   Worst point
============================================ ========= ========= ====================================
L12, pin shapes (run R16)                    0.026     0.023     clock buffers of the south strip
L16, pin shapes (runs R21, R22, repeated)    0.469     0.499     ``u_part0``, ``u_part3``
L16, both edges of the four edge straps      5.467     5.112     ``u_part0``, ``u_part3``
L16 with lane ends, both edges of all straps 0.301     0.302     south strip cells near x = 2,000 um
L16 with lane ends, pin shapes               0.469     0.499     ``u_part0``, ``u_part3``
============================================ ========= ========= ====================================

Checks of the trace
===================

``make ir-trace-fails`` runs the trace on copies of a sign-off folder
that lack the VSS current file, cut a VDD voltage row short or lack the
drop check, and each fails::

    missing-csv          ir_trace: FAIL, cannot run: build/ir_trace/cases/missing-csv/ir/VSS.current.csv: no such file
    short-row            ir_trace: FAIL, cannot run: build/ir_trace/cases/short-row/ir/VDD.voltage.csv:3: 5 fields
    no-ir-check          ir_trace: FAIL, cannot run: build/ir_trace/cases/no-ir-check/report.json: no ir check ('ir')
    ir-trace-fails: PASS, the trace fails on each bad input

Not run
=======

The lane ends were tried for the drop alone. DRC, LVS, fill, the fill
keep-out check and the antenna checks were not run on them, and the
top's TopMetal2 fill near the lane ends must be made again after the
change. L12 was not measured with the edge feed. The chip's own grid is
not modelled, and current density was not judged: the TopMetal1 strap
that feeds the lanes of L16 carries 56.6 mA (VSS) and 58.7 mA (VDD) on
6.56 um (8.6 and 8.9 mA/um), against the technology LEF's 15 mA/um.

The LEF's pins stay those of release 1.0 with the lane ends, since the
ECO keeps the pins. Pins along the whole lanes, as on L12, would change
the integrator's LEF and are left to a new layout. The north VDD pin is
2 um wide at 1309.00 to 1311.00 um, while the strap under it was moved
to 1309.34 to 1317.34 um (commit 460a35c).

A first version of ``make ir-trace-lanes`` named the partition abstract
as a prerequisite, so make rebuilt the partition in this worktree and
wrote its views through links into the release build folder. The files
written there (the partition's LEF, Liberty files, clock arrival files
and their logs, and the technology set-up) are byte for byte those of
the release, of the release's own views copy and of the committed
technology set-up, and only their dates changed. The target no longer
names either file, and the build folder holds copies, not links.

Release 1.1's ECO takes the lane ends as a stage of its own, and its
sign-off feeds each rail at both ends of every strap. DRC, LVS, the fill,
the fill keep-out check and both antenna checks passed on it, and the drop
read 0.31% per rail (runs R26 and R27).
