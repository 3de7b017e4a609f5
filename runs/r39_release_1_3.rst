=====================================
R39 Release run of release 1.3
=====================================

Run R39 cloned the repository at commit a389f70, which holds run R38's
sign-off rows, into an empty folder beside the project with an empty
build folder, and ran ``make signoff SIGNOFF_ARGS=--release``: both
levels from synthesis to the filled GDS at the flow's eight threads,
every project check on the routed layouts, the sign-off command with its
release bars on the partition and the top, the power breakdown, the hold
census and the gates' activity, the hand-off views with their read-back
and the supply pin check, the dealer's proof against release 1.1's RTL,
the strict antenna check, and the rebuilds of releases 1.0 and 1.1 from
their own commits. It ran beside a CI run of commit 09a0060 for its first
twenty minutes, took 54 min 58 s, and gave::

    release-compare: release 1.0 rebuilt equal to runs/release_1.0.sha256
    release-compare: release 1.1 rebuilt equal to runs/release_1.1.sha256
    dealer: equivalent to release 1.1 (16 s): EQUIVALENT (exit 0)
    SIGNOFF PASS ceu_part: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS ceu_top: 32 passed; not applicable: frozen, faults
    signoff: every step passed

The lock was compared with the specification's limits (``lock`` passed
at both levels), and the record check found every main figure within 2%
of run R38's rows. The project's scripts passed on both layouts::

    scan-shift-top: PASS, chains 0 to 11 of 1668 1668 1668 1668 1668 1668 1668 1668 726 726 185 83 flops shift at their traced length
    reset-xcheck-top: PASS, no control output unknown from the first edge of reset to 26.524 us (10 accesses, 0 strobes, 1 s)
    fill-keepout: PASS, no fill of one level lies where the other draws or routes
    floorplan_check: build/part/13_final.def meets its floorplan and scan targets
    flat-timing: PASS, setup and hold met flat in every mode and corner, parasitics on every loaded net
    clock-check: PASS, insertion 3.704 ns within 5.1 ns and skew 0.252 ns within 0.7 ns at every corner
    margin-check: PASS, every stage's estimate less its margin is no better than the extracted slack less the fill's
    views-check: PASS, every view read back and every slack within 0.087 ns of sign-off's
    antenna-strict: PASS, no marker in ceu_part with diodes counted per metal level
    antenna-strict: PASS, no marker in ceu_top with diodes counted per metal level

The routed DEFs of both levels have the digests of the record run's build
(run R38), so R39 signed off layout L20 itself, with R38's figures (run
record R38, section 2). The generated tables of the technology set-up and
the integration notes were made from R39's build by ``make doc-tables
DOC_RUN=R39 DOC_LAYOUT=L20``, with the steady-state rate probe run on the
RTL and bench of commit b470839 (its four cases passed), and
``make doc-tables-check`` passed against them.

The run gave no scan capture patterns, no glitch power and no duty of the
top's 160 gates, which no step of ``make signoff`` measures.
