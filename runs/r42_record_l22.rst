===============================================
R42 Record run of layout L22 (release 1.5)
===============================================

Release 1.5 fixes one fault of release 1.4's recentre rule, in the top
(commit 02c38e3). Up to release 1.4 each byte carried the sum of a 3-bit
count of its path and one of its partition, and a V2 compared that sum
with a copy in the tributary's pointer entry. With ``tbus_clk`` stopped
no V2 reaches the top, but ``P_MODE`` writes 0.5 ms apart still step the
partition's count. Six writes, the frame found and the phase confirmed
after the clock resumed made eight steps, so the sum came back to the
entry's, every entry of the partition counted as current, no V2 decided
a recentre and the written partition stayed silent. The 0.5 ms spacing of
the writes bounds the steps between two V2 bytes only while V2 bytes
arrive every 500 us.

Steps can also gather between two V2 bytes of one tributary when LOF cuts
a V2 row short, when path events and writes meet, and in SONET, where a
partition spans two paths. A flag of each partition for a V2 since its
last step, as first tried, still lets the steps that V2 bytes of other
tributaries allow add up for a tributary whose own V2 is missing. The fix
therefore keeps a flag for each tributary that marks its entry current.
Every step of its path (frame found, exit from LOP or AIS, pointer jump,
phase confirmed) and every acknowledge of a ``P_MODE`` write of its
partition clears the flag, and only a V2 that decides a recentre sets it,
so no number of steps makes a stale entry current. The steps reach the
flags two cycles late, so that they meet the bytes in the pipeline as the
count did. The flags take 84 flops, the pointer store is unchanged, and
bits 29 to 31 of each entry are no longer written. The reference model
follows the same rule (commit 2e7718e).

The partition's RTL is unchanged, so layout L22 is the partition of L20
with the top laid out again by a new run from the same floorplan, pin
places and settings as L21. Its routed DEFs have these digests (SHA-256)::

    8624865ea6aeebaa7a4c2efd1d7b5becb328677be4ff564d2a7d8aff06e5cebd  build/part/13_final.def
    e6c96ab7aa4fe02998bc5e95a91afbc048f111da41496a3411788d751d2384dd  build/top/13_final.def

Run R42 is ``make signoff SIGNOFF_ARGS=--record`` on the project's own
build at commit 04cce80, which wrote the sign-off rows of
``runs/signoff.csv``. It took 48 min, since the partition's stages were
kept, and every step passed::

    SIGNOFF PASS ceu_part: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS ceu_top: 31 passed; not applicable: frozen, faults, record
    margin-check: PASS, every stage's estimate less its margin is no better than the extracted slack less the fill's
    flat-timing: PASS, setup and hold met flat in every mode and corner, parasitics on every loaded net
    clock-check: PASS, insertion 3.737 ns within 5.1 ns and skew 0.310 ns within 0.7 ns at every corner
    views-check: PASS, every view read back and every slack within 0.087 ns of sign-off's
    release-compare: release 1.0 rebuilt equal to runs/release_1.0.sha256
    release-compare: release 1.1 rebuilt equal to runs/release_1.1.sha256
    antenna-strict: PASS, no marker in ceu_top with diodes counted per metal level
    signoff: every step passed

An earlier start of the same run, at commit 6576b61, stopped in sign-off's
``lock`` check at both levels, because commit 7987eb4 had changed a
comment of ``tests/cases/recentre_mode.hex``, one of the locked files.
Commit 04cce80 restored the file, and that start was abandoned.

.. image:: img/ceu_top_routed.png
   :width: 700

1 Bench step
============

The bench run ``first_v2`` gains a third step, "stopped clock" (commit
b1f5499), on the run's own traffic: 63 E1, AU-4 pointer 623 and every
channel followed against its source. ``tbus_clk`` stops at 12145.1 us,
once the top has taken all 63 V2 bytes of a container of phase 1, with no
byte lost. Partition 1 then takes six ``P_MODE`` writes of its own mode,
each raised 520 us after the acknowledge before it, and the clock resumes
where it stopped 30 us after the last acknowledge, 2,662 us after the
stop. The frame is found at 15037.2 us and the phase is confirmed at a
container of phase 1 at 15303.8 us. The step reads ``P_LIVE``,
``P_HOLD``, ``P_RECENTRE`` and ``TU_STATUS`` against the interface, not
against the model. Every channel must be live again by the V5 after its
first V2 after the confirmation and within 1,002 us of the resume, and
must resume at a container start of its source with no false bit.

The step fails on release 1.4 in two and four states with the same line::

    BENCH FAIL stopped clock: P_LIVE of partition 1 reads 0x000000 1000.9 us after tbus_clk
    resumed, expected 0x00ffff within 1002.0 us: 16 channels never come back after 6 P_MODE
    writes while the clock was stopped after 63 V2 bytes

With ``+keep_going`` on release 1.4, ``P_RECENTRE`` and ``P_LIVE`` of
partition 1 also read 0 and none of its 16 channels resumes, while the
other partitions come back 4.4 to 500.6 us after the confirmation.

On release 1.5 the step passes. The channels of partition 1 are live
530.5 to 985.2 us after the resume, every channel 4.4 to 500.6 us after
the confirmation, and the last 997.0 us after the resume (bound 1,002.0
us). The run ``first_v2`` takes 16.5 s in two states and 42.7 s in four
(10.8 s and 31 s before the step). All twelve runs pass in both, and so
do ``make model-check`` and ``make bench-fault``. The runs of F2 and F4
(``jump_phase`` and ``lof_adjust``) and the two earlier steps of
``first_v2`` pass unchanged.

Two forms of the cut row were run once on the same step and are not in
the run. With the clock stopped after 32 of the 63 V2 bytes and six
writes to partitions 1 and 2, release 1.4 leaves silent the channels
whose V2 came before the stop (9 in partition 1 and 7 in partition 2),
and release 1.5 brings every channel back. With eight writes release 1.4
passes, because the V2 bytes that arrive in LOF after the resume write
the entry before the two path steps. The whole-row case of the run holds
the same fault as the first form.

2 Margins on the scaled extraction
==================================

The margin check of L22 is given below (ns). The partition's rows equal
those of L20.

====== ============== ======= ========= ========== ========= =======
Level  Stage          Margin  Estimate  Extracted  Less fill Needs
====== ============== ======= ========= ========== ========= =======
part   detail_route   0.50    1.150     1.039      0.699     0.451
top    detail_place   0.60    0.335     0.444      0.104     0.231
top    clock_tree     0.70    0.385     0.444      0.104     0.281
top    global_route   0.49    0.309     0.444      0.104     0.205
top    detail_route   0.50    0.505     0.444      0.104     0.401
====== ============== ======= ========= ========== ========= =======

3 Figures
=========

The table gives sign-off's figures of L22 against release 1.4's record
run R40 (layout L21).

================================== ============ ============ ============ ============
Figure (sign-off)                  Part, 1.4    Part, 1.5    Top, 1.4     Top, 1.5
================================== ============ ============ ============ ============
setup slack, func slow (ns)        +1.110       +1.110       +1.015       +0.964
hold slack, fast (ns)              +0.129       +0.129       +0.127       +0.133
power at the workload (mW)         19.64        19.64        84.30        84.79
cells at synthesis                 11,437       11,437       6,681        7,046
placed cells                       16,206       16,206       10,336       10,465
cell area (um2)                    348,006      348,006      193,225      201,524
static drop, worst rail            0.027%       0.027%       0.179%       0.179%
================================== ============ ============ ============ ============

The top's worst setup is still the output path from
``u_part0/scan_out[1]`` to ``scan_out[1]`` (+0.964 ns), and its worst
path between registers runs from ``u_dealer.cfg_acknowledge[0]`` to the
register port's read data (+1.285 ns). The least hold at the fast corner
is +0.133 ns, from ``u_dealer.out_chan[12]`` to
``u_dealer.part_deal_chan[12]``. Flat timing gives +0.829 ns setup at the
slow corner and +0.052 ns hold at the fast one, on the output path from
``u_dealer.out_cfg_wdata[71]`` to ``scan_out[8]`` (sign-off's output hold
there is +0.163 ns), and +2.095 and +0.140 ns at the typical corner. The
crossings between the levels keep +0.829 ns setup and +0.172 ns hold. The
clock reaches the latest register 3.737 ns after the pin, with 0.310 ns of
skew over all registers (3.703 and 0.255 ns on L21). The top's new flops
lengthen three of its own chains to 761, 762 and 186 flops (726, 726 and
185), and its chain of 83 and the partitions' eight of 1,668 are
unchanged.
The top has 96 spare cells in 8 islands (84 on L21).

The partition's LEF, Liberty, netlists and SDC are byte for byte those of
release 1.4, and its GDS and SPEF files differ only in their dates (a
comparison with release 1.4's views rebuilt from commit 8dd22d9, made
outside this run). Its sign-off figures are those of R40. The mutants that survive are the same
five in the partition and two at the top. Coverage is 97.07% of lines
and 96.98% of branches in the partition, and 98.76% and 98.12% at the
top.

4 Not run
=========

The gate activity run measured the partitions' gates; the top's were not
measured. No scan capture patterns exist. The twelve bench runs took 74
s in the partition's sign-off and 91 s in the top's, over the advice of
40 s. No step makes F6's own case of eight ``P_MODE`` writes within 0.5
ms, which the interface still excludes, and none makes the SONET form of
the stopped clock, where a partition spans two paths. The two cut-row
forms above were run once and are not in the sign-off bench.
