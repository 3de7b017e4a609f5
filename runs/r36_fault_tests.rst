==================================================
R36 Bench runs of the four faults of release 1.2
==================================================

Release 1.2 had four faults at its ports: a read racing a core reset was
acknowledged with ``reg_rdata`` 0, a new data flag with one bit wrong
was not taken, a TU pointer adjustment in LOF or the AIS after it left
the channel one byte off for three multiframes (design review, section 5,
F4), and a path pointer jump that moved the multiframe phase recentred
some tributaries at J2, Z6 or Z7 (F2). Run R36 gathers the four bench
runs written for them from the interface and the specification, each run
on release 1.2's RTL (commit da159a5) and on the fixed RTL (commit
b470839), in two states (Verilator, ``make bench``) and in four (the
simulator, ``make bench-four-state``).

1 Runs and failures on release 1.2
==================================

The scripts lie in ``tb/cases``, which the bench reads for a name that
``tests/cases`` does not hold.

``reset_read`` reads ``ID``, ``TU_STATUS`` of tributary 20 and
``P_NOMINAL`` of partition 2 while ``core_rst_n`` is held low for 0.5 us,
the reset starting a quarter ``reg_clk`` cycle later for each read, from
the edge that samples the request to that read's acknowledge. An
acknowledge that comes before the clearing pass could have ended must
carry the data read before the reset, and a later one the data read
after the pass. On release 1.2::

    BENCH FAIL read of ID with core_rst_n low 1.00 reg_clk cycles after the request was sampled is acknowledged 0.081 us after core_rst_n fell with reg_rdata 0x00000000, expected 0x43455531 (8 positions wrong)

Eight positions failed for each register (``ID`` 1.00 to 2.75 cycles,
``TU_STATUS`` 2.00 to 3.75, ``P_NOMINAL`` 4.00 to 5.75).

``ndf_flag`` (SONET) moves tributary 61 from pointer 60 to 35 by an NDF
sent as 0x1C 0x23 (flag 0001). At the same V2 tributaries 57 to 60 take
increments or decrements with flags 0111, 1110, 0010 and 0100, and then
STS-1 #1 takes an increment with flag 0111 and #2 a decrement with 0010.
The run reads ``TU_STATUS``, ``PATH_PTR``, ``P_HOLD`` and ``P_RECENTRE``
and follows nine channels on their sources' bits. On release 1.2::

    BENCH FAIL errored flag: TU_STATUS of tributary 61 reads 0x0000003c after the NDF with flag 0001 from pointer 60, expected 0x00000023 (NORM, pointer 35)

``lof_adjust`` (SDH, AU-4 at pointer 400, TU-12 pointers spread over 0
to 138) drops one frame pulse, and every tributary increments or
decrements at a V2 that falls in the LOF or in the AIS after it. Every
channel may stay held, but must then resume at a container start of its
source with no false bit. On release 1.2 62 of the 63 channels failed,
the first as::

    BENCH FAIL F4 step, channel 0 (partition 0 channel 0, tributary 0) after the LOF at 3375.083 us sends 1749 ones, then 8 bits that are not the source's, then source bits from 9216, which is 0 bits into the container that opened at 9216, neither the bits stored before its hold nor the start of a container

``jump_phase`` (SONET, every channel followed) jumps each STS-1 by NDF
(to 200, 180 and 250) while the source's multiframe moves two containers
on. On release 1.2 the 56 channels with pointers below 26 failed, the
first with a recentre at Z6::

    BENCH FAIL F2 step, channel 0 (partition 0 channel 0, tributary 0) after the path pointer jump at 2647.747 us sends the stored bits up to source bit 3863, then source bits from 5021, which is 389 bits into the container that opened at 4632

Each script without its fault (exact flags, no adjustments, no phase
move) passes on release 1.2.

2 Results on the fixed RTL
==========================

The table gives each run's wall time.

============= ================== ================= ==================
Run           Release 1.2        Fixed, two states Fixed, four states
============= ================== ================= ==================
reset_read    FAIL, 1.1 s        pass, 1.0 s       pass, 4.7 s
ndf_flag      FAIL, 3.4 s        pass, 3.6 s       pass, 13.6 s
lof_adjust    FAIL, 5.8 s        pass, 6.4 s       pass, 20.9 s
jump_phase    FAIL, 3.5 s        pass, 3.5 s       pass, 14.0 s
============= ================== ================= ==================

On the fixed RTL all 76 reads of ``reset_read`` are right, 48 answered
with the data read before the reset and 28 held back until after the
pass. In ``lof_adjust`` the last channel resumes 18 frames after the AIS,
after the third equal word of its new pointer.

The new steps judge a channel against its source alone, since the
interface lets the design recentre later than the model, and the model's
scoreboard leaves out the affected channels from the event until it finds
them again on the model's data.

3 Existing runs
===============

Two of the seven existing runs failed on the fixed RTL, on steps that
rest on the behaviour the fixes remove::

    sdh          BENCH FAIL rate after recentre: 0 path event recentres of E1 measured, the script expects at least 30
    recentre_e1  BENCH FAIL script error: the repeated H4 brought no V2 before the V5 of a pending recentre

The recentre after a path event now comes up to seven frames later, so
the locked script's rate wait of 14 frames ended before any verdict. The
bench's rate wait adds eight frames to the script's count, and ends as
soon as every verdict is in. The run then measures 47 path-event
recentres of E1, worst -1,646 ppm, after 16 frames. The count that the
script expects and the 3,000 ppm bound are unchanged.

The kept-again step repeated the H4 of the first container after the
path's NDF, which the top now does not take while the path waits for its
phase. The repeat now comes in the first container of phase 1 after the
confirmation, whose V2 decides the recentres. The next container's V3 is
read as V2 and finds 15 recentres pending, which are kept and decided
again. The step's two checks are unchanged.

With these, all eleven runs pass in both states (commit b470839). The
sign-off command's bench check notes that the runs take 62 s together
alone and 91 to 96 s beside another sign-off run, against its advice of
40 s. The seven runs of release 1.2 took 55 s.
