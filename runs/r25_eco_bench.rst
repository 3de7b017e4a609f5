=================================================
R25 Bench steps of release 1.1 on both releases
=================================================

Release 1.1's bench and model changes are one patch, ``eco/bench.patch``,
applied after ``eco/rtl.patch`` to a copy of the sources in ``build/eco``
(``make eco-source``). The patch adds four runs, each a few seconds long,
and brings the model to the 1.1 text of interface sections 5.4, 6.3, 6.5
and 7.2 and specification sections 2.2, 3.1 and 3.6. A source follower
judges every delivered bit against the tributary's own source: after a
recentre it allows ones, then the bits stored before the hold, then one
jump, which must land on the first bit of a container.

============== ============================================================================
Run            Steps
============== ============================================================================
recentre_e1    C1 at E1 pointers 10, 0, 32, 139 (increments) and 10, 1, 33 (decrements);
               F1, a decrement at pointer 35; a pending recentre kept and decided again
recentre_ds1   C1 at DS1 pointers 10, 0, 24, 103 and 10, 1, 25; C2 in SONET; C3 as in the
               design review (partition 1, its own mode)
recentre_mode  the refill guard; C3 in SDH, three ways (own mode, other mode and back, an
               acknowledge just after the V2 bytes at pointer 139, the case of F7); F5
recentre_lof   C2, a Telecom Bus reset of six frames; F3, a wrong first H4 after LOF
============== ============================================================================

On release 1.0
==============

``make eco-bench-on-release`` builds the bench from the released RTL with
only the bench patch and passes only when every new run fails. Each did,
on the fault it names::

    recentre_ds1 FAIL  BENCH FAIL C1 step, channel 68 (partition 3 channel 5, tributary 68) bit mismatch: expected 1 (channel held), got 0
    recentre_e1  FAIL  BENCH FAIL C1 step, channel 3 (partition 0 channel 3, tributary 3) bit mismatch: expected 1 (channel held), got 0
    recentre_lof FAIL  BENCH FAIL C2 step, channel 21 (partition 1 channel 0, tributary 16) sends 0 during AIS
    recentre_mode FAIL BENCH FAIL P_HOLD of partition 3 after its own pass: C3 step, channel 67 (partition 3 channel 4, tributary 52) reads 0 at 3049.125 us, expected 1

With ``+keep_going`` the same binary shows the faults themselves::

    C1  channel 6 after its recentre at 3160.527 us sends the stored bits up to source bit 6912, then 8 bits that are not the source's, then source bits from 7176
    C2  channel 0 after its recentre at 4045.861 us sends 0 ones, then source bits from 7942, which is 774 bits into the container that opened at 7168
    C2  (DS1) channel 69 after its recentre at 8015.280 us sends 0 ones, then source bits from 12091, which is 511 bits into the container that opened at 11580
    C3  P_LIVE of partition 1 reads 0x000000 1002 us after the acknowledge of a P_MODE write of the mode it has, expected 0x1fffff: 21 channels stay silent
    F1  channel 12 bit mismatch: expected 1 (channel held), got 0 at 3164.546 us
    F3  channel 15 bit mismatch: expected 1 (channel held), got 0 at 5922.695 us

The silent half of the F5 step behaves the same on both releases and
passes on 1.0. Release 1.0 also keeps a pending recentre, but fails that
step at tributary 45 (E1 pointer 35), a C1 case.

The refill guard
================

The top never deals a RECENTRE to a channel that is not held, so no run of
the top reaches the guard that keeps a refill off a recentre's parked fill
offset. The guard step drives partition 0's deal port from the bench
(interface, section 9) and landed 48 refills on a parked offset, on both
releases::

    guard: 48 refills landed on a parked fill offset in 8 rounds of 3 channels, 24 after a pair of RECENTREs and 24 after the last bit of a word

A copy of the RTL with the guard dropped (``word_load[c] && !recentre_pending[c]``
made ``word_load[c]`` in ``ceu_out_buf``) failed the step at 61 us::

    BENCH FAIL guard: channel 0 sends 1 at cycle 7058, 2 bits after a recentre with D = 5, where bit 189, 256 + D behind its write position, is 0

The step forces partition 0's ports and counts inside ``u_out_buf``, so it
is built only where the project's bench sets ``CEU_TB_GUARD``
(``make eco-bench``). The sign-off command builds its mutant and gate runs
from a flattened netlist without that hierarchy, and there the step prints
that it was left out. A sign-off mutant that drops the guard would
therefore survive, and the copy above was made by hand.

Copies that undo F3 and F5 failed their steps (a recentre 774 bits into
the container, and ``F5 step, channel 0 strobes while silent``).

On release 1.1
==============

Every run passes on the patched copy in two states (``make eco-bench``)
and four states (``make eco-bench-four-state``), as do ``bench-fault`` and
the model's own check (``make eco-model-check``). Times before the step for
the frame-found mutant below was added, with four runs side
by side and a load of 6 to 7 on the machine:

============== ========== ===========
Run            Two states Four states
============== ========== ===========
workload       13.4 s     56.8 s
sdh            12.1 s     54.9 s
ports          7.7 s      35.2 s
recentre_e1    6.4 s      30.9 s
recentre_ds1   8.0 s      33.3 s
recentre_mode  6.4 s      24.1 s
recentre_lof   7.3 s      24.6 s
============== ========== ===========

In the ECO's sign-off the seven runs took 55 s together, against the
command's advice of 40 s for its gate and mutant runs (run R26).

The sign-off command's mutants on the patched copy (run R26) left three
survivors: ``ceu_clear`` line 19 and ``ceu_vc_seek`` line 102, which
survive release 1.0 too (run R20), and ``ceu_frame_align`` line 96
(``aligned_once`` stuck at 0), which release 1.0's ``ports`` run killed.
That mutant only stops ``frame_found`` from stepping each path's count of
path events. In 1.1 the confirmation of the phase after every LOF steps
the count again, so the missing step shows at the ports only where a
tributary's count wraps at eight between two of its V2 bytes (interface,
section 7.2). A step added to ``recentre_mode`` finds the frame after the
V2 bytes and writes ``P_MODE`` of partition 1 seven times before the next
ones: the design then sees nine steps and recentres the partition, and a
copy that drops the frame-found step sees eight and stays silent::

    recentre_mode FAIL  BENCH FAIL C3: P_LIVE of partition 1 reads 0x000000 1002 us after the acknowledge of a P_MODE write of the mode it has, made 7 times after the frame was found, expected 0x00ffff: 16 channels stay silent

With that step in, the times of the runs on the patched copy were:

============== ========== ===========
Run            Two states Four states
============== ========== ===========
workload       12.8 s     47.2 s
sdh            11.8 s     43.2 s
ports          8.1 s      25.8 s
recentre_e1    7.1 s      22.9 s
recentre_ds1   7.4 s      27.7 s
recentre_mode  6.6 s      23.2 s
recentre_lof   6.3 s      22.0 s
============== ========== ===========

Run R27 repeats the sign-off command's mutants with it.

Open
====

* C2 is covered at one reset length and start frame per mode. A reset that
  starts in a frame opening at another path phase shows no fault on 1.0.
* The F1 step checks the bits, not the rate of the first multiframe, since
  the rate check leaves out recentres whose tributary takes an adjustment.
* After a partition's pass the model takes the write at the bench's
  acknowledge, a few bytes after the top, so the exact ``D`` of those
  recentres is not checked.
* The mutants ``ceu_dpll`` line 105 and ``ceu_part_regs`` line 243, whose
  proofs did not finish in run R20, were tried on the patched bench with
  the assertions left out. Both survive every run: the first changes only
  bank B's output register, which every use reloads, and the second only
  ``reg_rdata`` during a ``P_MODE`` write's acknowledge, which the
  interface defines for reads only. Neither can be judged from the ports,
  and both stay open.
