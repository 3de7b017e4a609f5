===========================
Bankside-CEU release notes
===========================

1 Release 1.1
=============

Release 1.1 fixes three faults of the recentre rule that release 1.0 left
open (design review, section 4), and the faults that the readings of the
new text found, as a functional ECO on release 1.0's routed top. The
partition, the outline, the pins, the clock tree and every untouched cell
of the top stay as released. ``rtl/`` still holds release 1.0, which
``make`` rebuilds bit for bit (run R24). The RTL and bench changes are
``eco/rtl.patch`` and ``eco/bench.patch``, applied to a copy in
``build/eco``, and ``make top-eco`` takes the released top to the patched
RTL (run R26). It is signed off by run R27: ``make signoff`` with the
release bars on a clean clone gave SIGNOFF PASS for ``ceu_part``,
``ceu_top`` and ``ceu_top_eco``, and every project script passed on both
releases' layouts. CI (``make ci``, which now also runs the ECO's
configuration and bench) passed on a clean clone with an empty ``HOME`` in
17 min 17 s at commit e2f3f40.

1.1 Changes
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

1.2 The ECO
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

1.3 Views
---------

``make views`` builds release 1.0's views into ``build/views`` and
release 1.1's into ``build/views_eco`` (integration notes, section 2). The
partition's views and the top's LEF are unchanged (the partition's SPEF
files differ in their date line alone). The top's GDS, both netlists, its
Liberty at the three corners and its SPEF at the three extraction corners
changed, and its SDC files in the reference pin of the ``reg_clk`` scan
ports' delays. All were read back against run R27's sign-off.

1.4 Open items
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

2 Release 1.0
=============

Release 1.0 is the block at commit 460a35c (layout L16), handed to chip
integration with the views that ``make views`` builds (integration notes,
section 2). It is signed off by run R22: ``make signoff`` with the sign-off
command's release bars, on the clean clone of 460a35c in which run R21 had
written the record, at commit 65b4c30, which adds that record, gave
SIGNOFF PASS at both levels, and every project script passed.

3 Figures of release 1.0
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

4 Changes since the RTL freeze
==============================

The RTL was frozen at commit 918c604. Each later change came from a
failing test or a review, and its run record names it.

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
================== ============================================================== =====

5 Physical changes since the first sign-off
===========================================

* The partition is sized for 53% from the measured growth, 1029.60 by
  1088.64 um, and the top follows at 4248.00 by 1319.22 um (run R17).
* Metal and active fill in each level's GDS, and the kit's density rules
  in sign-off at both levels (run R18).
* The RC table fitted on the layouts at the new outline, the slew margin
  on the global routes removed, and a fill allowance in the stage margins
  (runs R17 and R18).

6 Open items of release 1.0
===========================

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
