=====================================
R43 Release run of release 1.5
=====================================

Run R43 cloned the repository at commit 3c06afa, which holds run R42's
sign-off rows, into an empty folder beside the project with an empty
build folder, and ran ``make signoff SIGNOFF_ARGS=--release``: both
levels from synthesis to the filled GDS at the flow's eight threads,
every project check on the routed layouts, the sign-off command with its
release bars on the partition and the top, the power breakdown, the hold
census and the gates' activity, the hand-off views with their read-back
and the supply pin check, the dealer's proof against release 1.1's RTL,
the strict antenna check, and the rebuilds of releases 1.0 and 1.1 from
their own commits. It ran alone and took 47 min 12 s, and gave::

    release-compare: release 1.0 rebuilt equal to runs/release_1.0.sha256
    release-compare: release 1.1 rebuilt equal to runs/release_1.1.sha256
    dealer: equivalent to release 1.1 (11 s): EQUIVALENT (exit 0)
    SIGNOFF PASS ceu_part: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS ceu_top: 32 passed; not applicable: frozen, faults
    signoff: every step passed

The lock was compared with the specification's limits (``lock`` passed
at both levels), and the record check found every main figure within 2%
of run R42's rows. The project's scripts passed on both layouts::

    scan-shift-top: PASS, chains 0 to 11 of 1668 1668 1668 1668 1668 1668 1668 1668 761 762 186 83 flops shift at their traced length
    reset-xcheck-top: PASS, no control output unknown from the first edge of reset to 26.524 us (10 accesses, 0 strobes, 1 s)
    fill-keepout: PASS, no fill of one level lies where the other draws or routes
    floorplan_check: build/top/13_final.def meets its floorplan and scan targets
    spare-list top: PASS, all 136 spares kept in build/top/13_final.def
    flat-timing: PASS, setup and hold met flat in every mode and corner, parasitics on every loaded net
    clock-check: PASS, insertion 3.737 ns within 5.1 ns and skew 0.310 ns within 0.7 ns at every corner
    margin-check: PASS, every stage's estimate less its margin is no better than the extracted slack less the fill's
    views-check: PASS, every view read back and every slack within 0.087 ns of sign-off's
    antenna-strict: PASS, no marker in ceu_part with diodes counted per metal level
    antenna-strict: PASS, no marker in ceu_top with diodes counted per metal level

The routed DEFs of both levels have the digests that run record R42
gives, so R43 signed off layout L22 itself, with R42's figures (run
record R42, section 3). The generated tables of the technology set-up and
the integration notes come from R42's build (``make doc-tables``, commit
a0f5a42) and were not made again from R43's.

The run gave no scan capture patterns, no glitch power and no duty of the
top's 160 gates, which no step of ``make signoff`` measures.
