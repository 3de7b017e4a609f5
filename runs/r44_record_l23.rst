===============================================
R44 Record run of layout L23 (release 1.6)
===============================================

Release 1.6 moves one TopMetal2 supply strap of the top and changes
nothing else. On release 1.5's layout L22 the strap that the core's north
edge cuts stood from y = 1307.34 to 1315.34 um, 3.00 um above the 8 um VSS
strap that ends at 1304.34 um, over the whole width of the block. The
kit's rule TM2.bR asks 5 um of space beside a TopMetal2 line wider than
5 um where the two run side by side for more than 50 um. pdngen cut that
strap to 1312.00-1316.00 um, 4.34 um below the VDD strap at 1320.34 um;
the power grid stage moved it off the VDD strap and widened it downwards
to a full 8 um without looking at the strap below. The stage now bounds a
cut strap by the nearest full straps on both sides, each kept 5 um off,
and widens it only into that room (commit e620483), so the strap runs
from 1309.34 to 1315.34 um.

The project's own check of the rule, ``make wide-space``
(``scripts/wide_space.py``, commit 1d74fbe), reads the top's filled GDS
with the partitions. On L22's GDS it gave::

    wide-space: FAIL. rule/TM2.bR: 1 of 'Min. space beside a line wider than 5.0 um, over a
    run of more than 50.0 um, is 5.0 um' at (2063.52, 1305.84) in ceu_top
    rule/TM2.bR at (2063.52, 1305.84) space 3.00 um

After R44 the check was corrected to count only the part of an edge
that bounds a wide part, and only where that part runs alongside the
other edge for over 50 um; before, a pair counted once either edge
touched a wide part anywhere, so a narrow line with a short wide end beside
another narrow line was a false marker. The corrected check gives the
same result on L22 (the one marker above) and on L23 (none), and the case
of such a wide end, which the first form failed, now passes. The figures
below of ``make wide-space-fails`` are those of the corrected check.

The kit's deck, run alone on L22's GDS with only its TopMetal2 rules and
the recommended rules on, reported no marker in deep mode (19 s) or in
flat mode (214 s), and sign-off's DRC had passed L22 in runs R42 and R43.
``make wide-space-fails`` passes: the check fails on two wide bars 3 um
apart, on a 4 um bar 4.34 um from a wide one, on a notch of 3 um and on a
missing file, and passes bars exactly 5 um apart, a run of 40 um, two
narrow bars, and two narrow bars of which one ends in a wide square that
faces the other over 8 um only. The kit's construct for TM2.bR, a
separation check between TopMetal2 and its own wide part, run on the same
small layouts, reports the narrow bar beside the wide one but not the two
wide bars or the notch.

The top was laid out again from its power grid stage, with the settings
and thread count of L22, as layout L23. Its routed DEF differs from
L22's in 20 lines, the strap and its two pin shapes; components, nets
and signal routes are the same. The partition is L20's. The routed DEFs
have these digests (SHA-256)::

    8624865ea6aeebaa7a4c2efd1d7b5becb328677be4ff564d2a7d8aff06e5cebd  build/part/13_final.def
    243b8eb6b304e850070a1dc7097a9fc4b02e3596a16adcd3c7299ef60628067a  build/top/13_final.def

Run R44 is ``make signoff SIGNOFF_ARGS=--record`` on the project's own
build at commit e620483. The layout stages were kept from the run of
L23 just before it, on the same commit. It took 47 min 15 s, rewrote
``runs/signoff.csv`` with the same rows as R42, and every step passed::

    wide-space: PASS. rule/TM2.bR: no marker of 'Min. space beside a line wider than 5.0 um,
    over a run of more than 50.0 um, is 5.0 um' among 43 merged shapes of 134/0 in ceu_top,
    43 of them wide
    SIGNOFF PASS ceu_part: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS ceu_top: 31 passed; not applicable: frozen, faults, record
    margin-check: PASS, every stage's estimate less its margin is no better than the extracted slack less the fill's
    flat-timing: PASS, setup and hold met flat in every mode and corner, parasitics on every loaded net
    clock-check: PASS, insertion 3.737 ns within 5.1 ns and skew 0.310 ns within 0.7 ns at every corner
    views-check: PASS, every view read back and every slack within 0.087 ns of sign-off's
    supply-sources-check: PASS, signoff/ceu_top_power.toml equals the feed points of build/views/ceu_top/ceu_top.lef
    release-compare: release 1.0 rebuilt equal to runs/release_1.0.sha256
    release-compare: release 1.1 rebuilt equal to runs/release_1.1.sha256
    antenna-strict: PASS, no marker in ceu_top with diodes counted per metal level
    signoff: every step passed

Sign-off's DRC passed the top in 948 s and the partition in 782 s, and
its drop check fed the two moved pin shapes of VSS at y = 1312.34 um.

The north margin near the marker, on L22 (first picture) and L23 (second; TopMetal1
blue, TopMetal2 red, TopVia2 black; x = 1990 to 2140 um, y = 1280 to
1332 um, drawn by ``scripts/strap_picture.py``):

.. image:: img/ceu_top_north_strap_l22.png
   :width: 600

.. image:: img/ceu_top_north_strap.png
   :width: 600

.. image:: img/ceu_top_routed.png
   :width: 700

1 Figures
=========

Every figure of ``runs/signoff.csv`` equals R42's at both levels, and so
do the project's figures:

================================== ============ ============
Figure                             Part         Top
================================== ============ ============
setup slack, func slow (ns)        +1.110       +0.964
hold slack, fast (ns)              +0.129       +0.133
power at the workload (mW)         19.64        84.79
placed cells                       16,206       10,465
cell area (um2)                    348,006      201,524
static drop, worst rail            0.027%       0.179%
================================== ============ ============

Flat timing gives +0.829 ns setup at the slow corner and +0.052 ns hold
at the fast one, and +2.095 and +0.140 ns at the typical corner. The
margin check's table equals R42's (the top's largest need is 0.401 ns
against 0.50 at detailed routing). The scan chains (1,668 x 8, 761, 762,
186 and 83 flops), the spare lists (204 and 136 cells) and the surviving
mutants (five and two) are R42's. The views read back within 0.0018 ns
of sign-off's slack.

The top's views differ from release 1.5's, rebuilt from commit 36c9b48
outside this run, in the two LEF lines of the strap's pin shapes and the
GDS band from 1307.34 to 1309.34 um on TopMetal2 and its pin layer; the
Liberty, netlists and SDC are equal byte for byte and the SPEF files
differ in their dates. The partition's views are equal but for the dates
in its GDS and SPEF files.

2 Not run
=========

The twelve bench runs took 68 s in the partition's sign-off and 90 s in
the top's, over the advice of 40 s. Layouts L19 to L21 of releases 1.2 to
1.4 were not checked for the same gap. No own check covers the
wide-line rules of the other metals. The other items not run are those
of R42.
