===============================================
R38 Record run of layout L20 (release 1.3)
===============================================

Layout L20 is release 1.3's RTL (the four fixes of run R36) laid out from
the floorplan of release 1.2 with the stage margins of run R37. Run R38
is ``make signoff SIGNOFF_ARGS=--record`` on the project's own build at
commit 99e1f92, which wrote the sign-off rows of ``runs/signoff.csv``. It
took 55 min 12 s, and every step passed::

    SIGNOFF PASS ceu_part: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS ceu_top: 31 passed; not applicable: frozen, faults, record
    margin-check: PASS, every stage's estimate less its margin is no better than the extracted slack less the fill's
    flat-timing: PASS, setup and hold met flat in every mode and corner, parasitics on every loaded net
    clock-check: PASS, insertion 3.704 ns within 5.1 ns and skew 0.252 ns within 0.7 ns at every corner
    views-check: PASS, every view read back and every slack within 0.087 ns of sign-off's
    release-compare: release 1.0 rebuilt equal to runs/release_1.0.sha256
    release-compare: release 1.1 rebuilt equal to runs/release_1.1.sha256
    antenna-strict: PASS, no marker in ceu_top with diodes counted per metal level
    signoff: every step passed

.. image:: img/ceu_top_routed.png
   :width: 700

1 Margins on the scaled extraction
==================================

The margin check of L20 is given below (ns). The extracted slack is that
of the flow's final timing on the extraction scaled to maximum RC, less
the fill allowance of 0.34 ns.

====== ============== ======= ========= ========== ========= =======
Level  Stage          Margin  Estimate  Extracted  Less fill Needs
====== ============== ======= ========= ========== ========= =======
part   detail_place   0.60    1.113     1.039      0.699     0.414
part   clock_tree     0.70    1.075     1.039      0.699     0.376
part   global_route   0.49    1.119     1.039      0.699     0.420
part   detail_route   0.50    1.150     1.039      0.699     0.451
top    detail_place   0.60    0.523     0.497      0.157     0.366
top    clock_tree     0.70    0.422     0.497      0.157     0.265
top    global_route   0.49    0.389     0.497      0.157     0.232
top    detail_route   0.50    0.548     0.497      0.157     0.391
====== ============== ======= ========= ========== ========= =======

The partition's RTL did not change, and its layout is the one of run R37
with the new margins.

2 Figures
=========

The table gives sign-off's figures of L20 against release 1.2's release
run R35 (layout L19).

================================== ============ ============ ============ ============
Figure (sign-off)                  Part, 1.2    Part, 1.3    Top, 1.2     Top, 1.3
================================== ============ ============ ============ ============
setup slack, func slow (ns)        +1.092       +1.110       +1.201       +0.994
hold slack, fast (ns)              +0.113       +0.129       +0.120       +0.135
power at the workload (mW)         19.64        19.64        84.15        84.30
cells at synthesis                 11,437       11,437       6,602        6,664
placed cells                       16,196       16,206       10,232       10,510
cell area (um2)                    347,940      348,006      191,343      192,718
static drop, worst rail            0.027%       0.028%       0.179%       0.179%
================================== ============ ============ ============ ============

The top's worst setup path now runs from ``u_reg_if.sonet`` to
``u_tu_ptr.deal_data[6]`` (+0.994 ns), through the pointer logic that the
fixes add. The top has 12 registers more (1,713 at sign-off), and its two
chains of 720 flops grow to 726. Flat timing gives
+0.889 ns setup at the slow corner and +0.110 ns hold at the fast one,
and +2.256 and +0.223 ns at the typical corner.

Power stays within both goals, 20.37 and 90.12 mW. The four partitions
are the same copies, and the top's own cells and pointer SRAM draw 5.75 mW. The mutants
that survive are those of release 1.2, five in the partition and two at
the top, and coverage is 97.1% of lines and 97.0% of branches in the
partition, 98.3% and 96.9% at the top.

3 Not run
=========

The gate activity run measured the partitions' 352 gates; the top's 160
gates were not measured. No scan capture patterns exist. The bench runs
took longer than sign-off's advice of 40 s (release notes, release 1.3, open items).
