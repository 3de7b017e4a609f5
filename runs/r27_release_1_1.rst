================================================
R27 Release run of release 1.1
================================================

This run is the sign-off of release 1.1. The repository was cloned at
03f5bf7 into an empty folder with an empty build folder, and
``make signoff SIGNOFF_ARGS=--release`` ran there with the sign-off
command's release bars. It rebuilt release 1.0 from ``rtl/``, compared it
with runs R21 and R22, made the ECO of the top from the patches in
``eco/``, and ran the sign-off command and every project script on both
layouts. It took 61 min 37 s. The commits after 03f5bf7 change only
documents and run records.

Verdicts
========

::

    release-compare: release 1.0 rebuilt equal to runs R21 and R22
    SIGNOFF PASS ceu_part: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS ceu_top: 32 passed; not applicable: frozen, faults
    SIGNOFF PASS ceu_top_eco: 33 passed; not applicable: faults
    signoff: every step passed

The project's scripts passed on both layouts. On the ECO'd top::

    eco_scan_check: PASS, every released scan link stands
    scan-shift-top: PASS, chains 0 to 11 of 1661 1661 1661 1661 1661 1661 1661 1661 716 717 185 83 flops shift at their traced length
    reset-xcheck-top: PASS, no control output unknown from the first edge of reset to 26.524 us (10 accesses, 0 strobes, 1 s)
    fill-keepout: PASS, no fill of one level lies where the other draws or routes
    floorplan_check: build/top_eco/13_final.def meets its floorplan and scan targets
    flat-timing: PASS, setup and hold met flat in every mode and corner, parasitics on every loaded net
    clock-check: PASS, insertion 3.547 ns within 5.1 ns and skew 0.198 ns within 0.7 ns at every corner
    rc-correlation: PASS, estimated wire capacitance within 10% of extraction at every level
    margin-check: PASS, every stage's estimate less its margin is no better than the extracted slack less the fill's
    views-check: PASS, every view read back and every slack within 0.087 ns of sign-off's
    antenna-strict: PASS, no marker in ceu_top with diodes counted per metal level

The project's equivalence flow proved the ECO's netlist equal to the
patched RTL (``Verdict: EQUIVALENT``), and the ECO bench passed its seven
runs in two states (8 to 19 s each) and four states (22 to 53 s each).

Figures of the ECO'd top
========================

The ECO configuration's figures agree with the record of run R26.

============================== ==============================
Figure                         Run R27
============================== ==============================
setup slack, slow corner       +0.247 ns (func)
hold slack, fast corner        +0.131 ns (func)
flat setup and hold            +0.178 ns, +0.047 ns
clock insertion, skew (slow)   3.547 ns, 0.198 ns
power at the workload          112.7 mW
static drop, strap ends        0.306% VDD, 0.306% VSS
own cells placed               11,405
cells at synthesis             7,266
cells added, removed           273, 19
cells resized, moved           26, 10
nets rerouted                  620
frozen pins, order, outline    0, 0, 0 changes
mutants caught                 29 of 30 all, 19 of 20 control
line and branch coverage       99.1%, 98.3%
DRC, LVS                       clean
============================== ==============================

Its surviving mutants are ``ceu_clear`` line 19 and ``ceu_vc_seek`` line
102, as in release 1.0. The frame-found mutant that run R26 left alive is
caught by the step added in run R25.

Views
=====

Release 1.1's views (``build/views_eco``) were compared with release 1.0's
(``build/views``) built in the same run. The top's LEF and every view of
the partition are equal, but the partition's SPEF files, which differ
only in their date line. The top's GDS, both netlists, its Liberty at the
three corners and its SPEF at the three extraction corners changed. Its
SDC files changed in the reference pin of the ``reg_clk`` scan ports'
delays, which follows the mean clock arrival of that clock's registers.

Not run
=======

Flat timing at the typical corner and scan capture patterns, as for
release 1.0. The bench's seven runs took 62 s in the ECO's sign-off,
against the command's advice of 40 s.
