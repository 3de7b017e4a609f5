=====================================
Bankside-CEU technology set-up
=====================================

1 Set-up
========

Bankside-CEU was laid out on IHP SG13G2 with a technology set-up that a
script makes from the installed kit. The next blocks on this flow take the
same set-up. It consists of the cell lists, the layers of each level, the
track grid and a per-layer RC table for each level, all in Tcl that every
stage of the flow sources.

The script, ``flow/tech/make_tech.tcl``, reads the kit's slow Liberty, its
technology LEF and its extraction rules, and the RC fits kept in
``flow/tech/rc_fits``. It only removes or tightens: it bars cells, narrows
each level to its layers and sets the tracks on the cells' grid, and it
never adds a cell, a layer or a rule of its own. Every cell pattern that it
names must match a cell of the kit, and the layer names must be those of
the kit's seven routing layers, so a kit that renames a cell or a layer
stops the script. Its outputs are listed below.

=========================== ==============================================================
File                        Contents
=========================== ==============================================================
``cells.tcl``               do-not-use list, scan map, clock, hold, tie, port and fill cells
``layers.tcl``              signal, clock and grid layers of each level, pin layers, pitches
``tracks.tcl``              routing tracks of every layer
``layer_rc_part.tcl``       per-layer RC of the partition
``layer_rc_top.tcl``        per-layer RC of the top
``layer_rc.tcl``            wire RC of each level before routing
=========================== ==============================================================

The make targets of the set-up are given below.

=========================== ==============================================================
Target                      Does
=========================== ==============================================================
``make tech``               runs the script into ``build/tech``, again whenever the script,
                            a fit or a kit input changes
``make tech-check``         fails unless every file in ``build/tech`` equals its committed
                            copy in ``flow/tech/sg13g2``
``make tech-commit``        copies the rebuilt files into ``flow/tech/sg13g2``
=========================== ==============================================================

The flow reads only the rebuilt files. The committed copies are held to a
rebuild in two places: ``make tech-check`` compares them byte for byte,
and the ``[[rebuilt]]`` entry of both sign-off configurations makes the
sign-off command compare ``flow/tech/sg13g2/*.tcl`` with ``build/tech/*.tcl``
in every run. The tables of this note are generated only from a rebuilt
set-up that sign-off found equal to the committed one. A change to the
set-up is therefore made in the script or in the fits, followed by
``make tech-commit`` in the same commit.

2 Cell lists
============

2.1 Do not use
--------------

Synthesis, repair and the tree builder all take the same do-not-use list.
The delay cells are freed for hold repair alone, and the scan flops are
barred in synthesis only, since the scan swap after the floorplan puts
them in.

.. include:: tables/tech_dont_use.rst

2.2 Clock trees, hold repair and other lists
--------------------------------------------

The clock trees use the three largest plain buffers. Liberty's fanout limit
of 8 also binds clock nets on this kit, so no buffer of a tree drives more
than eight registers. Hold repair runs after the trees, at the clock
repair, global routing and detailed routing stages, with a margin of
0.10 ns at both corners, which hold into the SRAMs needs at the fast
corner.

.. include:: tables/tech_cell_lists.rst

3 Layers
========

3.1 Routing layers
------------------

The seven routing layers alternate in direction from a horizontal Metal1.
Metal1 carries only the cell rails. The partition routes its signals on
Metal2 to Metal5 and leaves TopMetal1 to its supply straps, which are its
supply pins. The top routes signals up to TopMetal1 and carries its supply
on TopMetal2. Tracks of Metal1 to Metal5 lie on the cells' grid of 0.48 um
across and 0.42 um up, so that pins are reached on track. TopMetal1 and
TopMetal2 take a pitch of twice their minimum width, offset by half a
pitch.

Global routing removes part of each layer's capacity, so that detailed
routing finds room for pin access on Metal2 and Metal3. The same shares
apply at both levels.

.. include:: tables/tech_layers.rst

3.2 Supply grid
---------------

The grid of each level is built by ``flow/part/power_grid.tcl`` and
``flow/top/power_grid.tcl``. Every width, gap and pitch is a whole number
of routing pitches of its layer, but for the one cut strap below:
TopMetal1 takes 2, 4 and 20 pitches, TopMetal2 2, 4 and 16, and the Metal5
straps over the SRAMs 4, 8 and 40. The straps are snapped to the tracks,
except the top's TopMetal2 straps, which are placed from the partitions'
lower edge so that they cross every partition in its lanes. The SRAMs' own supply pins run upright
on Metal4 and are joined by the Metal5 straps, which rise to TopMetal1. At
the top, TopMetal2 joins the partitions' TopMetal1 pins and the straps of
the south strip and the north margin. The TopMetal2 straps are 8 um wide,
over the 5 um above which the kit's rule TM2.bR asks 5 um of space beside
a line that runs alongside for more than 50 um. The strap that the core's
north edge cuts is therefore kept 5 um from the full straps on both sides
and widened only into the room between them (6 um on layout L23), and
``make wide-space`` checks the rule on the top's GDS, since the sign-off
DRC does not report this case (README, sign-off).

.. include:: tables/tech_power_grid.rst

3.3 Pins
--------

Signal pins stand on the die edge. The partition has all of its pins on
Metal4, on its south and north edges. The top has its Telecom Bus on
Metal3 on the west edge and every other signal pin on Metal4 on the south
and north edges. The supply pins are the partition's TopMetal1 straps and
both ends of each of the top's TopMetal2 straps, where the chip meets
them (``flow/top/power_grid.tcl``). Edges, places and layers are set in
``flow/part/plan.tcl``, ``flow/top/plan.tcl`` and the floorplans.

4 RC table
==========

4.1 Calibration
---------------

Resistance is that of the kit's plain wire, from its extraction rules.
Capacitance is calibrated on extraction. For each layer that carries at
least 2% of a level's routed signal wire, the RC correlation script
(``scripts/rc_correlation.py --fit-out``, run by ``make rc-calibrate``)
fits the extracted totals of the routed signal nets to their lengths, and
the table takes the mean of those fits over the layouts kept in
``flow/tech/rc_fits``. A single layout's fit moved by up to 15% from one
layout to the next while its statistical error was near 1%, which the mean
smooths (run R8). The other layers take the kit's value scaled by the
fitted layers' mean ratio of fit to kit. The estimate before routing reads
wire lengths from the placement, which are shorter than the routes, so its
capacitance per micron is the one that matched extraction on the same nets
at the clock-repair stage, for signal and clock nets apart.

``make rc-correlation`` judges each layer of each level that carries at
least 2% of the wire, and fails beyond 10%.

.. include:: tables/tech_rc.rst

.. include:: tables/tech_rc_fits.rst

A new layout is added to the fits with ``make rc-calibrate RC_COMMIT=...
RC_RUN=...`` followed by ``make tech-commit``. The check then runs on the
next layout, which the new table shapes.

The kit's extraction rules hold one nominal model. Sign-off scales the
extracted capacitance by 1.12 at the slow corner (max RC) and by 0.88 at
the fast one (min RC), and times the typical corner on the nominal model.
The flow scales each level's final extraction in the same way, with one
script (``flow/stages/scale_spef.py``), and every timing after it reads
the copy of its own corner: the final timing of each corner, the
partition's timing views, the flat timing, the hand-off views and the
margin check of section 5. Each corner is timed, and each view written,
in a session of its own. The router's nominal extraction holds about 3%
more wire capacitance than sign-off's on layout L19 (217.8 against
211.9 pF in the partition, 149.0 against 145.3 pF at the top), so the
flow's slow setup slack of the partition reads below sign-off's. The top's worst setup path in the flow starts at
``scan_en``, which the flow's constraints leave free and sign-off's
functional mode holds at 0. The table below sets the flow's figures of
layout L23 against sign-off's timing of the same layout (ns, run R44).
Sign-off's setup figures are the worse of the paths between registers
and those to the outputs.

=========== ================ ==================== ========== ==============
Slack       Partition, flow  Partition, sign-off  Top, flow  Top, sign-off
=========== ================ ==================== ========== ==============
slow setup  +1.039           +1.110               +0.444     +0.964
slow hold   +0.284           +0.275               +0.300     +0.320
fast setup  +2.924           +2.931               +2.555     +2.938
fast hold   +0.128           +0.129               +0.128     +0.133
=========== ================ ==================== ========== ==============

4.2 Fill
--------

The fill lies in the GDS alone, so the table is fitted to the unfilled
extraction that sign-off times. With each level's fill added to a copy of
its DEF as a grounded net, the upper bound, wire capacitance rose 12.6% at
both levels of layout L12 and the table read 11 to 24% low per layer
(worst top Metal4, -24.4%). The table does not take that in; the stage
margins carry the fill's loss of setup slack instead (section 5.1).

5 Stage margins
===============

5.1 Margins and their derivation
--------------------------------

Each stage from placement through routing repairs setup to a margin, so
that its estimated worst slack less the margin is no better than the
extracted slack of the finished layout at max RC, less an allowance for
the fill. The margins are held in ``flow/margins.tcl``. Placement is
estimated before the clock trees, the tree stage before the reset and
``scan_en`` nets are routed, global routing on its own routes, and
detailed routing on the extraction of its first routes with the global
routes of the nets that its repair touched. The final stage extracts the
routes again.

The fill allowance, ``margin(fill)``, is the largest loss of setup slack
of either level with its fill added as a grounded net, the upper bound,
timed at max RC (``make fill-extraction``). On layout L19 the top lost
up to 0.331 ns and the partition up to 0.085 ns, so the allowance is
0.34 ns. Since
every stage is held against the extracted slack less the allowance, the
routed stages keep it in hand.

A stage's need is its estimate less the extracted slack, plus the fill
allowance. Each margin is the largest need of either level on layout L19,
laid out with the earlier margins, plus 0.05 ns for the spread between
layouts, as the table below gives (ns). Placement and the tree keep 0.60 and 0.70 ns, above their derived
values, because their repair shapes the layout: with 0.48 and 0.45 ns the
partition finished at +0.893 ns and the top at +0.197 ns, and the check
failed at three stages.

======================= ================ ========== ======== ========
Stage                   Need, partition  Need, top  Derived  Margin
======================= ================ ========== ======== ========
detailed placement      0.429            0.089      0.48     0.60
clock tree              0.391            0.210      0.45     0.70
global routing          0.435            0.266      0.49     0.49
detailed routing        0.449            0.387      0.50     0.50
======================= ================ ========== ======== ========

One margin is not a setup margin. Hold repair keeps 0.10 ns at both
corners, since hold into the SRAMs missed at the fast corner with less.
The repair on the global routes keeps no slew or capacitance margin, since
the 20% once kept there was needed by no figure (run R17).

5.2 Margins on the final run
----------------------------

``make margin-check`` (``scripts/margin_check.py``) sets each stage's
estimate against the extracted slack and fails where the estimate less the
margin is better. It also fails on a final timing that was not read from
the extraction scaled to max RC at the slow corner and to min RC at the
fast one. On layout L23 the check passes at both levels, as the table
below gives (ns, run R44). The partition's rows are those of layout L20,
whose partition L23 keeps.

===================== ========== ========= ========= ========= ======
Stage                 Level      Estimate  Extracted Less fill Needs
===================== ========== ========= ========= ========= ======
detailed placement    partition  +1.113    +1.039    +0.699    0.414
detailed placement    top        +0.335    +0.444    +0.104    0.231
clock tree            partition  +1.075    +1.039    +0.699    0.376
clock tree            top        +0.385    +0.444    +0.104    0.281
global routing        partition  +1.119    +1.039    +0.699    0.420
global routing        top        +0.309    +0.444    +0.104    0.205
detailed routing      partition  +1.150    +1.039    +0.699    0.451
detailed routing      top        +0.505    +0.444    +0.104    0.401
===================== ========== ========= ========= ========= ======

The generated table below gives run R44 (layout L23).

.. include:: tables/tech_margins.rst
