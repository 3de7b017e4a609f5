===================================
R13 Whole sign-off of the top, L8
===================================

The top of the final layout L8 was run again at commit 3bc7abe, with the
partition's run of R12 in place (``signoff run signoff/ceu_top.toml -j 8
--record``, 24 minutes beside the CI check of a clean clone). The verdict
was::

    PASS  levels       1 of 1 items passed, 0 s
            ceu_part: build/signoff/ceu_part_r12/report.json says PASS
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS ceu_top: 31 passed; not applicable: frozen, faults, record

Every figure equalled that of R12 (setup +1.006 ns, hold +0.125 ns,
115.2 mW, IR drop 0.024%, mutants 28 of 30 and 19 of 20), and the DRC
with the kit's extra rules again passed::

    PASS  drc          3 of 3 items passed, 1235 s
            note: density was not checked

With the partition's run R12, both levels are signed off on the same
layout and commit. The figures of both runs are in ``runs/signoff.csv``,
which the sign-off command wrote.

The strict antenna check was then run on the top's GDS of L8
(``make antenna-strict-top``, 2 threads)::

    antenna-strict: PASS, no marker in ceu_top with diodes counted per metal level
