====================================================
R37 Stage margins on the extraction scaled by corner
====================================================

The flow's final timing and the partition's corner views read the
nominal extraction at every corner, while sign-off and the project's
flat timing scale the extracted capacitance by 1.12 at the slow corner
and 0.88 at the fast one (technology set-up, section 4.1). The margin
check therefore judged each stage's estimate against a figure that was
better than sign-off's, and the partition's fast view, handed to the
top, carried nominal delays.

1 Change
========

One script, ``flow/stages/scale_spef.py``, writes ``13_final_max.spef``
and ``13_final_min.spef`` from the routed extraction of each level (the
stage ``LEVEL-final-parasitics`` of ``flow/flow.mk``). The flow's final
timing, the partition's views, the top's views, the flat timing and the
fill extraction all read these copies, each corner in a session of its
own. The margin check refuses a final timing that is not on the scaled
copy of its corner. Detailed routing no longer ends with an extraction
of its own, so its estimate is what its repair worked on.

2 Margins derived again
=======================

On layout L19, laid out with the old margins, each stage's need is its
estimate less the extracted slack at maximum RC, plus the fill
allowance. The fill allowance is the largest setup loss of either level
with its fill extracted as a grounded net at maximum RC: 0.331 ns at the
top and 0.085 ns in the partition, so 0.34 ns. Each margin is the larger
need of the two levels plus 0.05 ns for the spread between layouts.

The table gives the needs on L19 (ns) and the margins before and after.

================ ================ ============ ======== =======
Stage            Partition need   Top need     Before   After
================ ================ ============ ======== =======
detail_place     0.429            0.089        0.60     0.60
clock_tree       0.391            0.210        0.70     0.70
global_route     0.435            0.266        0.21     0.49
detail_route     0.449            0.387        0.16     0.50
fill             0.085            0.331        0.11     0.34
================ ================ ============ ======== =======

A trial layout with all four derived margins (0.48, 0.45, 0.49 and 0.50)
was worse at both levels, the partition from +1.024 to +0.893 ns and the
top from +0.599 to +0.197 ns in the flow, and failed the margin check at
the partition's placement and tree and at the top's placement. Placement
and the tree keep 0.60 and 0.70. No other values were tried.

3 Results
=========

On the layout with the new margins and release 1.2's RTL the margin
check passed at both levels, and ``make timing-checks`` passed. The
table gives the flow's slack against sign-off's (``--only timing``) in
ns, on L19 with the nominal extraction and on the new layout with the
scaled one.

============== ====================== ====================== ====================== ======================
Slack          Partition, L19         Partition, new         Top, L19               Top, new
============== ====================== ====================== ====================== ======================
slow setup     1.134 / 1.092          1.039 / 1.110          0.629 / 1.201          0.445 / 0.899
slow hold      0.290 / 0.274          0.284 / 0.275          0.358 / 0.358          0.392 / 0.380
fast setup     2.876 / 2.933          2.924 / 2.931          2.585 / 2.962          2.543 / 3.044
fast hold      0.141 / 0.113          0.128 / 0.129          0.134 / 0.120          0.132 / 0.130
============== ====================== ====================== ====================== ======================

The partition's flow now reads 0.071 ns below sign-off at the slow
corner, since the router's extraction carries about 3% more wire
capacitance than sign-off's (217.8 against 211.9 pF). The top's setup
gap is mostly the mode: the flow's worst path starts at ``scan_en``,
which the flow leaves free and sign-off holds at 0. At the fast corner
hold now agrees with sign-off within 2 ps at both levels.

The top's sign-off setup fell from +1.201 to +0.899 ns on the new layout.
Its worst path is now the core reset into ``u_part3``. The partition's
new views are about 0.015 ns slower on that pin, so the loss comes from
the top laid out differently on the new views and not from the scaling.

The generated margin table of the technology set-up is made again only
by a release run, from that run's reports.
