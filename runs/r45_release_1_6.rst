=====================================
R45 Release run of release 1.6
=====================================

Run R45 cloned the repository at commit e9fb9b8, which holds run R44's
sign-off rows and the corrected wide-line space check, into an empty
folder beside the project with an empty build folder, and ran ``make
signoff SIGNOFF_ARGS=--release``: both levels from synthesis to the
filled GDS at the flow's eight threads, every project check on the routed
layouts (``make wide-space`` among them), the sign-off command with its
release bars on the partition and the top, the power breakdown, the hold
census and the gates' activity, the hand-off views with their read-back
and the supply pin check, the dealer's proof against release 1.1's RTL,
the strict antenna check, and the rebuilds of releases 1.0 and 1.1 from
their own commits. It took 59 min 20 s; for most of it two probes of
the wide-line check on Metal2 and Metal3 ran beside it on one core each
(release notes, section 1.6). It gave::

    wide-space: PASS. rule/TM2.bR: no marker of 'Min. space beside a line wider than 5.0 um,
    over a run of more than 50.0 um, is 5.0 um' among 43 merged shapes of 134/0 in ceu_top,
    43 of them wide
    release-compare: release 1.0 rebuilt equal to runs/release_1.0.sha256
    release-compare: release 1.1 rebuilt equal to runs/release_1.1.sha256
    dealer: equivalent to release 1.1 (15 s): EQUIVALENT (exit 0)
    SIGNOFF PASS ceu_part: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS ceu_top: 32 passed; not applicable: frozen, faults
    signoff: every step passed

The lock was compared with the specification's limits (``lock`` passed
at both levels), and the record check passed on every figure of run
R44's rows. The project's scripts passed on both layouts::

    scan-shift-top: PASS, chains 0 to 11 of 1668 1668 1668 1668 1668 1668 1668 1668 761 762 186 83 flops shift at their traced length
    fill-keepout: PASS, no fill of one level lies where the other draws or routes
    floorplan_check: build/top/13_final.def meets its floorplan and scan targets
    spare-list top: PASS, all 136 spares kept in build/top/13_final.def
    flat-timing: PASS, setup and hold met flat in every mode and corner, parasitics on every loaded net
    clock-check: PASS, insertion 3.737 ns within 5.1 ns and skew 0.310 ns within 0.7 ns at every corner
    margin-check: PASS, every stage's estimate less its margin is no better than the extracted slack less the fill's
    views-check: PASS, every view read back and every slack within 0.087 ns of sign-off's
    supply-sources-check: PASS, signoff/ceu_top_power.toml equals the feed points of build/views/ceu_top/ceu_top.lef
    antenna-strict: PASS, no marker in ceu_part with diodes counted per metal level
    antenna-strict: PASS, no marker in ceu_top with diodes counted per metal level

The routed DEFs of both levels have the digests that run record R44
gives, so R45 signed off layout L23 itself, with R44's figures. The
generated tables of the technology set-up and the integration notes come
from R44's build (``make doc-tables``, commit 144df83) and were not made
again from R45's.

Sign-off's DRC runs the kit's deck, which does not report every case of
the kit's rule TM2.bR; ``make wide-space`` stands in for that rule on
TopMetal2. The run gave no scan capture patterns, no glitch power and no
duty of the top's 160 gates, which no step of ``make signoff`` measures.
