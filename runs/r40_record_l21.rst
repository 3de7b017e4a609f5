===============================================
R40 Record run of layout L21 (release 1.4)
===============================================

Release 1.4 fixes two faults of release 1.3's recentre rule after a path
event, both in ``ceu_tu_ptr`` (commit 3a5b861).

* After eight steps of the path's count with no deciding V2 between them,
  the entry's generation equalled the byte's sum again, so the tributary
  counted as current, no V2 decided a recentre and every channel of the
  path stayed held. The cause was that only a deciding V2 wrote the
  generation. A stale V2 that decides nothing now writes the byte's sum
  less one, so the entry stays stale and counts from that V2.
* A first V2 after a ``P_MODE`` write or a path event that carried an
  increment or a decrement decided nothing, because only a word with the
  active value agreed. A word that is exactly the active pointer with its
  five I bits, or its five D bits, inverted now agrees as well, and the
  adjustment is taken with the recentre as interface section 6.3 gives.
  Neither word can come from a source whose pointer moved, since it
  differs from every word of another pointer below 256.

The reference model mirrors both. The partition's RTL is unchanged, so
layout L21 is the partition of L20 with the top laid out again. The top's
Telecom Bus, register and test pins are now placed from the places of
L20 (``flow/top/pin_places.tcl``, commit 4f60f83), since the pin placer
moved most of them on the changed netlist. All 291 pin places, the
outline, the obstructions and the pin shapes of the top's LEF equal
release 1.3's. Only the pins' antenna figures differ.

Run R40 is ``make signoff SIGNOFF_ARGS=--record`` on the project's own
build at commit f058559, which wrote the sign-off rows of
``runs/signoff.csv``. It took 41 min 36 s, since the partition's stages
were kept, and every step passed::

    SIGNOFF PASS ceu_part: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS ceu_top: 31 passed; not applicable: frozen, faults, record
    margin-check: PASS, every stage's estimate less its margin is no better than the extracted slack less the fill's
    flat-timing: PASS, setup and hold met flat in every mode and corner, parasitics on every loaded net
    clock-check: PASS, insertion 3.703 ns within 5.1 ns and skew 0.255 ns within 0.7 ns at every corner
    views-check: PASS, every view read back and every slack within 0.087 ns of sign-off's
    release-compare: release 1.0 rebuilt equal to runs/release_1.0.sha256
    release-compare: release 1.1 rebuilt equal to runs/release_1.1.sha256
    antenna-strict: PASS, no marker in ceu_top with diodes counted per metal level
    signoff: every step passed

.. image:: img/ceu_top_routed.png
   :width: 700

1 Bench run
===========

The bench run ``first_v2`` holds one step for each fault. Sign-off takes
at most 12 bench runs and the project had 11, so both faults share the
run. Every channel is followed on its source's bits, and the checks read
``P_HOLD``, ``P_LIVE``, ``P_RECENTRE`` and ``TU_STATUS`` against the
interface, not against the reference model.

* Fault 2: partition 2 takes a ``P_MODE`` write of its own mode,
  acknowledged just after the V2 bytes of a container of phase 1, and
  tributaries 32 to 43 carry exact increments (pointers 10, 0, 34, 105,
  139, 70 and 138) and decrements (10, 35, 36, 0 and 139) at their first
  V2 after it. Each must decide the recentre there, and the partition must
  be live within 1 ms of the acknowledge, 5 us more with the increment at
  139. Partition 1 takes the same write with one bit wrong in the V2 byte
  of an increment and a decrement, which must decide nothing, and must be
  live within 1.5 ms. Then a dropped frame pulse brings exact words to
  tributaries 0 to 9, 50 and 60 at the first V2 after the confirmed
  phase, which must decide.
* Fault 1: the frame pulse is left out seven times, four frames apart, at
  AU-4 pointer 623, so the count takes eight steps with no V2
  interpreted. Every channel must be released at the V5 after its first
  V2 and resume at a container start of its source.

The run fails on release 1.3 in two and four states with the same line::

    BENCH FAIL first adjustment: first adjustment step, channel 42 (partition 2 channel 0,
    tributary 32) sends no bit by 990.5 us after the acknowledge of the P_MODE write of
    partition 2, 3.0 us after the container of its second V2 opened: its first V2 after the
    acknowledge, the increment of 10, V1 V2 = 0x6a 0xa0, decided no recentre

With ``+keep_going`` the step of fault 1 fails on release 1.3 as well::

    LOF burst: P_HOLD of partition 1 reads 0x1fffff at 11143.805 us, 502.3 us after the
    first V2 of path 0 that followed 8 steps of its count with no V2 interpreted

On release 1.4 it passes in 11.0 s in two states and 31.5 s in four, and
so do the other eleven runs, ``make model-check`` and ``make
bench-fault``. The table gives the step's figures against its bounds.

====================================== ============ ============
Figure                                 Measured     Bound
====================================== ============ ============
partition 2 live again, exact words    995.0 us     1,007.0 us
partition 1 live again, bit errors     1,315.5 us   1,502.0 us
burst: release after the first V2      4.5 to 500.6 502.0 us
                                       us
====================================== ============ ============

2 Margins on the scaled extraction
==================================

The margin check of L21 is given below (ns). The partition's rows equal
those of L20.

====== ============== ======= ========= ========== ========= =======
Level  Stage          Margin  Estimate  Extracted  Less fill Needs
====== ============== ======= ========= ========== ========= =======
part   detail_route   0.50    1.150     1.039      0.699     0.451
top    detail_place   0.60    0.568     0.506      0.166     0.402
top    clock_tree     0.70    0.378     0.506      0.166     0.212
top    global_route   0.49    0.311     0.506      0.166     0.145
top    detail_route   0.50    0.561     0.506      0.166     0.395
====== ============== ======= ========= ========== ========= =======

3 Figures
=========

The table gives sign-off's figures of L21 against release 1.3's record
run R38 (layout L20).

================================== ============ ============ ============ ============
Figure (sign-off)                  Part, 1.3    Part, 1.4    Top, 1.3     Top, 1.4
================================== ============ ============ ============ ============
setup slack, func slow (ns)        +1.110       +1.110       +0.994       +1.015
hold slack, fast (ns)              +0.129       +0.129       +0.135       +0.127
power at the workload (mW)         19.64        19.64        84.30        84.30
cells at synthesis                 11,437       11,437       6,664        6,681
placed cells                       16,206       16,206       10,510       10,336
cell area (um2)                    348,006      348,006      192,718      193,225
static drop, worst rail            0.028%       0.027%       0.179%       0.179%
================================== ============ ============ ============ ============

The top's worst setup is now the output path from ``u_part0/scan_out[1]``
to ``scan_out[1]`` (+1.015 ns), and its worst path between registers runs
from the core reset synchronizer to ``u_part0/core_rst_n`` (+1.086 ns).
Flat timing gives +0.828 ns setup at the slow corner and +0.129 ns hold
at the fast one, and +2.157 and +0.223 ns at the typical corner. The
chains keep their lengths (1,668 eight times, 726, 726, 185 and 83).

The partition's views are byte for byte those of release 1.3. Its
sign-off figures are those of R38 but for the workload's power, 19.64 mW
(19.6405 against 19.6375), and the DS1 throughput of 129,602 kbit/s
(129,607), both from the workload run through the new top. The mutants
that survive are the same five in the partition and two at the top.
Coverage is 97.07% of lines and 96.98% of branches in the partition, and
98.76% and 98.13% at the top.

4 Not run
=========

The gate activity run measured the partitions' gates; the top's were not
measured. No scan capture patterns exist. The twelve bench runs took 61 s
in sign-off, over its advice of 40 s. The SONET form of the fault 1 case
(four missing pulses at STS-1 pointer 350) and a path pointer jump as the
path event of fault 2 are not in the sign-off bench, since it takes no
thirteenth run. Both were written as runs of their own on a branch that
was not merged. There each failed on release 1.3 and passed on release
1.4's RTL in two and four states, and neither was run again here.
