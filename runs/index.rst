=====================
Bankside-CEU run list
=====================

Each run that decided something has a record in this folder. The table
gives the stage reached and the main figures at the slow corner, from the
flow's own reports unless the record says otherwise. Slacks are in ns, areas
in um2, and a dot marks a figure that the run did not measure.

====== ========== ======== =============== ========= ======== ======= ========== ===== ========= ============================
Run    Date       Level    Stage reached   WNS       TNS      Hold    Overflow   DRC   Cells     Area
====== ========== ======== =============== ========= ======== ======= ========== ===== ========= ============================
R1     2026-12-20 part     synthesis       -0.204    -1.25    .       .          .     15,955    505,102 (synthesis)
R2     2026-12-19 part     placement       +1.094    0        .       .          .     13,221    50.2% utilization
R2     2026-12-19 top      placement       +0.747    0        .       .          .     9,299     84% utilization
R3     2026-12-20 part     GDS             +1.202    0        +0.137  0          0     19,916    587,419
R3     2026-12-20 top      GDS             +0.551    0        +0.139  0          0     10,148    4,869,475
R4     2026-12-20 both     bench, mutants  .         .        .       .          .     .         .
R5     2026-12-20 part     sign-off        +1.197    0        +0.123  0          0     19,912    356,232 (cells)
R6     2026-12-20 top      sign-off        +1.282    0        +0.132  0          0     10,010    180,010 (cells)
R7     2026-12-20 part     sign-off        +1.197    0        +0.123  0          0     19,912    356,232 (cells)
R8     2026-12-20 part     GDS             +1.198    0        +0.140  0          0     20,122    590,756
R8     2026-12-20 top      GDS             +0.662    0        +0.138  0          0     9,861     4,866,788
R9     2026-12-20 part     sign-off        +1.369    0        +0.122  0          0     .         357,166 (cells)
R10    2026-12-20 part     sign-off        +1.149    0        +0.137  0          0     20,122    359,569 (cells)
R11    2026-12-20 top      sign-off        .         .        .       .          .     9,861     stopped in DRC
R12    2026-12-20 part     sign-off        +1.149    0        +0.137  0          0     20,122    359,569 (cells)
R12    2026-12-20 top      sign-off        +1.006    0        +0.125  0          0     9,982     178,557 (cells)
R13    2026-12-20 top      sign-off        +1.006    0        +0.125  0          0     9,982     178,557 (cells)
R14    2026-12-20 both     clean rebuild   +1.006    0        +0.125  0          0     90,470    bit-equal to R12
R15    2026-12-20 both     bench           .         .        .       .          .     .         .
R16    2026-12-20 part     sign-off        +1.153    0        +0.127  0          0     20,364    361,115 (cells)
R16    2026-12-20 top      sign-off        +1.180    0        +0.137  0          0     10,231    182,073 (cells)
R17    2026-12-20 part     sign-off        +0.911    0        +0.125  0          13    20,415    363,380 (cells)
R18    2026-12-20 both     fill, DRC, LVS  .         .        .       .          0     .         L12 with fill
R19    2026-12-20 both     bench           .         .        .       .          .     .         .
R20    2026-12-20 both     bench, mutants  .         .        .       .          .     .         .
R21    2026-12-20 part     sign-off        +1.218    0        +0.113  0          0     20,460    362,230 (cells)
R21    2026-12-20 top      sign-off        +1.308    0        +0.129  0          0     11,151    197,868 (cells)
R22    2026-12-20 part     release         +1.218    0        +0.113  0          0     20,460    362,230 (cells)
R22    2026-12-20 top      release         +1.308    0        +0.129  0          0     11,151    197,868 (cells)
R23    2026-12-20 top      static drop     .         .        .       .          .     .         L16 drop traced
R24    2026-12-20 both     clean rebuild   .         .        .       .          .     .         equal to R21/R22
R25    2026-12-20 both     bench           .         .        .       .          .     .         release 1.1 steps
R26    2026-12-20 top      ECO sign-off    +0.247    0        +0.131  0          0     11,405    201,123 (cells)
R27    2026-12-20 part     release         +1.218    0        +0.113  0          0     20,460    362,230 (cells)
R27    2026-12-20 top      release         +1.308    0        +0.129  0          0     11,151    197,868 (cells)
R27    2026-12-20 top ECO  release         +0.247    0        +0.131  0          0     11,405    201,123 (cells)
R28    2026-12-21 both     clean rebuild   .         .        .       .          .     .         1.0 equal to R21/R22
R28    2026-12-21 top ECO  clean rebuild   +0.247    0        +0.131  .          .     .         1.1 equal to R27
R29    2026-12-21 both     power census    .         .        .       .          .     11,441    476,829 (1.2 synthesis)
R30    2026-12-21 top      GDS, drop       +0.556    0        +0.129  .          0     .         pins at the strap ends
R31    2026-12-21 part     final database  +1.098    0        +0.132  .          0     16,251    187 spares, 577,867
R31    2026-12-21 top      final database  +0.579    0        +0.137  .          0     9,967     119 spares, 4,436,510
R32    2026-12-21 part     sign-off        +1.092    0        +0.113  0          0     16,196    347,940 (cells), L19
R32    2026-12-21 top      sign-off        +1.201    0        +0.120  0          0     10,232    191,343 (cells), L19
R33    2026-12-21 both     RTL proofs      .         .        .       .          .     .         dealer proved, part open
R34    2026-12-21 both     release         +1.092    0        +0.113  0          0     .         views read-back failed
R35    2026-12-21 part     release         +1.092    0        +0.113  0          0     16,196    347,940 (cells), L19
R35    2026-12-21 top      release         +1.201    0        +0.120  0          0     10,232    191,343 (cells), L19
R36    2026-12-21 both     bench           .         .        .       .          .     .         four fault runs, 1.2 and 1.3
R37    2026-12-21 part     GDS, margins    +1.039    0        +0.128  .          0     16,210    scaled extraction, 1.2 RTL
R37    2026-12-21 top      GDS, margins    +0.445    0        +0.132  .          0     10,250    scaled extraction, 1.2 RTL
R38    2026-12-21 part     sign-off        +1.110    0        +0.129  0          0     16,206    348,006 (cells), L20
R38    2026-12-21 top      sign-off        +0.994    0        +0.135  0          0     10,510    192,718 (cells), L20
R39    2026-12-21 part     release         +1.110    0        +0.129  0          0     16,206    348,006 (cells), L20
R39    2026-12-21 top      release         +0.994    0        +0.135  0          0     10,510    192,718 (cells), L20
R40    2026-12-21 part     sign-off        +1.110    0        +0.129  0          0     16,206    348,006 (cells), L21
R40    2026-12-21 top      sign-off        +1.015    0        +0.127  0          0     10,336    193,225 (cells), L21
R41    2026-12-21 part     release         +1.110    0        +0.129  0          0     16,206    348,006 (cells), L21
R41    2026-12-21 top      release         +1.015    0        +0.127  0          0     10,336    193,225 (cells), L21
R42    2026-12-22 part     sign-off        +1.110    0        +0.129  0          0     16,206    348,006 (cells), L22
R42    2026-12-22 top      sign-off        +0.964    0        +0.133  0          0     10,465    201,524 (cells), L22
R43    2026-12-22 part     release         +1.110    0        +0.129  0          0     16,206    348,006 (cells), L22
R43    2026-12-22 top      release         +0.964    0        +0.133  0          0     10,465    201,524 (cells), L22
R44    2026-12-24 part     sign-off        +1.110    0        +0.129  0          0     16,206    348,006 (cells), L23
R44    2026-12-24 top      sign-off        +0.964    0        +0.133  0          0     10,465    201,524 (cells), L23
R45    2026-12-24 part     release         +1.110    0        +0.129  0          0     16,206    348,006 (cells), L23
R45    2026-12-24 top      release         +0.964    0        +0.133  0          0     10,465    201,524 (cells), L23
====== ========== ======== =============== ========= ======== ======= ========== ===== ========= ============================

Records:

* ``r1_nco_width.rst``: size study of ``NCO_WIDTH``
* ``r2_first_placement.rst``: first placement of both levels
* ``r3_first_route.rst``: both levels routed to GDS, with the project's
  timing checks
* ``r4_bench_mutants.rst``: testbench, four-state runs and mutants
* ``r5_first_signoff.rst``: first whole sign-off run of the partition
* ``r6_top_signoff.rst``: sign-off of the top's logic, timing, layout and decks
* ``r7_part_signoff.rst``: second whole sign-off of the partition, recorded
  in ``signoff.csv``
* ``r8_calibration.rst``: RC calibration, partition tree bound and margins
  over seven layouts, the last of which is signed off
* ``r9_signoff_layout5.rst``: whole sign-off runs of both levels on an
  earlier layout
* ``r10_part_signoff.rst``: whole sign-off of the partition on layout L7,
  SIGNOFF PASS
* ``r11_top_signoff_stopped.rst``: the top's run on L7, stopped for a
  register-port change that a new bench step called for
* ``r12_final_signoff.rst``: whole sign-off of both levels on the final
  layout
* ``r13_top_signoff.rst``: the top's whole sign-off on the final layout,
  SIGNOFF PASS
* ``r14_clean_rebuild.rst``: ``make signoff`` from a clean clone, which
  rebuilt the signed-off layout bit for bit
* ``r15_hold_cases.rst``: directed bench steps for the cases of the
  second design review, before and after the channel hold
* ``r16_hold_signoff.rst``: layouts L9 to L12 of the hold RTL, the slew of
  the SRAM ties, and the whole sign-off of both levels on L12
* ``r17_outline.rst``: the outline at 53%, the slew margin, the RC table
  on the new outline and the cells added after synthesis by cause
* ``r18_fill.rst``: metal and active fill, the density rules and the fill's
  effect on extraction
* ``r19_rtl_changes.rst``: the payload mapper start, the recentre to the
  steady fill at V5 and the lost recentre, with the bench's new checks
* ``r20_mutant_tests.rst``: a bench step and equivalence proofs for the
  survivors of run R16's mutant check
* ``r21_release.rst``: layout L16 of release 1.0, its sign-off with the
  record (R21) and with the release bars (R22) on a clean clone, and the
  hand-off views
* ``r23_ir_trace.rst``: the top's static drop on L16 traced to the
  supply pins that feed it, measured again at the chip's feed, and the
  lane ends proposed for the ECO
* ``r24_release_rebuild.rst``: release 1.0 rebuilt from a clean clone and
  compared with runs R21 and R22 by content
* ``r25_eco_bench.rst``: the bench steps of release 1.1 on both releases,
  the refill guard and the mutants
* ``r26_eco.rst``: the ECO of the top, its cells, nets and timing, and the
  first whole sign-off of its configuration
* ``r27_release_1_1.rst``: the release run of release 1.1 on a clean clone,
  release 1.0 rebuilt and the ECO signed off with it
* ``r28_release_rebuilds.rst``: releases 1.0 and 1.1 rebuilt from their
  own commits by ``make release-compare``, release 1.1's digests, and its
  timing and power against run R27
* ``r29_power_census.rst``: hold multiplexers, clock gates and power by
  kind of cell of release 1.1, and the clock gates of release 1.2's
  synthesized partition with their duty on the workload
* ``r30_supply_pins.rst``: the top's supply pins at the strap ends, the
  drop fed there, and flat timing at the typical corner
* ``r31_spare_cells.rst``: spare-cell islands at both levels, their rule,
  places, scan chains and timing, and the sign-off settings they need
* ``r32_gated_layouts.rst``: gated layouts L17 to L19, the load enables,
  the outline with spares, the record sign-off of both levels and the
  power by class
* ``r33_rtl_equivalence.rst``: release 1.2's RTL against release 1.1's,
  the dealer proved and the partition without an answer, with the bench
* ``r34_release_1_2.rst``: the release runs of release 1.2, R34, whose
  views' read-back failed on the spare gates' open outputs, and R35
* ``r36_fault_tests.rst``: the four bench runs of the faults of release
  1.2, failing on 1.2 and passing on 1.3 in two and four states, and the
  two existing steps that rested on the old behaviour
* ``r37_scaled_extraction.rst``: the flow's final timing, margin check
  and partition views on the extraction scaled by corner, and the stage
  margins derived again
* ``r38_record_l20.rst``: layout L20 of release 1.3 and its record
  sign-off of both levels
* ``r39_release_1_3.rst``: the release run of release 1.3 on a clean
  clone
* ``r40_record_l21.rst``: release 1.4's bench run on releases 1.3 and
  1.4, layout L21 and its record sign-off of both levels
* ``r41_release_1_4.rst``: the release run of release 1.4 on a clean
  clone
* ``r42_record_l22.rst``: release 1.5's bench step on releases 1.4 and
  1.5, layout L22 and its record sign-off of both levels
* ``r43_release_1_5.rst``: the release run of release 1.5 on a clean
  clone
* ``r44_record_l23.rst``: the TopMetal2 strap of the north margin moved
  for TM2.bR, the own check of that rule on layouts L22 and L23, and the
  record sign-off of L23
* ``r45_release_1_6.rst``: the release run of release 1.6 on a clean
  clone
