===========================
Bankside-CEU release notes
===========================

1 Release 1.6
=============

Release 1.6 moves one TopMetal2 supply strap of the top, to keep the
kit's rule TM2.bR, and changes nothing else: no RTL, no constraint, no
cell, net or signal route. The partition is unchanged. The top's power
grid stage and the stages after it ran again with release 1.5's
floorplan, pin places and settings, and give layout L23: layout L22 with
that strap 6 um wide in place of 8 um.

The figures of this section come from run R44, the record run of layout
L23 (``make signoff SIGNOFF_ARGS=--record`` at commit e620483 on the
project's own build, 47 min 15 s), which gave SIGNOFF PASS for
``ceu_part`` (30 checks) and ``ceu_top`` (31 checks), with every project
script passing, ``make wide-space`` among them, and releases 1.0 and 1.1
rebuilt equal.

Release 1.6 is **signed off** by the release run R45, ``make signoff
SIGNOFF_ARGS=--release`` on a clean clone of commit e9fb9b8 with an empty
build folder (59 min 20 s). It gave SIGNOFF PASS for ``ceu_part`` (31
checks) and ``ceu_top`` (32 checks) under the release bars, every project
script passed, ``make wide-space`` among them, and releases 1.0 and 1.1
rebuilt equal to their records. Its layout is L23 byte for byte (the
routed DEFs have the digests that run record R44 gives). Commits 33f6881
and e9fb9b8, after R44, correct the wide-line space check and the
documents; the check gives the same result on L22 and L23 in both forms
(section 1.1). CI (``bash .ci/run`` on a clean clone with an empty
``HOME``) passed in 18 min 49 s at commit e9fb9b8. The commits after
e9fb9b8 change documents and run records only.

1.1 Fault fixed
---------------

The fault is given below by its name on a clean checkout of commit
36c9b48, with the fix (commit e620483) and its check (commit 1d74fbe).

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Fault of release 1.5
     - Fix
     - Check
   * - ``ceu_top:drc:rule/TM2.bR: 1 of 'Min. space beside a line wider
       than 5.0 um, over a run of more than 50.0 um, is 5.0 um' at
       (2063.52, 1305.84) in ceu_top``. The VSS strap that the core's
       north edge cuts stood from y = 1307.34 to 1315.34 um, 3 um above
       the 8 um VSS strap that ends at 1304.34 um, over the block's whole
       width. Sign-off's DRC did not report it
     - the power grid stage keeps a cut strap 5 um from the full straps
       below and above it and widens it only into the room between them.
       The strap now runs from 1309.34 to 1315.34 um, 5.00 um from the
       VSS strap below and the VDD strap above (``flow/top/power_grid.tcl``)
     - ``make wide-space`` on the top's GDS, in ``make checks``: one
       marker at (2063.52, 1305.84), space 3.00 um, on layout L22; none
       on L23 (run R44). ``make wide-space-fails`` in CI

Sign-off's DRC, which runs the kit's deck, passes both layouts. So do
the deck's TopMetal2 rules run alone (``run_drc.py`` with the table ``topmetal2``,
the recommended rules on), in deep and in flat mode, on layout L22. Its
TM2.bR is a separation check between TopMetal2 and its own wide part;
the same construct, run on the small layouts of ``make
wide-space-fails``, reports a narrow bar beside a wide one but neither
two wide bars 3 um apart nor a notch of 3 um. ``scripts/wide_space.py``
merges TopMetal2, takes the wide part by an opening of half the width,
and reports every pair of facing edges closer than 5 um, between shapes
or in a notch, where the part of an edge that bounds a wide part runs
alongside the other edge for more than 50 um. It fails on three small
layouts that break the rule and on a missing file, and passes four that
keep it (``make wide-space-fails``).

1.2 Layout
----------

The routed DEF of the top differs from layout L22's in the strap and its
two pin shapes alone, and its components, nets and signal routes are the
same line for line. The partition's routed DEF is L22's byte for byte.
The two DEFs have these digests (SHA-256), given in run record R44::

    8624865ea6aeebaa7a4c2efd1d7b5becb328677be4ff564d2a7d8aff06e5cebd  build/part/13_final.def
    243b8eb6b304e850070a1dc7097a9fc4b02e3596a16adcd3c7299ef60628067a  build/top/13_final.def

The top's feed points for sign-off's drop check move with the two pin
shapes, from y = 1311.34 to 1312.34 um (``make supply-sources-commit``).

1.3 Figures
-----------

Every figure that sign-off records (``runs/signoff.csv``) is the same in
run R44 as in release 1.5's record run R42, at both levels, and so are
the flat timing, clock, margin, spare, scan and drop figures of the
project's scripts. The main ones are below (slow corner unless stated).

======================================= ================================
Figure                                  Releases 1.5 and 1.6
======================================= ================================
top setup slack, worst mode and corner  +0.964 ns
top hold slack, fast corner             +0.133 ns
partition setup and hold slack          +1.110 ns, +0.129 ns
flat setup, slow corner                 +0.829 ns
flat hold, fast corner                  +0.052 ns
clock insertion and skew                3.737 ns, 0.310 ns
static drop, top, worst rail            0.179%
power at the workload, partition, top   19.64 mW, 84.79 mW
======================================= ================================

The twelve bench runs took 68 s in the partition's sign-off and 90 s in
the top's (74 s and 91 s in run R42).

1.4 Runs
--------

====== =============================================================================
Run    Content
====== =============================================================================
R44    the record run of layout L23, with ``make wide-space`` on L22 and L23
R45    the release run
====== =============================================================================

1.5 Views
---------

The partition's views are those of release 1.5: LEF, Liberty, netlists
and SDC byte for byte, the GDS with the same cells and shapes, and the GDS
and SPEF files differing only in their dates. The top's Liberty,
netlists and SDC are byte for byte release 1.5's, and its SPEF files
differ only in their dates. Its LEF differs in the two pin shapes of the
strap, and its GDS in that strap's band from 1307.34 to 1309.34 um. Both
levels were compared with release 1.5's views rebuilt from commit
36c9b48 (integration notes, section 2). The chip can take release 1.6's
top LEF in place of release 1.5's with no change to its signal routes.

1.6 Open items
--------------

* The project checks the kit's wide-line space rule on TopMetal2 only.
  The kit's deck builds its wide-line rules of Metal1 to Metal5 (M1.e,
  M1.f, Mn.e and Mn.f) with the same separation check as TM2.bR, so two
  wide lines too close on those metals may go unreported as well. A probe
  of ``scripts/wide_space.py`` with Mn.e's values (0.24 um beside a line
  wider than 0.39 um over more than 1 um) on layout L23's top GDS,
  partitions included, found no marker on Metal4 (185 s) or Metal5 (575
  s). On Metal2 and Metal3 it did not finish within its 50 min limit, and
  Metal1 (M1.e) and the .f rules were not probed, so those stay
  unchecked. The probe is not part of ``make signoff``.
* The open items of release 1.5 (section 2.6) stand, since release 1.6
  changes no RTL, bench or other layout.

2 Release 1.5
=============

Release 1.5 fixes one fault of release 1.4's recentre rule, in the top's
TU pointer interpreter, and adds no feature. The partition is unchanged,
and the top is laid out again by a new run from release 1.4's floorplan,
pin places and settings. The layout is L22: the partition of L20 and a
new top.

The figures of this section come from run R42, the record run of layout
L22 (``make signoff SIGNOFF_ARGS=--record`` at commit 04cce80, 48 min),
which gave SIGNOFF PASS for ``ceu_part`` (30 checks) and ``ceu_top``
(31 checks), with every project script passing and releases 1.0 and 1.1
rebuilt equal.

Release 1.5 is **signed off** by the release run R43, ``make signoff
SIGNOFF_ARGS=--release`` on a clean clone of commit 3c06afa with an empty
build folder (47 min 12 s). It gave SIGNOFF PASS for ``ceu_part`` (31
checks) and ``ceu_top`` (32 checks) under the release bars, every project
script passed, and releases 1.0 and 1.1 rebuilt equal to their records.
Its layout is L22 byte for byte (the routed DEFs have the digests that
run record R42 gives). CI (``bash .ci/run`` on a clean clone with an
empty ``HOME``) passed in 16 min 9 s at commit a6d1024. The commits after
3c06afa change documents and run records only.

2.1 Fault fixed
---------------

The fault is given below with the fix (commit 02c38e3). The bench run
``first_v2`` holds a step for it, which fails on release 1.4 and passes
on release 1.5 in two and four states (run R42).

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Fault of release 1.4
     - Fix
     - Step of ``first_v2``
   * - Eight steps of a tributary's count with no V2 of the tributary
       between them brought the count back to the entry's copy, so the
       entry counted as current and no V2 decided a recentre. While
       ``tbus_clk`` is stopped no V2 comes, and six ``P_MODE`` writes 0.5
       ms apart, the frame found and the phase confirmed after the clock
       resumes made eight steps, so the written partition never came back
     - a flag for each tributary marks its pointer entry current. Every
       path event of its path and every acknowledge of a ``P_MODE`` write
       of its partition clears it, and only a V2 that decides a recentre
       sets it (specification, section 3.1, and interface, section 7.2)
     - stopped clock

The ports now behave as below where release 1.4 differed.

* No number of path events and ``P_MODE`` writes before a tributary's
  next V2 leaves its channel silent, whether ``tbus_clk`` runs or is
  stopped between them. Each channel of a written partition is live again
  at the V5 after its tributary's first agreeing V2 after the acknowledge,
  or after the confirmed phase where the writes meet LOF. In the step the
  last channel was live 997.0 us after the clock resumed.
* Bits 29 to 31 of each pointer entry are no longer written and stay at
  zero, which ``TU_STATUS`` does not show.

The cases of F2 and F4 and both faults of release 1.4 still pass (runs
``jump_phase`` and ``lof_adjust``, and the first two steps of
``first_v2``), and no existing step was changed.

2.2 Layout
----------

The top is laid out again with every stage, setting, margin and pin
place of layout L21. On L22 every stage's estimate less its margin is no
better than the extracted slack less the fill allowance at both levels.
The top's largest need is 0.401 ns against 0.50 at detailed routing (run
R42).

2.3 Figures
-----------

The main figures of release 1.5 (run R42) are set against release 1.4's
record run R40 below, at the slow corner unless stated.

======================================= ================ ================
Figure                                  Release 1.4      Release 1.5
======================================= ================ ================
top setup slack, worst mode and corner  +1.015 ns        +0.964 ns
top hold slack, fast corner             +0.127 ns        +0.133 ns
partition setup slack                   +1.110 ns        +1.110 ns
partition hold slack, fast corner       +0.129 ns        +0.129 ns
flat setup, slow corner                 +0.828 ns        +0.829 ns
flat hold, fast corner                  +0.129 ns        +0.052 ns
flat setup and hold, typical corner     +2.157, +0.223   +2.095, +0.140
clock insertion, latest                 3.703 ns         3.737 ns
clock skew over all registers           0.255 ns         0.310 ns
top cells at synthesis                  6,681            7,046
top cells placed                        10,336           10,465
top cell area (um2)                     193,225          201,524
static drop, top, worst rail            0.179%           0.179%
power at the workload, partition        19.64 mW         19.64 mW
power at the workload, top              84.30 mW         84.79 mW
sustained DS1 throughput                129,602 kbit/s   129,602 kbit/s
======================================= ================ ================

The partition's layout, views and other figures are those of release 1.4.
The top's worst setup is still the output path from ``u_part0/scan_out[1]``
to ``scan_out[1]``, and its worst path between registers runs from
``u_dealer.cfg_acknowledge[0]`` to the register port's read data (+1.285
ns). The flat hold slack at the fast corner falls to +0.052 ns on the
output path from ``u_dealer.out_cfg_wdata[71]`` to ``scan_out[8]``, the
last flop of one of the top's own chains, which the new flops lengthen
from 726 to 761 flops. The same five mutants survive in the partition and
two at the top.

2.4 Runs
--------

The runs of release 1.5 are listed below, with their records in
``runs/``.

====== =============================================================================
Run    Content
====== =============================================================================
R42    the stopped-clock step of ``first_v2`` on releases 1.4 and 1.5, and the
       record run of layout L22
R43    the release run
====== =============================================================================

2.5 Views
---------

The partition's LEF, Liberty, netlists and SDC are byte for byte those
of release 1.4, and its GDS and SPEF files differ only in the dates they
carry. The top's views change with layout L22. Its LEF keeps release
1.4's outline, obstructions and the place and shape of all 291 pins, and
only the antenna figures of 141 signal pins differ, so the chip can take
release 1.5's top LEF in place of release 1.4's with no change to its
routes. Both levels were compared with release 1.4's views rebuilt from
its commit 8dd22d9 (integration notes, section 2).

2.6 Open items
--------------

* Known issue, found after the release and fixed in release 1.6 (section
  1.1): ``ceu_top:drc:rule/TM2.bR: 1 of 'Min. space beside a line wider
  than 5.0 um, over a run of more than 50.0 um, is 5.0 um' at (2063.52,
  1305.84) in ceu_top``. Layout L22's top breaks the kit's rule TM2.bR
  with a gap of 3.00 um between two VSS straps of its north margin, which
  runs R42 and R43 did not report. Releases 1.2 to 1.4 were built by the
  same power grid stage and feed that strap at the same height (y =
  1311.34 um in their feed points), so layouts L19 to L21 very likely hold
  the same gap; they were not checked.
* The sign-off bench takes at most 12 runs, so the faults of releases 1.4
  and 1.5 share ``first_v2``. The SONET form of the stopped clock, where a
  partition spans two paths, and a V2 row cut short by the stop are not
  in the sign-off bench. The cut row was run once on release 1.4, where
  six writes left silent the channels whose V2 came before the stop, and
  on release 1.5, where every channel came back (run R42). Release 1.4's
  SONET case of its fault 1 and its path pointer jump case of fault 2
  stay out of the sign-off bench as well.
* No step makes F6's own case of eight ``P_MODE`` writes within 0.5 ms,
  which the interface still excludes (design review, section 5).
* The twelve bench runs take 74 s in the partition's sign-off and 91 s
  in the top's, over the command's advice of 40 s (run R42).
* No run covers the bar on H4 before the first container start of the
  new pointer after a path event (design review, section 5, G3).
* Fault G2 of the design review, section 5, stays open as stated in the
  interface.
* The open items of release 1.2 (section 5.7) stand where releases 1.3
  to 1.5 do not change them: the power aim of 30%, the ungated registers
  of ``tbus_clk`` and ``reg_clk`` (K5), the partition's proof against
  release 1.1 without an answer, the same five and two surviving mutants,
  the branch of ``ceu_just`` line 141 not covered, the duty of the top's
  gates, scan capture patterns, glitch power and the fill extracted only
  as a grounded net.

3 Release 1.4
=============

Release 1.4 fixes two faults of release 1.3's recentre rule after a path
event, both in the top's TU pointer interpreter, and adds no feature. The
partition is unchanged, and the top is laid out again from the same
floorplan with its pins at release 1.3's places. The layout is L21: the
partition of L20 and a new top.

The figures of this section come from run R40, the record run of layout
L21 (``make signoff SIGNOFF_ARGS=--record`` at commit f058559, 41 min 36
s), which gave SIGNOFF PASS for ``ceu_part`` (30 checks) and ``ceu_top``
(31 checks), with every project script passing and releases 1.0 and 1.1
rebuilt equal.

Release 1.4 is **signed off** by the release run R41, ``make signoff
SIGNOFF_ARGS=--release`` on a clean clone of commit 7117538 with an empty
build folder (43 min 9 s). It gave SIGNOFF PASS for ``ceu_part`` (31
checks) and ``ceu_top`` (32 checks) under the release bars, every project
script passed, and releases 1.0 and 1.1 rebuilt equal to their records.
Its layout is L21 byte for byte (the routed DEFs have the digests of run
R40's build). CI (``bash .ci/run`` on a clean clone with an empty
``HOME``) passed in 15 min 19 s at commit 649f055 and in 14 min 27 s at
commit 411f0c4. The commits after
7117538 change documents, run records, the generated tables and their
default run, and one comment of ``ceu_tu_ptr``, after which synthesis
writes the same netlist byte for byte.

3.1 Faults fixed
----------------

The faults are listed below with the fix (commit 3a5b861). The bench run
``first_v2`` holds a step for each. It fails on release 1.3 and passes on
release 1.4 in two and four states (run R40).

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Fault of release 1.3
     - Fix
     - Step of ``first_v2``
   * - After eight steps of a path's count with no deciding V2 between
       them, such as seven losses of frame four frames apart, no V2
       decided a recentre and every channel of the path stayed held
     - a stale V2 that decides nothing writes the byte's sum less one
       into the pointer entry, so the entry stays stale and counts from
       that V2 (specification, section 3.1, and interface, section 7.2)
     - LOF burst
   * - A first V2 after a ``P_MODE`` write or a path event that carried an
       increment or a decrement decided nothing, so the channel came live
       a multiframe later, after more than 1 ms following a ``P_MODE``
       write
     - a word that is exactly the active pointer with its five I bits, or
       its five D bits, inverted agrees with a stale entry, and the
       adjustment is taken with the recentre (interface, section 6.3)
     - first adjustment

The ports now behave as below where release 1.3 differed.

* After a ``P_MODE`` write of the block's mode every channel of the
  partition is live again within two multiframes (1 ms) of the
  acknowledge, 5 us more for an increment at the last pointer, as in
  release 1.2. Where the first V2 carries an increment or a decrement with
  a bit error it decides nothing, and the channel is live again within
  three multiframes (1.5 ms), as every adjusting first V2 was in release
  1.3 (interface, section 7.2). The step measured 995.0 us and 1,315.5 us.
* After LOF, a path pointer jump or an exit of the path from LOP or AIS,
  the first V2 after the confirmed phase that carries an exact increment
  or decrement of the active pointer decides the recentre.
* A stale entry turns current again after eight steps with no V2 of the
  tributary since a V2 that decided a recentre or found it current, or
  after seven since a V2 that decided nothing (specification, section
  3.1).
* A V2 after a path event that decides nothing drops a pending recentre
  and leaves the channel held, as in release 1.3 (interface, section 6.3).

The cases of F2 and F4 still pass (runs ``jump_phase`` and
``lof_adjust``), and no existing step was changed.

3.2 Layout
----------

The top's Telecom Bus, register and test pins are placed from the places
that layout L20 gives them (``flow/top/pin_places.tcl``, generated by
``scripts/pin_places.py`` from L20's routed DEF, commit 4f60f83), in
place of the pin placer, which moved most of them on the changed netlist.
Every other stage, setting and margin is release 1.3's. On L21 every
stage's estimate less its margin is no better than the extracted slack
less the fill allowance at both levels. The top's largest need is 0.402
ns against 0.60 at detailed placement (run R40).

3.3 Figures
-----------

The main figures of release 1.4 (run R40) are set against release 1.3's
record run R38 below, at the slow corner unless stated.

======================================= ================ ================
Figure                                  Release 1.3      Release 1.4
======================================= ================ ================
top setup slack, worst mode and corner  +0.994 ns        +1.015 ns
top hold slack, fast corner             +0.135 ns        +0.127 ns
partition setup slack                   +1.110 ns        +1.110 ns
partition hold slack, fast corner       +0.129 ns        +0.129 ns
flat setup, slow corner                 +0.889 ns        +0.828 ns
flat hold, fast corner                  +0.110 ns        +0.129 ns
flat setup and hold, typical corner     +2.256, +0.223   +2.157, +0.223
clock insertion, latest                 3.704 ns         3.703 ns
clock skew over all registers           0.252 ns         0.255 ns
top cells at synthesis                  6,664            6,681
top cells placed                        10,510           10,336
top cell area (um2)                     192,718          193,225
static drop, top, worst rail            0.179%           0.179%
power at the workload, partition        19.64 mW         19.64 mW
power at the workload, top              84.30 mW         84.30 mW
sustained DS1 throughput                129,607 kbit/s   129,602 kbit/s
======================================= ================ ================

The partition's layout, views and other figures are those of release 1.3.
The top's worst setup is now the output path from ``u_part0/scan_out[1]``
to ``scan_out[1]``, and its worst path between registers runs from the
core reset synchronizer to ``u_part0/core_rst_n`` (+1.086 ns). The same
five mutants survive in the partition and two at the top.

3.4 Runs
--------

The runs of release 1.4 are listed below, with their records in
``runs/``.

====== =============================================================================
Run    Content
====== =============================================================================
R40    the bench run ``first_v2`` on releases 1.3 and 1.4, and the record run of
       layout L21
R41    the release run
====== =============================================================================

3.5 Views
---------

The partition's views are byte for byte those of release 1.3. The top's
views change with layout L21. Its LEF keeps release 1.3's outline,
obstructions and the place and shape of all 291 pins, and only the pins'
antenna figures differ, so the chip can take release 1.4's top LEF in
place of release 1.3's with no change to its routes (integration notes,
section 3).

3.6 Open items
--------------

* The sign-off bench takes at most 12 runs, so both faults share
  ``first_v2``. The SONET form of the fault 1 case (four missing pulses
  at STS-1 pointer 350) and a path pointer jump as the path event of
  fault 2 are not in the sign-off bench. Both were written as runs of
  their own on a branch that was not merged, where each failed on release
  1.3 and passed on release 1.4's RTL.
* The twelve bench runs take 61 s together in sign-off, over the
  command's advice of 40 s (run R40).
* No run covers the bar on H4 before the first container start of the
  new pointer after a path event (design review, section 5, G3).
* Fault G2 of the design review, section 5, stays open as stated in the
  interface.
* The open items of release 1.2 (section 5.7) stand where releases 1.3
  and 1.4 do not change them: the power aim of 30%, the ungated registers
  of ``tbus_clk`` and ``reg_clk`` (K5), the partition's proof against
  release 1.1 without an answer, the same five and two surviving mutants,
  the branch of ``ceu_just`` line 141 not covered, the duty of the top's
  gates, scan capture patterns, glitch power and the fill extracted only
  as a grounded net.

4 Release 1.3
=============

Release 1.3 fixes four faults at the ports of release 1.2 and judges the
flow's stage margins and the partition's corner views against the
extraction scaled as sign-off scales it. Both levels are laid out again
as layout L20 from the same floorplan, and no feature is added.

The figures of this section come from run R38, the record run of layout
L20 (``make signoff SIGNOFF_ARGS=--record`` at commit 99e1f92, 55 min 12
s), which gave SIGNOFF PASS for ``ceu_part`` (30 checks) and ``ceu_top``
(31 checks), with every project script passing and releases 1.0 and 1.1
rebuilt equal.

Release 1.3 is **signed off** by the release run R39, ``make signoff
SIGNOFF_ARGS=--release`` on a clean clone of commit a389f70 with an empty
build folder (54 min 58 s). It gave SIGNOFF PASS for ``ceu_part`` (31
checks) and ``ceu_top`` (32 checks) under the release bars, every project
script passed, and releases 1.0 and 1.1 rebuilt equal to their records.
Its layout is L20 byte for byte (the routed DEFs have the digests of run
R38's build). CI (``bash .ci/run`` on a clean clone with an empty
``HOME``) passed in 20 min 40 s at commit 09a0060, run beside the release
run, and in 12 min 6 s at commit 8a729c8. The commits after a389f70
change documents, run records, the generated tables and their default run
only.

4.1 Faults fixed
----------------

The faults are listed below with the bench run that fails on release 1.2
and passes on release 1.3, in two and four states (run R36), and the
commits that fixed them.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Fault of release 1.2
     - Fix
     - Run, commits
   * - A register read racing a core reset was acknowledged during the
       reset with ``reg_rdata`` 0, for ``ID``, ``TU_STATUS`` and the
       partitions' registers
     - the core's read data has no core reset, so an acknowledge already
       in the ``reg_clk`` synchronizer carries the data read before the
       reset (interface, section 7.1)
     - ``reset_read``, f66d974
   * - A pointer word whose new data flag had one bit wrong counted as
       invalid, at the TU-12 or VT1.5 and at the path
     - the flag is normal or enabled when three of its four bits match
       (specification, section 2.1), in the top and in the reference model
     - ``ndf_flag``, 3724cc1
   * - A TU pointer adjustment at a V2 in LOF or in the AIS after it left
       the channel one byte off for three multiframes (design review,
       section 5, F4)
     - after a path event a recentre is decided only at a V2 that agrees
       with the active pointer or gives a new one, and the channel stays
       held until then (specification, section 3.1, and interface,
       section 6.5)
     - ``lof_adjust``, 5da6706
   * - A path pointer jump that moved the multiframe phase recentred some
       tributaries at J2, Z6 or Z7 (F2)
     - a jump or an exit of the path from LOP or AIS starts the phase
       check of LOF, and no V2 decides a recentre until it ends; the
       channels are held from the event as before (specification, section
       2.2, and interface, section 6.5)
     - ``jump_phase``, 5da6706

The fixes change what the ports do in three more cases, which the
interface states. A first V2 after a ``P_MODE`` write that carries an
increment or a decrement no longer decides the recentre, so the channel
is live again within three multiframes (1.5 ms) in place of two
(section 7.2). The recentre after a path pointer jump or an exit from LOP
or AIS comes two to three frames and up to one multiframe later than in
release 1.2. After a LOF in which a tributary's source adjusted, its
channel stays held until the third equal word of the new pointer.

Two steps of the bench's existing runs rested on the behaviour that the
fixes remove. The rate wait of the ``sdh`` run allows eight frames more
for the phase check, and the kept-again step of ``recentre_e1`` repeats
its H4 after the phase is confirmed (commit b470839, run R36). Their
checks are unchanged.

4.2 Flow
--------

The flow's final timing, the margin check and the partition's views read
the routed extraction scaled by 1.12 at the slow corner and 0.88 at the
fast one, as sign-off and the flat timing scale it, each corner in a
session of its own (technology set-up, section 4.1). The margins of
global and detailed routing and the fill allowance were derived again
from that reference (run R37). The table below gives them in ns.

============== ============ ============
Margin         Release 1.2  Release 1.3
============== ============ ============
detail_place   0.60         0.60
clock_tree     0.70         0.70
global_route   0.21         0.49
detail_route   0.16         0.50
fill           0.11         0.34
hold           0.10         0.10
============== ============ ============

On layout L20 every stage's estimate less its margin is no better than
the extracted slack less the fill allowance, at both levels (run R38).
The partition's least need is 0.376 ns against 0.70 at the tree, and the
most 0.451 against 0.50 at detailed routing. The top's most is 0.391
against 0.50 at detailed routing.

The crossing entry of ``u_rst_ctrl.tbus_ready`` in the top's sign-off
configuration gives its own reason, the Telecom Bus reset indication
synchronized into ``core_clk`` (commit 39c58c9).

4.3 Figures
-----------

The main figures of release 1.3 (run R38) are set against release 1.2's
release run R35 below, at the slow corner unless stated.

======================================= ================ ================
Figure                                  Release 1.2      Release 1.3
======================================= ================ ================
top setup slack, worst mode and corner  +1.201 ns        +0.994 ns
top hold slack, fast corner             +0.120 ns        +0.135 ns
partition setup slack                   +1.092 ns        +1.110 ns
partition hold slack, fast corner       +0.113 ns        +0.129 ns
flat setup, slow corner                 +1.024 ns        +0.889 ns
flat hold, fast corner                  +0.026 ns        +0.110 ns
flat setup and hold, typical corner     +2.333, +0.103   +2.256, +0.223
clock insertion, latest                 3.693 ns         3.704 ns
clock skew over all registers           0.264 ns         0.252 ns
top cells at synthesis                  6,602            6,664
partition cells placed                  16,196           16,206
top cells placed                        10,232           10,510
partition cell area (um2)               347,940          348,006
top cell area (um2)                     191,343          192,718
static drop, partition, worst rail      0.027%           0.028%
static drop, top, worst rail            0.179%           0.179%
power at the workload, partition        19.64 mW         19.64 mW
power at the workload, top              84.15 mW         84.30 mW
sustained DS1 throughput                129,602 kbit/s   129,607 kbit/s
======================================= ================ ================

The outlines, the partition's synthesis (11,437 cells) and the mutant
and coverage figures are those of release 1.2. The top's worst setup path
now runs from ``u_reg_if.sonet`` to ``u_tu_ptr.deal_data[6]``, through
the pointer logic of the fixes, and the top has 12 registers more. The
top placed 278 cells more, 62 of them from synthesis. Laid out on release
1.2's RTL with the same margins it placed 10,250 (run R37), so most of the
rest came with the repair of the new pointer logic.

4.4 Runs
--------

The runs of release 1.3 are listed below, with their records in
``runs/``.

====== =============================================================================
Run    Content
====== =============================================================================
R36    the four fault runs on release 1.2 and on release 1.3, in two and four
       states, and the two existing steps adapted
R37    the stage margins derived again on the scaled extraction
R38    the record run of layout L20
R39    the release run: SIGNOFF PASS at both levels, every step passed
====== =============================================================================

4.5 Views
---------

The partition's slow and fast views are timed on the scaled extraction,
and every view of both levels changes with layout L20. The outlines and
the partition's pins are those of release 1.2. The top's pins keep their
edges, layers and groups, but the Telecom Bus and register port pins
stand at other places within their groups (``tbus_fp`` at y = 36.12 um in
place of 36.96, ``reg_*`` from x = 2117.76 to 2247.36 um in place of
2133.12 to 2262.72), and ``scan_in[8]``, ``scan_out[8]`` and
``scan_out[9]`` take each other's places between x = 2616.00 and
2617.92 um, so the chip must take release 1.3's LEF (integration notes,
section 3).

4.6 Open items
--------------

* The bench's eleven runs take 62 s together in sign-off, and up to 96 s
  beside another sign-off run, over the command's advice of 40 s (run
  R36). Sign-off's gate-level runs of the partition took 1,230 s in run
  R38.
* No run covers the bar on H4 before the first container start of the
  new pointer after a path event: a case built for it passed on release
  1.2 too, since the agreement rule also covers it.
* The recentre after a ``P_MODE`` write comes a multiframe later when the
  tributary's first V2 carries an adjustment (interface, section 7.2),
  and no bench step measures that bound.
* Fault G2 of the design review, section 5, stays open as stated in the
  interface.
* The open items of release 1.2 (section 5.7) stand where release 1.3
  does not change them: the power aim of 30%, the ungated registers of
  ``tbus_clk`` and ``reg_clk`` (K5), the partition's proof against
  release 1.1 without an answer, the same five and two surviving mutants,
  the branch of ``ceu_just`` line 141 not covered, the duty of the top's
  gates, scan capture patterns, glitch power and the fill extracted only
  as a grounded net.

5 Release 1.2
=============

Release 1.2 lays out release 1.1's function again, as a new base, with
clock gates at both levels. Synthesis infers an integrated clock gate
(``sg13g2_slgcp_1``) wherever four to eight registers load on one enable,
in place of their hold multiplexers, and the RTL now loads five groups of
stages only in the cycles in which they are read (commit 61e05fd). The
partition's outline is derived again for the gated netlist and the top
follows it. Both levels carry spare-cell islands for metal-only fixes, and
the top's supply pins are the ends of its TopMetal2 straps. The ports, the
registers and the behaviour at the ports are those of release 1.1, whose
RTL and bench patches the sources now hold (commit 807846f).

The figures of this section come from run R32 (record run of layout L19),
the sign-off of both levels with ``--record``. It gave SIGNOFF PASS for
``ceu_part``. ``ceu_top`` passed every check but the static drop, which
stopped on feed points generated from an earlier, wider outline
("power.sources: ['TopMetal2', 4243.04, 44.34] lies on no wire of VDD"),
so its verdict was SIGNOFF FAIL. The feed points were generated again
from L19's LEF (commit 7ef04a5), and the drop check alone then passed.

Release 1.2 is **signed off** by the release run R35, ``make signoff
SIGNOFF_ARGS=--release`` on a clean clone of commit 75901d9 with an empty
build folder (49 min 28 s). It gave SIGNOFF PASS for ``ceu_part`` (31
checks) and ``ceu_top`` (32 checks) under the release bars, every project
script passed, and releases 1.0 and 1.1 rebuilt equal to their records.
Its layout is L19 byte for byte (the routed DEFs have the digests of run
R32's build) and its sign-off figures equal R32's. The release run R34
before it (commit 2222f9a) passed the same, but for the views' read-back,
which failed on the spare gates' open outputs (fixed in 75901d9). CI
(``bash .ci/run`` on a clean clone with an empty ``HOME``) passed in
17 min 20 s at commit e0e8d41, and the later commits change documents,
run records and the generated tables' default run only.

5.1 Changes
-----------

The changes are listed below with their reason and the commits and runs
that made and measured them.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Change
     - Reason
     - Commits, run
   * - Clock gates inferred by synthesis in place of hold multiplexers,
       four to eight registers a gate (specification, section 8.4)
     - power at the workload at least 20% below release 1.1 at each level
     - bf1bc4f, R29
   * - Load enables on the dealer's byte, register-field and read-data
       stages, the partition's register-field stage and the DPLL's bank
       entries
     - the first gated layout drew 20.39 mW in the partition, 19.97%
       below release 1.1, with each free-running flop at 5.33 uW against
       0.31 uW behind a gate
     - 61e05fd, R32
   * - Every gate's test enable joined to ``scan_en`` by the scan swap
     - synthesis ties the inferred gates' test enable low, so their
       registers would not shift
     - 30f9871
   * - The top's nets behind the gates built before the register tap's
       tree
     - the gated registers came 0.35 to 0.49 ns after the free ones (K1)
     - abb88f7
   * - Partition outline 999.36 x 1099.98 um (growth 1.19, west column
       170 um), top 4127.04 x 1330.56 um
     - the gated netlist is smaller, and the growth of 1.11 left the
       routed partition at 0.5492 against 0.53 (K2)
     - 9df39f4, 9ef9670, R32
   * - Spare-cell islands at both levels, 1% of the placed cells
     - gates and flops for later metal-only fixes
     - a370fa4, 881a100, R31
   * - The top's supply pins at both ends of every TopMetal2 strap, and
       sign-off fed there
     - releases 1.0 and 1.1 gave the lanes as stubs in one channel, where
       the chip cannot meet them
     - 1d59d8a, 951de20, 0411111, fbbcd97, 7ef04a5, R30
   * - Flat timing at the typical corner too
     - not run on releases 1.0 and 1.1
     - f21bd04, R30
   * - Power goals in both sign-off configurations
     - sign-off did not judge the goals (K6)
     - 87aef74, 6ae04e1
   * - Proofs of the RTL against release 1.1, and of the stitched top
       with its gates
     - the ports must behave as in release 1.1, and the top's gates had
       no proof (K9)
     - 6c30b5e, 7518782, R33
   * - Releases 1.0 and 1.1 rebuilt from their own commits (``make
       release-compare``)
     - ``main`` can no longer build them
     - 88068e2, R28

The findings K1 to K9 are those of the design review, section 6. The
RTL changes are commit 61e05fd and a comment (e0771d1). Each register that
a new load enable holds keeps a value that release 1.1 overwrote with one
that nothing read, so the ports behave as in release 1.1. Run R33 sets
out to prove that against release 1.1's RTL (section 5.6).

5.2 Power
---------

Sign-off finds power at the workload from the bench's ``workload`` run at
the typical corner. The table below gives its groups for each level, for
release 1.1 (run R27) and release 1.2 (run R32). The top's own groups
leave out the partitions, which the top counts with each copy's own run.

======================================= ============ ============ ============
Group (mW)                              Release 1.1  Release 1.2  Change
======================================= ============ ============ ============
partition registers                     11.091       6.415        -42.2%
partition clock tree and gates          4.593        3.883        -15.5%
partition logic                         2.095        1.649        -21.3%
partition SRAMs                         7.694        7.694        0.0%
partition total                         25.474       19.642       -22.9%
top's own registers                     6.621        2.162        -67.3%
top's own clock tree and gates          3.544        2.931        -17.3%
top's own logic                         0.501        0.389        -22.4%
top's own pointer SRAM                  0.100        0.100        0.0%
four partitions                         101.895      78.566       -22.9%
top total                               112.662      84.148       -25.3%
======================================= ============ ============ ============

Leakage is within every group, and comes to 0.005 mW in the partition in
both releases. The goals are 20.37 mW for the partition and 90.12 mW for
the top, 20% below release 1.1, and both hold, with 0.73 and 5.97 mW to
spare. The aim of 30% (17.83 and 78.86 mW) is not reached (section 5.7).

``make power-breakdown`` splits each level's power by kind of cell from
sign-off's per-instance table. The partition's classes are given below,
release 1.1's from run R29 and release 1.2's from run R32.

=================================== ======== ======== ======== ========
Class, partition                    1.1      1.1 (mW) 1.2      1.2 (mW)
=================================== ======== ======== ======== ========
flip-flops behind a gate            2,090    4.544    2,330    1.053
flip-flops, not gated               1,232    6.549    1,006    5.362
clock buffers                       570      4.578    643      3.432
clock gates                         5        0.015    352      0.451
64x64 SRAMs                         3        7.678    3        7.684
512x32 store                        1        0.016    1        0.009
logic                               16,563   2.095    11,865   1.649
total                                        25.474            19.642
=================================== ======== ======== ======== ========

The largest single gain is at ``u_leak``. Its 1,008 registers sat behind
the RTL's offset gate, which opens in 87.5% of the cycles, and drew
4.356 mW in release 1.1. They now sit behind 126 inferred gates under
that gate, each open in 4.27% of the cycles (run R29), and draw 0.237 mW.
The gates cost 0.451 mW, and the buffer that the tree builder puts behind
each is part of the clock buffers' 3.432 mW. The top's own cells are given
below in the same way, apart from the four partitions.

=================================== ======== ======== ======== ========
Class, top's own cells              1.1      1.1 (mW) 1.2      1.2 (mW)
=================================== ======== ======== ======== ========
flip-flops behind a gate            0        0.000    1,092    0.309
flip-flops, not gated               1,701    6.621    616      1.854
clock buffers                       308      3.544    358      2.612
clock gates                         0        0.000    160      0.318
256x32 pointer SRAM                 1        0.100    1        0.100
logic                               8,828    0.501    7,433    0.389
total                                        10.767            5.582
=================================== ======== ======== ======== ========

Every register of the top was free in release 1.1, and 1,092 of its
1,708 are now behind a gate. The 592 of ``u_dealer`` are the stages that
commit 61e05fd loads only when they are read.

5.3 Figures
-----------

The main figures of release 1.2 are set against releases 1.1 and 1.0
below, at the slow corner unless stated. The top of release 1.1 is the
ECO'd top of run R27, and release 1.0's figures are those of run R22.

======================================= ================ ================ ================
Figure                                  Release 1.0      Release 1.1      Release 1.2
======================================= ================ ================ ================
top setup slack, worst mode and corner  +1.308 ns        +0.247 ns        +1.201 ns
top hold slack, fast corner             +0.129 ns        +0.131 ns        +0.120 ns
partition setup slack                   +1.218 ns        +1.218 ns        +1.092 ns
partition hold slack, fast corner       +0.113 ns        +0.113 ns        +0.113 ns
flat setup, slow corner                 +1.176 ns        +0.178 ns        +1.024 ns
flat hold, fast corner                  +0.046 ns        +0.047 ns        +0.026 ns
flat setup and hold, typical corner     .                .                +2.333, +0.103 ns
clock insertion, latest                 3.544 ns         3.547 ns         3.693 ns
clock skew over all registers           0.195 ns         0.198 ns         0.264 ns
partition cells at synthesis            16,337           16,337           11,437
top cells at synthesis                  7,162            7,266            6,602
partition cells placed                  20,460           20,460           16,196
top cells placed                        11,151           11,405           10,232
partition cell area (um2)               362,230          362,230          347,940
top cell area (um2)                     197,868          201,123          191,343
partition outline (um)                  1029.60 x        1029.60 x        999.36 x
                                        1088.64          1088.64          1099.98
top outline (um)                        4248.00 x        4248.00 x        4127.04 x
                                        1319.22          1319.22          1330.56
partition, cells and SRAMs              52.9%            52.9%            52.7%
static drop, partition (VDD, VSS)       0.025%, 0.024%   0.025%, 0.024%   0.027%, 0.025%
static drop, top (VDD, VSS)             0.469%, 0.499%   0.306%, 0.306%   0.179%, 0.166%
power at the workload, partition        25.5 mW          25.5 mW          19.6 mW
power at the workload, top              112.5 mW         112.7 mW         84.1 mW
mutants caught, partition, all/control  27/30, 18/20     27/30, 18/20     27/30, 18/20
mutants caught, top, all/control        29/30, 19/20     29/30, 19/20     29/30, 19/20
line and branch coverage, partition     97.6%, 97.3%     97.6%, 97.3%     97.1%, 97.0%
sustained DS1 throughput                129,606 kbit/s   129,602 kbit/s   129,602 kbit/s
======================================= ================ ================ ================

The top's setup slack rises from release 1.1's +0.247 ns, which the ECO's
new pointer logic had cost, to +1.201 ns on the new layout, and stays
below release 1.0's +1.308 ns. Its worst path runs from the pointer
SRAM's read stage to the next stage in ``u_tu_ptr`` (``s5_entry`` to
``s6_write``). The flat hold slack of +0.026 ns at the fast corner, from
the register port's ``cfg_address`` to ``scan_out[8]``, is the least hold
margin of the three releases (+0.046 and +0.047 ns before). The top's
drop is that of the drop check alone, fed at its supply pins at both ends
of every strap (section 5.1), as release 1.1's was fed at the strap ends.
Release 1.0's drop was fed at pin shapes that the chip cannot reach (run
R23).

5.4 Runs
--------

The runs of release 1.2 are listed below, with their records in
``runs/``.

====== =============================================================================
Run    Content
====== =============================================================================
R28    releases 1.0 and 1.1 rebuilt from their commits and compared by content
       with runs R21, R22 and R27
R29    hold multiplexers and power by kind of cell of release 1.1, and the
       gates of release 1.2's synthesized partition with their duty on the
       workload
R30    the top's supply pins at the strap ends, the drop fed there, and flat
       timing at the typical corner
R31    spare-cell islands at both levels, their rule, places, chains and timing
R32    the gated layouts L17 to L19, and the record run of layout L19
R33    the proofs of release 1.2's RTL against release 1.1's, equivalent for
       the dealer and without an answer for the partition
R34    the first release run, which failed only in the views' read-back
R35    the release run: SIGNOFF PASS at both levels, every step passed
====== =============================================================================

5.5 Views
---------

Every view of both levels changes, since both are laid out again. ``make
views`` builds them into ``build/views/ceu_part/`` and
``build/views/ceu_top/``, reads them back against the sign-off run, and
checks the top LEF's supply pins against the routed DEF and the GDS
(``make views-supply-check``). The table below lists what changed in each.

=========================================== ===============================================
View                                        Change from release 1.1
=========================================== ===============================================
GDS with metal and active fill              new layout at both levels
partition LEF                               outline 999.36 x 1099.98 um, pins in the same
                                            order on the same edges and layers
top LEF                                     outline 4127.04 x 1330.56 um, supply pins at
                                            both ends of every TopMetal2 strap
Liberty, slow, typical and fast corners     new arcs and clock arrival at both levels
netlists with and without supply pins       gated netlists, with spare cells
SPEF, three extraction corners              new layout at both levels
SDC, func and shift                         written again, from the constraints of
                                            release 1.1, which are unchanged
=========================================== ===============================================

The views of releases 1.0 and 1.1 are rebuilt from their own commits by
``make release-compare`` (run R28).

5.6 Proofs against release 1.1
------------------------------

``make release-rtl-equiv`` proves release 1.2's RTL against release 1.1's,
taken from commit 807846f. The dealer is proved through a wrapper that
passes each field only under its qualifier, and ends EQUIVALENT. A control
with the read-data stage loading on the inverted acknowledge ends
NOT-EQUIVALENT (``make release-rtl-equiv-fails``, commit 6c30b5e). The
partition's proof runs under the legal-input harness with the DPLL banks'
SRAMs simulated. It ends without an answer after about 1,700 s, whole and
split into its two changes (``make release-rtl-equiv-steps``), so it stands
apart as a listed miss (``make release-rtl-equiv-open``, commits 348d704
and b080bb2, run R33). The partition's load enables are therefore held to
release 1.1's behaviour by the seven bench runs, which pass at both
levels (run R32), and by no proof. ``make top-equiv`` proves the stitched
top equal to its own RTL with its 160 gates, the partitions boxed and
``scan_en`` at 0, and a copy with one gate held open is told apart
(``make top-equiv-fails``, commit 7518782).

5.7 Open items
--------------

* In the record run R32 the top failed its static drop check only, since
  its feed points had been generated from an earlier outline. The release
  run R35 passed it on the points generated again (0.179% VDD, 0.166%
  VSS), with the strict antenna check, the views' read-back and the
  supply pin check, which R32 did not run.
* The aim of 30% is not reached. The partition draws 19.64 mW, 22.9%
  below release 1.1, against 17.83 mW, and the top 84.15 mW, 25.3% below,
  against 78.86 mW. In the partition the three 64x64 SRAMs draw 7.684 mW
  (39.1%), as in release 1.1, since every access serves a configured
  channel and the SRAMs are not gated. The 1,006 free flip-flops draw
  5.362 mW (27.3%), most of them pipeline stages that load in 21 of 24
  cycles, and the clock buffers 3.432 mW (17.5%), a ``sg13g2_buf_16``
  behind each gate among them (run R32). The four partitions are 93.4% of
  the top's power.
* No register on ``tbus_clk`` or ``reg_clk`` is gated, and synthesis's
  report gives no cause (design review, section 6, K5). At the top 616 of
  1,708 flip-flops stay free and 442 keep a hold multiplexer, 175 of them
  in ``u_tbus_fifo`` and 91 in ``u_reg_if`` (run R32).
* Of the design review's section 6, K3 stands by choice: 315 of the
  partition's gates sit behind four of the RTL's gates, whose enables lose
  0.9 to 1.2 ns of the period, and the review measured at least 1.676 ns
  of gating slack on them. K5 is open as above. The cases that the review did not check stay
  unchecked: scan capture, the timing at capture of ``scan_en`` to the
  gates' test enables, and glitch power.
* The partition's proof against release 1.1 ends without an answer (run
  R33, section 5.6), and R33's record is not yet in ``runs/``.
* The partition's mutants that survive are the same five as in release
  1.1 (``ceu_dpll`` line 105, ``ceu_just`` line 48 and ``ceu_leak`` line
  132 of all mutants, ``ceu_part_regs`` line 243 and ``ceu_wheel`` line 43
  of the control set), and the top's the same two (``ceu_clear`` line 19
  and ``ceu_vc_seek`` line 102), with 27 of 30 and 18 of 20 caught in the
  partition and 29 of 30 and 19 of 20 at the top (run R32).
* The bench no longer covers one branch that release 1.1's runs covered,
  the case ``2'b01`` at line 141 of ``ceu_just``, at either level. The
  partition's line coverage is 97.1% (497 of 512) and its branch coverage
  97.0% (225 of 232), against 97.6% and 97.3% in run R27. The cause was not
  looked into.
* The flat hold slack at the fast corner is +0.026 ns, on the path from
  ``u_reg_if.cfg_address[8]`` to ``scan_out[8]``, the least of the three
  releases.
* The seven bench runs take 60 s in the partition's sign-off and 64 s in
  the top's, over the command's advice of 40 s.
* The duty of the gates on the workload was measured on the synthesized
  partition (run R29), not on layout L19, and the top's 160 gates were
  never measured, since the activity run keeps the top as RTL.
* The census is structural, the activity run has zero delay and covers
  the workload only (run R29), and the chip's own supply grid and current
  density were not judged (run R30).
* The time of ``make ci`` on a clean clone was not measured for release
  1.2.
* Release 1.1's open items stand where release 1.2 does not change them:
  faults F2, F4 and G2, the refill guard's step in the project's bench
  only, the rate after a recentre measured on release 1.0's RTL only, the
  fill's effect extracted only as a grounded net, and no scan capture
  patterns.

6 Release 1.1
=============

Release 1.1 fixes three faults of the recentre rule that release 1.0 left
open (design review, section 4), and the faults that the readings of the
new text found, as a functional ECO on release 1.0's routed top. The
partition, the outline, the pins, the clock tree and every untouched cell
of the top stay as released. At its commit, 03f5bf7, ``rtl/`` still
held release 1.0, which ``make`` rebuilt bit for bit (run R24). The RTL and
bench changes were ``eco/rtl.patch`` and ``eco/bench.patch``, applied to a
copy in ``build/eco``, and ``make top-eco`` took the released top to the
patched RTL (run R26). It is signed off by run R27: ``make signoff`` with
the release bars on a clean clone gave SIGNOFF PASS for ``ceu_part``,
``ceu_top`` and ``ceu_top_eco``, and every project script passed on both
releases' layouts. CI (``make ci``, which then also ran the ECO's
configuration and bench) passed on a clean clone with an empty ``HOME`` in
17 min 17 s at commit e2f3f40. Release 1.2 folds the patches into the
sources, and ``make release-compare`` rebuilds release 1.1 from 03f5bf7
equal to run R27 by content (run R28).

6.1 Changes
-----------

The table lists each change of behaviour, its reason and the bench step
that covers it. The interface and specification documents give the 1.1
behaviour, each with a note of what release 1.0 does.

====== ================================================================= ================================
Fault  Change in release 1.1                                             Covered by (run R25)
====== ================================================================= ================================
C3     A ``P_MODE`` write of the block's mode through the register port  C3 steps of ``recentre_mode``
       recentres the partition's tributaries as after a path event;      and ``recentre_ds1``
       1.0 left its channels silent until a pointer event.
C1     An adjustment at the V2 that decides a recentre is applied at V3  C1 steps of ``recentre_e1`` and
       or offset ``B``, and passed to the channel at V4 when V5 comes    ``recentre_ds1``
       first; 1.0 moved the pointer at once and sent 8 false bits.
C2     After LOF a path's tributaries stay in AIS until its phase is     C2 steps of ``recentre_lof`` and
       confirmed, so no recentre is sent at N2, J2 or K4.                ``recentre_ds1``
F1     A recentre that a decrement at pointer ``B`` brings into V3 takes F1 step of ``recentre_e1``
       the offset of ``b`` = 1 (a fault of the first 1.1 text).
F3     The phase after LOF is confirmed only by two agreeing H4 bytes.   F3 step of ``recentre_lof``
F5     A ``P_MODE`` write of the other mode leaves the channels silent,  F5 step of ``recentre_mode``
       as in 1.0, instead of bringing them live with false bits.
F6, F7 Text only: writes to one partition's ``P_MODE`` at least          F7: C3 step of ``recentre_mode``
       0.5 ms apart, and the exact time to live again after a write.
====== ================================================================= ================================

A change made for F2 (a path pointer jump treated like LOF) was
withdrawn, because the second reading showed that it broke the rate bound
after every path pointer jump (G1). Path pointer jumps behave as in
release 1.0. The refill guard, which no run of 1.0 reached, has a bench
step of its own (run R25).

The top's supply lanes now reach the die edges. In release 1.0, 17 of the
21 TopMetal2 straps of each rail stopped 28 to 51 um short of the west and
east edges, where the chip meets them, and the top dropped 5.5% fed there
(run R23). Release 1.1 carries them out to the edges and drops 0.31% fed at
both ends of every strap (runs R26 and R27).

6.2 The ECO
-----------

The ECO added 245 cells in the netlist update (18 of them registers), 5
clock leaf buffers and 23 repair buffers, removed 19, resized 26 released
cells, of which 10 shifted by up to 10 um, and rerouted 620 nets, VDD and
VSS included (run R26). Its own sign-off configuration,
``signoff/ceu_top_eco.toml``, includes the same limits as the release,
names the patched copy's RTL and bench, keeps the pins, their order, the
outline and the clock tree by its ``[frozen]`` table, and bounds those
counts. Its netlist is proved equal to the patched RTL by sign-off's
equivalence checks and by the project's own flow.

======================================= ============== ==============
Figure of the top                       Release 1.0    Release 1.1
======================================= ============== ==============
setup slack, slow corner (ns)           +1.308         +0.247
hold slack, fast corner (ns)            +0.129         +0.131
flat setup and hold, both levels (ns)   +1.176, +0.046 +0.178, +0.047
cells at synthesis                      7,162          7,266
cell area (um2)                         197,868        201,123
power at the workload (mW)              112.5          112.7
static drop, fed at the pins            0.50%          .
static drop, fed at the strap ends      5.5%           0.31%
scan chains 8 and 9 (flops)             707, 708       716, 717
======================================= ============== ==============

The release 1.0 figures are from runs R22 and R23, those of 1.1 from run
R27, which agree with run R26. The partition's figures are unchanged. The
rate probe of the steady state gave the same reports on release 1.1's RTL
as on release 1.0's.

6.3 Views
---------

At commit 03f5bf7, ``make views`` built release 1.0's views into
``build/views`` and release 1.1's into ``build/views_eco``. ``make
release-compare`` now builds them in ``build/releases/1.1`` and compares
them by digest with ``runs/release_1.1.sha256`` (run R28). The
partition's views and the top's LEF are unchanged (the partition's SPEF
files differ in their date line alone). The top's GDS, both netlists, its
Liberty at the three corners and its SPEF at the three extraction corners
changed, and its SDC files in the reference pin of the ``reg_clk`` scan
ports' delays. All were read back against run R27's sign-off.

6.4 Open items
--------------

* F2, F4 and G2 stay open with their limits stated in the interface. A
  path pointer jump that moves the multiframe phase by whole containers
  can still send a recentre at J2, N2 or K4, in both releases (F2). An
  adjustment at a V2 during LOF or the AIS after it is not seen (F4). An
  errored H4 can delay the end of that AIS by two frames (G2).
* The ECO cost 1.06 ns of the top's setup slack, on the paths from
  ``u_reg_if.sonet`` through the new pointer logic. It still meets, with
  0.247 ns at sign-off and 0.178 ns in flat timing.
* The sign-off command's mutant run on 1.1 leaves the two survivors of
  1.0 (``ceu_clear`` line 19 and ``ceu_vc_seek`` line 102). The
  frame-found mutant that the first 1.1 bench let live is caught by a step
  that relies on the count's wrap at eight (run R25). Two mutants of the
  partition whose proofs did not finish stay open, since neither can be
  judged from the ports (run R25).
* The rate after a recentre was not measured again on release 1.1's RTL
  by the directed probe of run R19 (worst 2,440 ppm on 1.0). The bench's
  rate checks, within 3,000 ppm, pass on 1.1.
* The refill guard's step forces the partition's ports, so it runs in the
  project's bench only, and the sign-off command's mutant runs cannot see
  it.
* The seven bench runs of 1.1 take 55 to 62 s in sign-off, over the
  command's advice of 40 s (runs R26 and R27).
* The block's LEF still gives the lanes as stubs in one channel per rail.
  The chip must meet every lane at the edges (integration notes, section
  4), and pins along the lanes need a new layout.

7 Release 1.0
=============

Release 1.0 is the block at commit 460a35c (layout L16), handed to chip
integration with the views that ``make views`` builds (integration notes,
section 3). It is signed off by run R22: ``make signoff`` with the sign-off
command's release bars, on the clean clone of 460a35c in which run R21 had
written the record, at commit 65b4c30, which adds that record, gave
SIGNOFF PASS at both levels, and every project script passed.

7 Figures of release 1.0
========================

The table gives the main figures of both levels from runs R21 and R22,
which agree, at the slow corner unless stated.

====================================== ===================== =====================
Figure                                 Partition             Top
====================================== ===================== =====================
outline (um)                           1029.60 x 1088.64     4248.00 x 1319.22
die area (um2), limit                  1,120,862, 1,125,000  5,604,047, 5,610,000
utilization, cells and SRAMs           52.9%                 .
cells at synthesis                     16,337                7,162
placed cells (own)                     20,460                11,151
setup slack, worst mode and corner     +1.218 ns             +1.308 ns
hold slack, worst mode and corner      +0.113 ns             +0.129 ns
flat setup and hold (both levels)      .                     +1.176 ns, +0.046 ns
clock insertion, skew (slow)           .                     3.544 ns, 0.195 ns
power at the workload (typical)        25.5 mW               112.5 mW
static IR drop, VDD and VSS            0.025%, 0.024%        0.469%, 0.499%
mutants caught, all and control        27/30, 18/20          29/30, 19/20
line and branch coverage               97.6%, 97.3%          99.1%, 98.0%
DRC with density rules, LVS            clean                 clean
sustained DS1 throughput               .                     129,606 kbit/s
====================================== ===================== =====================

The partition's figures are those of each of the four copies.

8 Changes since the RTL freeze
==============================

The RTL was frozen at commit 918c604. Each later change came from a
failing test, a review or a report, and its run record names it. Release
1.1's changes are listed in section 6.1.

================== ============================================================== =====
Commit             Change and reason                                              Run
================== ============================================================== =====
3bc7abe            register port: an access raised after a ``reg_rst_n`` release  R11
                   got the old acknowledge (failing bench step)
8f7ebae, 233e526   channel hold and the recentre at V5, for the cases of the      R15
                   second design review that failed on the RTL before them
afcf48d            two assertions moved, disabled until ``core_rst_n`` acts       R16
32232f1            the payload mapper reloads its place at every frame origin;    R19
                   the top ran a multiframe phase ahead after a pass or reset
d148eeb, 89c8f70   a recentre sets the fill to 256 + D, the steady fill at V5,    R19
                   kept in the output word; the worst first multiframe fell from
                   8,037 to 2,440 ppm
6d0c1d4            a V2 keeps a pending recentre; 13 tributaries stayed held      R19
                   after a Telecom Bus reset in SONET mode
00f1a46            three assertions disabled while ``core_rst_n`` is low too      R19
807846f            release 1.1's patches folded into the sources; no change from  R28
                   release 1.1
61e05fd            load enables on five groups of stages read only under a        R32
                   qualifier; a free flop drew 5.33 uW against 0.31 uW gated
e0771d1            a comment in ``ceu_part_regs`` only (design review, section    .
                   6, K8)
================== ============================================================== =====

9 Physical changes since the first sign-off
===========================================

* The partition is sized for 53% from the measured growth, 1029.60 by
  1088.64 um, and the top follows at 4248.00 by 1319.22 um (run R17).
* Metal and active fill in each level's GDS, and the kit's density rules
  in sign-off at both levels (run R18).
* The RC table fitted on the layouts at the new outline, the slew margin
  on the global routes removed, and a fill allowance in the stage margins
  (runs R17 and R18).

10 Open items of release 1.0
============================

* The bench's three runs took 27.5 s together in the partition's sign-off
  of run R21, within the aim of 32 s, but 31 to 35 s when other jobs ran
  beside them, against the 40 s that the sign-off command allows. A
  part-by-part measurement found no cut worth more than 1% of the
  instructions, and the rate and reset steps of run R19 added 23% (runs
  R19 and R21).
* The recentre to the steady fill at V5 leaves a smaller kick, not none:
  the worst first multiframe after a recentre moved from 8,037 to
  2,440 ppm, within the 3,000 ppm of interface section 6.3. The bench
  measures E1 path events and DS1 LOF recoveries; TU pointer NDF, E1 LOF
  recovery and DS1 path jumps were measured by a probe only (run R19).
* The reading of the new recentre rule found three minor faults that stand
  open (design review section 4): an adjustment at the V2 that decides a
  recentre is applied at once and can shift one byte's role; a stale
  multiframe phase after a Telecom Bus reset can recentre a TU-12 at N2; a
  direct ``P_MODE`` write to one partition silences its channels until a
  pointer event.
* No bench run reaches the guard that keeps a refill off a recentre's
  parked fill offset, so a mutant that drops it would survive (run R19).
* Five of the eight mutants that survived run R16 stay: two whose proofs
  end without an answer, two that no step can judge from the ports, and
  one at the top that the other partitions hide, which was not proved.
  The sign-off command's own proofs do not finish on the two that the
  project proves equivalent (run R20).
* The fill's effect on timing was extracted only with the fill as a
  grounded net, the upper bound; no extraction of the flow sees the fill
  (run R18). The partition's Metal3 density stands 2.1 points above its
  minimum.
* Flat timing at the typical corner, and scan capture patterns, were not
  run.
