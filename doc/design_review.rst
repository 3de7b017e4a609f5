==============================
Bankside-CEU design review
==============================

1 Result
========

The architecture was reviewed against the requirements before any design
work, in one round of three independent readings. Each reading worked
concrete cases through the plan: ordinary operation, limits and mode
changes, and the budgets. Ten faults were shown with a failing case. Each
was fixed in the specification, and none was left open. No requirement was
eased.

2 Findings
==========

The findings are listed below with the run or check that covers each. A
cover marked *open* has not run yet, and the reason is given in the
README's list of open items. Runs are those of the run list in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - After a core reset or power-up the DPLL entry of a channel is unknown. Its first service writes the unknown value back and the channel never recovers. Pointer and staging entries keep stale state.
     - Every SRAM is written with zero at every address after the release and on a mode change. No byte is dealt, no strobe rises and no register access is acknowledged until the pass ends (interface, section 7.2).
     - bench runs ``ports`` (core reset alone, ``P_MODE`` write during the pass) and ``sdh`` (mode change in mid-traffic); the four-state reset check on the RTL and the placed netlists
   * - R2
     - serious
     - A TU-12 NDF jump of 40 bytes moves an E1 fill by about 290 bits, past the 512-bit store. Leaving LOP or AIS starts from an arbitrary fill that the loop cannot remove at 50 ppm.
     - The top sends a recentre on NDF, on a new pointer, and on leaving LOP, AIS or LOF. It sets the fill to 256 bits, clears the leak offset and keeps the integrator (interface, section 6.3). Finding S2 moved it from V2 to the next V5.
     - bench runs ``workload`` (VT1.5 NDF both ways, new pointer, LOP and AIS exits) and ``sdh`` (TU-12 NDF both ways, AIS exit), each checking every bit and no slip afterwards
   * - R3
     - serious
     - The top's only power layer, TopMetal2, runs parallel to the Metal1 rails, so most rows of the top strip reach no supply, and the 256x32 SRAM's Metal4 pins have no strap.
     - Vertical TopMetal1 straps in the top strip, tied to the rails and to TopMetal2, and Metal5 straps over the 256x32 (specification, section 7).
     - the power-grid check of each level's flow; sign-off grid at the partition (run R5); sign-off grid and ir at the top (run R13)
   * - R4
     - serious
     - The partitions launch ``trib_*`` and their scan outputs about 2 ns ahead of the top registers' mean, so the port-register window fails for 168 outputs.
     - The partition instances are listed as clocked apart for port timing, because their registers sit at the top's mean behind the pin.
     - the flat timing script on both routed levels (runs R3 and R8); sign-off clocks at the top (run R13)
   * - R5
     - serious
     - The partition clock runs about 2.3 mm around the SRAM strips to the farthest output register, 2.1 to 2.4 ns against a budget of 1.6 ns.
     - Clock pin at the foot of the west routing column. Budget 2.4 ns top, 2.2 ns partition, 0.5 ns margin. Skew 0.15 between copies, 0.35 inside a copy, 0.20 top against partitions (specification, section 8).
     - the clock check on the flat design: 3.567 ns insertion and 0.168 ns skew at the slow corner (run R8)
   * - R6
     - minor
     - The fill-lag table gave ``payload_map`` no cycle, so its spare cycle did not exist.
     - ``payload_map`` has its own cycle, and the table sums to 13 plus one spare (specification, section 3.5).
     - RTL assertions on each level's share of the lag (8 and 5 cycles), active in every bench run
   * - R7
     - minor
     - The 168 ``trib_*`` port buffers would sit in the south strip, 1.19 mm from their pins.
     - A margin of about 30 um above the partitions holds the port buffers and antenna diodes.
     - the floorplan check in CI; sign-off electrical at the top (run R13)
   * - R8
     - minor
     - A core reset alone reset the FIFO's read pointer but left its write pointer, so stale entries were read after the release.
     - The synchronized core reset indication also holds the write pointer at zero.
     - bench run ``ports`` (core reset alone in mid-traffic, first bytes after the release)
   * - R9
     - minor
     - A register reset during a write cleared address and data while the core was capturing them.
     - Only the request flop and the acknowledge synchronizer are reset. Address, write flag and data have no reset.
     - bench run ``ports`` (register reset alone during writes and reads at seven offsets)
   * - R10
     - minor
     - A core reset dropped ``reg_ack`` while ``reg_req`` was still high, so the write was made twice.
     - ``reg_ack`` stays high until ``reg_req`` falls. A core reset only holds back an acknowledge not yet given.
     - bench run ``ports`` (core reset during an acknowledged write, checked for a held ``reg_ack`` and a single write)

3 Second review
===============

A second reading of the plan against the requirements, after the first
full sign-off, worked four more cases through it. Each case held for the
plan. A directed test was written for each and run on the design as it
stood. Three failed and were fixed in the design, and one had already been
fixed after a failing test. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - With no bytes at all, as in a Telecom Bus reset, a locked channel's store runs empty, and every service integrates an error of about -256 bits, so the integrator saturates within a millisecond. The recentre after the frame is found keeps that value, so the loop restarts far from the tributary's rate, and the channel sends stale bits at the wrong rate in the meantime instead of all ones.
     - A channel can be held: its loop is frozen and it sends ones at the rate it had (interface, section 6.4). LOF, now also declared after 64 empty byte slots, holds every channel of every partition with one event, and a tributary in AIS is held at each V2.
     - bench run ``ports`` (``tbus_rst_n`` low for 0.95 ms and ``tbus_clk`` stopped for 100 us, checked for LOF, ``P_HOLD``, ones at the nominal rate, a still integrator and no slip), run R15
   * - S2
     - serious
     - A large TU pointer jump by NDF (0 to 100) recentred the channel at V2, before the gap in the payload that the jump makes. The store then ran empty and slipped while the loop integrated the gap.
     - The recentre is decided at V2 but sent at the first byte of the new container (V5), and the channel is held between, with the bytes of that span not written (interface, section 6.3).
     - bench run ``sdh`` (tributary 40 by NDF from 0 to 100 and back to 10, checked for the hold from V2 to V5, the fill one multiframe on and no slip), run R15
   * - S3
     - serious
     - A path pointer jump without LOP or AIS (AU-4 pointer 0 to 782 by NDF) recentred no channel, since the tributary pointers, being relative to the VC-4, carry no NDF.
     - A path pointer jump is a path event that makes every tributary of the path stale, so each one is held from the jump and recentred at its first V5 after its next V2 (specification, section 3.1).
     - bench runs ``sdh`` (AU-4 by NDF from 0 to 782) and ``workload`` (STS-1 #2 from 300 to 10), each checked for a recentre of every channel of the path and no slip, run R15
   * - S4
     - minor
     - A read raised in the first cycle after a ``reg_rst_n`` pulse over a ``P_MODE`` write took the abandoned write's acknowledge and returned stale data.
     - The abandoned access completes in the core without an acknowledge, and the new access waits for it (interface, section 7.1). This had been fixed in commit 3bc7abe after a failing bench step (run R11).
     - bench run ``ports`` (a read and a write raised in the first cycle after a ``reg_rst_n`` pulse over a ``P_MODE`` write), runs R11 and R15

4 Recentre change
=================

After the freeze the recentre at V5 was changed to set the fill to
256 + ``D``, where the offset ``D`` follows from the tributary type and the
place of V5 in its TU frame (specification, section 3.6), and a V2 that
finds a recentre pending now keeps it (interface, section 6.3). Since this
changes the architecture, it was read as the plan was, against the
requirements and the two documents alone. Cases were worked through its
rules by hand and in a model of the byte schedule and the loop at the
default gains.

The cases worked were E1 and DS1 at every place of V5, pointer increments
and decrements at and near a recentre, NDF with and without an adjustment
at the same V2, path pointer jumps, LOF and AIS during the hold, a slip,
the clearing pass, writes to ``P_GAIN``, a Telecom Bus reset, a stopped
``tbus_clk`` and the bound of 3,000 ppm on the rate after a recentre. The
offsets recomputed from the byte schedule agree with the table of section
3.6 to within one bit at every place, and the bound held in every case that
meets its conditions. A V2 that an H4 brings ahead of its V5 left the
channel held for good before the rule that keeps a pending recentre, and
that rule closes the case.

The three cases that failed are listed below. None has a test yet.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - minor
     - E1 with pointer 10, whose V5 (``b`` = 11) comes before the justification byte at offset 35. The tributary's first V2 after a path pointer jump, or a V2 that decides a pending recentre again, carries an increment. The pointer moves to 11 at once, so the recentre is sent at container byte 1, and the bytes at offsets 12 to 34, which carry container bytes 2 to 24, take the roles of bytes 1 to 23. Data byte 2 is dropped as fixed stuff, and the stuff byte at offset 35 is delivered as data, so the channel sends 8 false bits 22 bytes after the recentre. A decrement at pointer 10 delivers fixed-stuff byte 1 as data and drops data byte 25, which V3 carries. The same holds for increments at pointers 0 to 32 and 139 and decrements at 1 to 33 (E1), and for increments at 0 to 24 and 103 and decrements at 1 to 25 (DS1). The list of open items counts only one data byte, lost inside the break.
     - The adjustment is applied where it falls, at V3 or offset ``B``, as at any other V2. When V5 comes first, the recentre is sent at that V5 and the adjustment is passed to the channel after it, so that the leak takes it out. Otherwise nothing is passed, as now (interface, sections 6.3 and 8).
     - taken up in section 5; C1 steps of ``recentre_e1`` and ``recentre_ds1`` (run R25)
   * - C2
     - minor
     - SDH with AU-4 pointer 0 and TU-12 pointer 10, after a Telecom Bus reset that spans six frames. The top counts no container start during the reset, so its multiframe phase stays two behind the source's. The first H4 after the frame is found lies in the first container, which starts in row 3 of the frame that ends LOF, and sets only the phase of the container after it. When the source sends that container as phase 3, its V4 is read as the first V2 after the path event and decides a recentre, and the top's V5 at ``b`` = 11 is the source's N2 (``k`` = 70). The recentre is sent there, although every recentre decided is to be sent at a V5. The CBYTE at ``k`` = 71 is taken as fixed stuff, so CLAST decides S1 from its own vote alone and a stuffed bit is delivered as data. The H4 before the first container falls in LOF for every path pointer from 0 to 86 and from 522 to 782, and the recentre falls on J2, N2 or K4 (J2, Z6 or Z7 in DS1) for every tributary pointer below ``B``.
     - A second path event is made at the first H4 after the frame is found. A recentre decided at a V2 before that H4 is then replaced at the next V2 and sent at the true V5, and the bytes between are held (specification, section 3.1, and interface, section 6.3).
     - taken up in section 5; C2 steps of ``recentre_lof`` and ``recentre_ds1`` (run R25)
   * - C3
     - minor
     - SONET with every pointer in NORM. A register write of 1 to ``P_MODE`` of partition 1, the mode that it already has, runs that partition's clearing pass alone, so ``P_LIVE`` reads 0 and tributaries 21 to 41 go silent. The top's pointer entries do not change, so no V2 decides a recentre. Each channel stays silent until its tributary's next NDF, new pointer, exit from LOP or AIS, or path event, which on a stable path never comes.
     - A ``P_MODE`` write through the register port also marks the top's pointer entries of that partition's tributaries stale, as a path event does, so that each decides a recentre at its next V2 (interface, sections 5.4 and 7.2).
     - taken up in section 5; C3 steps of ``recentre_mode`` and ``recentre_ds1`` (run R25)

5 Release 1.1 recentre fixes
============================

Release 1.1 rewrites the recentre rule for the three faults of section 4
(interface, sections 5.4, 6.3 to 6.5, 7.2, 8 and 9, and specification,
sections 2.2, 2.3, 3.1 and 3.6). The new text was read apart from the fix,
against the requirements as the two documents state them and without the
RTL, in the way of the earlier readings. Cases were worked by hand and in a
model of the byte schedule and the loop at the default gains, which
reproduces the range of ``D0`` of specification, section 3.6, to within
half a bit.

The cases worked were the three failing cases of section 4 and their
neighbours. These were a ``P_MODE`` write of the mode that the partition
has, of the other mode, during AIS or LOP and eight times in a row, a
Telecom Bus reset within a frame and over one to eight frames at many
AU-4 pointers, a core reset and a change of ``CTRL.MODE``, AIS entry and
exit of a tributary and of its path, LOF from a misplaced or missing frame
pulse and from a stopped ``tbus_clk``, and path pointer jumps. Increments
and decrements at the V2 that decides a recentre were worked at every
pointer of both types, with V5 before and after the justification byte,
and also at the first V2 after a path or tributary NDF. The bound of 3,000
ppm was checked wherever the new text delays a recentre.

The new text gives the right behaviour in the three failing cases and in
most neighbours. An adjustment at a deciding V2 is applied where it falls,
and every data bit of the container is delivered. A ``P_MODE`` write
recentres the partition's channels at the V5 after each tributary's next
V2. A channel whose tributary is in AIS stays silent until the recentre
that ends the AIS, as after any clearing pass. After a Telecom Bus reset
of one to eight frames the first V2 interpreted was a true V2 in every
case worked, where the rule of release 1.0 sent some recentres on J2, N2 or
K4.

Release 1.1 keeps a path's tributaries in AIS after LOF until the first
container whose phase an H4 set, in place of the step at the first H4 that
section 4 proposed for C2. This delays the recentre after every LOF (bus
reset, stopped clock, misplaced or missing frame pulse, core reset and mode
change), and the interpretation of the tributary pointers, by up to about a
multiframe. Neither document gives a time for either, and ``TU_STATUS``
bit 10 shows the span. The channel stays held through it, so its loop is
frozen and the bound of 3,000 ppm holds as after any other hold. V1 is
still saved and a pending adjustment is still applied in the span. The only
thing the span drops is its V2 bytes, which F4 below concerns. The bound
also held at the other delayed recentres, which are an increment at the
last pointer (held for about one multiframe more) and the recentre after a
``P_MODE`` write, whose pass clears the integrator. It fails at a decrement
at pointer ``B`` (F1).

The table below gives C1 to C3 as the new text leaves them, and then each
fault found in the new text. A cover marked *open* has no test yet. The
text that settles F1 to F7 was then read again in the same way, working a
path pointer jump in ordinary traffic (time in AIS, what the channel
sends, data lost and the bound of 3,000 ppm against release 1.0), a path
leaving LOP or AIS, an H4 repeated or errored before the confirmation, a
decrement at pointer ``B`` at a deciding V2, a ``P_MODE`` write of the
other mode and the LOF cases above with the added frame, and it found the
three faults G1 to G3, whose figures come from the reading's model and not
from a bench run. G1 and G3 arise from the change first made for F2.
Release 1.3 fixes F2 with a phase check that holds the channels without
AIS and takes no H4 of the old container, which fixes G1 and G3 as well.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - minor
     - The case of section 4 with the new text. At E1 pointer 10 the deciding V2 carries an increment. The recentre is sent at offset 10 with the ``D`` of ``b`` = 11, offsets 11 to 34 carry container bytes 1 to 24, offset 35 is the stuff byte and V4 deals ``INC``. With a decrement V3 carries byte 25 as data and V4 deals ``DEC``. Every pointer of the ranges listed there, and every other one of E1 and DS1, follows the same rule. The V5 of an increment at the last pointer comes after the next V2, which decides the recentre again. Closed, apart from F1.
     - Release 1.1 text (interface, sections 6.3, 8 and 9, and specification, sections 3.1 and 3.6).
     - C1 steps of ``recentre_e1`` (E1) and ``recentre_ds1`` (DS1), run R25
   * - C2
     - minor
     - The case of section 4 with the new text. After the reset of six frames the tributaries stay in AIS until the container whose phase the first H4 after LOF set. The end of that AIS is a path event, the first V2 after it is a true V2, and the recentre is sent at the true V5. Closed for LOF of every cause, apart from F3. A path pointer jump can still bring the same stale phase (F2).
     - Release 1.1 text (interface, sections 6.3 and 6.5, and specification, sections 2.2, 2.3 and 3.1). The step at the first H4 proposed in section 4 would still have sent this recentre on N2, since the false V5 lies in row 2 of the first container and its H4 in row 5.
     - C2 steps of ``recentre_lof`` (E1) and ``recentre_ds1`` (DS1), run R25
   * - C3
     - minor
     - The case of section 4 with the new text. The partition's acknowledge of the ``P_MODE`` write makes its tributaries stale, so each tributary of partition 1 is held from its next byte, its next V2 decides a recentre and the V5 after it sends it. Each channel is live again with ``P_RECENTRE`` set. Closed, apart from F5 to F7.
     - Release 1.1 text (interface, sections 5.4, 6.3, 6.4 and 7.2, and specification, section 3.1).
     - C3 steps of ``recentre_mode`` (SDH) and ``recentre_ds1`` (SONET), run R25
   * - F1
     - minor
     - A decrement at pointer ``B`` (E1 35, DS1 26) at a deciding V2. The recentre is sent at V3 with the ``D`` of ``b`` = ``B`` (E1 1, DS1 4). The bytes after V3 follow it in the order and spacing of the bytes after a V5 at ``b`` = 1 (pointer ``B``), except J2, N2 and K4 (J2, Z6 and Z7 in DS1), which carry no data. A locked channel therefore has the fill of ``b`` = 1 at V3 (E1 -7, DS1 -3), to within a bit. The fill is set 8 bits (E1) or 7 bits (DS1) high, and at about 1,000 or 1,300 ppm for each bit (specification, section 3.6) the first multiframe runs about 8,000 ppm (E1) or 9,000 ppm (DS1) fast, against the bound of 3,000 ppm. Release 1.0 sends this recentre at offset ``B - 1``, with the ``D`` of that place, and loses no data there, so the case is new in release 1.1.
     - Fixed in release 1.1. The recentre at V3 takes the ``D`` of ``b`` = 1 (interface, section 6.3, and specification, section 3.6). A V byte now takes place 1 where the fill offset is looked up, and no register is added.
     - F1 step of ``recentre_e1`` (E1 pointer 35); the rate of its first multiframe is not measured, run R25
   * - F2
     - minor
     - A path pointer jump that moves the multiframe phase. SDH with AU-4 pointer 0 and TU-12 pointer 10. The AU-4 pointer jumps by NDF, and the source's phase moves by two containers with it, as an upstream path switch onto a route two frames longer does. The top counts the first container after the jump as phase 1 where the source sends phase 3, so the source's V4 is the first V2 after the path event. It decides the recentre, which is sent at N2. The H4 in that container corrects only the next one. As in C2, the ``CBYTE`` at ``k`` = 71 is lost and a stuffed bit is delivered as data. The new text confirms the phase after LOF alone, and the path leaving LOP or AIS with a moved phase fails in the same way.
     - Not fixed in release 1.1, where the change first made for it was withdrawn because it caused G1 and G3. Fixed in release 1.3. A path pointer jump or an exit of the path from LOP or AIS starts the phase check of LOF, takes no H4 before the first container start of the new pointer, and holds the path's channels at once without AIS, so that G1 does not return. No V2 decides a recentre while the path waits, and the first V2 after the confirmation that agrees with the active pointer decides it (specification, sections 2.2 and 3.1, and interface, section 6.5).
     - ``jump_phase`` run (SONET, every STS-1 jumps by NDF with the phase moved two containers), release 1.3 record
   * - F3
     - minor
     - An errored H4 at the confirmation. After LOF the phase is confirmed by a single H4, and a byte with a parity error is still used (interface, section 3.1). If bit 1 of the first H4 taken after LOF is wrong, so that it reads 1 where the source sends 3, the top confirms the source's V4 container as phase 1. Its V4 is the first V2 after the end of the AIS, and the recentre is sent at N2 as in C2.
     - Fixed in release 1.1 as proposed, after LOF. The phase is confirmed only at a container start that takes it from an H4 taken after the LOF, when the container before took its phase from such an H4 and the two agree (interface, section 6.5, and specification, section 2.2). This keeps the tributaries in AIS for one frame more, up to three frames after the frame is found. Three registers are added, one for each path.
     - F3 step of ``recentre_lof`` (a wrong first H4 after a dropped frame pulse), run R25
   * - F4
     - minor
     - An adjustment or NDF at a V2 in LOF or in the AIS after it is not interpreted, so the active pointer falls behind the source's. LOF from one missing frame pulse, with the phase intact, and an E1 tributary at pointer 10 whose V2 in the first container after LOF carries an increment. The source moves to 11 at offset 35 and the top stays at 10. The first V2 after the confirmation decides the recentre at pointer 10 and counts 11 as a first new value. The recentre is sent one byte before the source's V5, and for three multiframes, until the third word of 11, the bytes take roles one byte off as in C1. Fixed-stuff and C-bit bytes are delivered as data and four data bytes in each multiframe are dropped. Release 1.0 loses the V2 bytes of LOF alone, and release 1.1 adds up to two frames to that span.
     - Not fixed in release 1.1. Fixed in release 1.3 as proposed, without a new entry bit. A stale entry decides the recentre only at a V2 whose word agrees with its active pointer (the active value, or exactly its increment or decrement word) or that gives a new pointer. A stale V2 that decides nothing leaves the entry stale and its channel held until then (specification, section 3.1, and interface, sections 6.3 and 6.5).
     - ``lof_adjust`` run (SDH, every TU-12 adjusts at a V2 in LOF or in the AIS after it), release 1.3 record
   * - F5
     - minor
     - A ``P_MODE`` write of the other mode. In SDH mode 1 (DS1) is written to ``P_MODE`` of partition 0. The new text recentres tributaries 0 to 15 within two multiframes, and ``P_LIVE`` and ``P_RECENTRE`` show them live. The partition now runs from the DS1 nominal word and takes the E1 bytes by the DS1 rules of the deal port (interface, section 9), so it takes bit 1 of each ``CBYTE`` and bits 2 and 1 of ``CLAST`` as data and one bit of each ``SBYTE`` in place of eight. Every multiframe carries false bits and loses data bits, and no register shows it. Release 1.0 leaves these channels silent.
     - Fixed in release 1.1, in the text and in the top. The interface, sections 5.4 and 7.2, states that ``P_MODE`` must be written with the mode of ``CTRL.MODE`` and what a partition of the other mode sends. A write of the other mode no longer makes the partition's tributaries stale, so its channels stay silent with ``P_LIVE`` at 0 as in release 1.0, in place of coming live with false bits that no register shows. No register is added.
     - F5 step of ``recentre_mode``, run R25
   * - F6
     - minor
     - Eight ``P_MODE`` writes to one partition within a multiframe. SONET with every pointer in NORM, and eight writes to ``P_MODE`` of partition 1, each raised after the acknowledge of the one before. Each takes one partition pass and one register access, so all eight end well within 0.5 ms. The partition's count steps eight times between two V2 bytes of most of tributaries 21 to 41, their sum is unchanged, no V2 decides a recentre, and those channels stay silent as in C3. The specification, section 3.1, states the wrap at eight, but the interface, section 7.2, promises the recentre after every write. Writes 0.5 ms apart give the same while ``tbus_clk`` is stopped, since no V2 comes then: six writes, the frame found and the phase confirmed after the clock resumes make eight steps, and the partition stays silent.
     - Fixed in release 1.5 in the top. A flag for each tributary in ``tu_ptr`` marks its entry current. Every step of its path and every acknowledge of a ``P_MODE`` write of its partition clears it, and only a V2 that decides a recentre sets it, so no number of steps between two V2 bytes leaves a stale entry current (specification, section 3.1, and interface, section 7.2). The flags take 84 flops, and the pointer store is unchanged. Release 1.1 fixed only the text, with the spacing of 0.5 ms between writes to ``P_MODE`` of one partition, which the interface keeps.
     - stopped-clock step of ``first_v2`` (SDH, six writes 520 us apart while ``tbus_clk`` is stopped, then the frame found and the phase confirmed), run R42. No step makes F6's own case of eight writes within 0.5 ms, which the interface still excludes.
   * - F7
     - minor
     - The interface, section 7.2, gives each channel live again within two multiframes (1 ms) of the acknowledge. If the acknowledge comes within about 3 us after a tributary's V2, and its next V2 decides the recentre with an increment at the last pointer (139 or 103), the V5 of pointer 0 comes after the V2 that follows, and the recentre is sent a few microseconds after 1 ms.
     - Fixed in the text of release 1.1. The interface, section 7.2, gives the bound as the V5 after the tributary's first V2 after the acknowledge, within 1 ms, and names the increment at the last pointer, whose V5 comes after the second V2, up to 5 us later than 1 ms. The top is not changed, since the delay follows from the recentre rule of the interface, section 6.3. A first V2 that carries an increment or a decrement with a bit error decides no recentre, and the interface, section 7.2, gives three multiframes (1.5 ms) for that case.
     - C3 step of ``recentre_mode`` with the acknowledge just after the V2 bytes and a tributary at pointer 139, run R25
   * - G1
     - serious
     - A path pointer jump in ordinary traffic. SDH, E1 tributary 0 at TU-12 pointer 60 and locked, and the AU-4 pointer moves from 0 to 300 by NDF about 300 us before the tributary's next V2. From the jump the tributary is in AIS (interface, section 6.5), but its channel is held only at that V2 (section 6.4), so its loop runs on the AIS bytes in between. The jump moves the counted place back by about 15 bytes within the container, and the roles of the jump frame carry 232 bits in place of 256. The loop pulls the rate about 32,000 ppm below nominal over the 298 us to the V2, and the hold there freezes an integrator of about -14,000 ppm. The interface, sections 4 and 6.5, promises ones at the nominal rate in AIS. After the recentre, 1,013 us after the jump, the second multiframe runs 6,600 ppm above the rate of the four multiframes before the hold, against the bound of 3,000 ppm (section 6.3). AU-4 0 to 522 with tributary 40 at pointer 10 gives 4,900 ppm. Release 1.0 holds the channel at the jump, sends ones at the nominal rate, recentres 513 us after it and stays within 977 ppm, one bit in a multiframe.
     - Fixed in release 1.3. A path pointer jump and an exit of the path from LOP or AIS bring no AIS. The path's channels are held from the event, while the phase check runs and until the recentre, so the loop never runs on AIS bytes after a jump. A held channel sends all ones at the nominal rate and starts again from the integrator that it had before the hold, as in release 1.0 (interface, sections 6.4 and 6.5, and specification, section 2.2).
     - Rate step of ``sdh`` (AU-4 NDFs to 0 and to 782, 47 recentres after path events, worst -1,646 ppm against 3,000 ppm), run R36. No step repeats the row's case of a jump about 300 us before the tributary's V2.
   * - G2
     - minor
     - One errored H4 in the middle of the count. LOF from one missing frame pulse at AU-4 pointer 0, so that the H4 bytes taken after the frame is found are those of containers C0, C1 and C2, and the one of C1 has a bit error. The pair C0 and C1 disagrees, and so does the pair C1 and C2, since the H4 of C2 follows the true phase. The phase is confirmed at the start of C4, four frames and three rows after the frame is found, two frames later than without the error. The interface, section 6.5, states that each H4 that is wrong delays the end of the AIS by a frame. That holds for a repeated H4 and for an error in the first H4 taken, which each break one pair.
     - Fixed in the text of release 1.1. The interface, section 6.5, states that an H4 that repeats the value of the one before, or a wrong first H4 after the frame is found, breaks one pair and delays the end of the AIS by a frame, and that a wrong H4 later in the count breaks two pairs and delays it by two frames. The top is not changed.
     - open, no step
   * - G3
     - minor
     - A byte of the old container taken as H4 after a path pointer jump. SDH, the AU-4 pointer moves from 0 to 500 by NDF and the source's phase moves as in F2, with the source carrying the old container up to the new J1. The new pointer gives the bytes at ``L`` = 0 to 1499 of that frame the places ``v`` = 849 to 2348, so the byte at ``L`` = 456, a byte of tributary 20, is taken as the H4 that sets the phase of the first container after the jump. When its bits 1:0 are 0 and one bit error in the next H4 makes it read 1 where the source sends 3, the two agree, and the source's V4 container is confirmed as phase 1. Its V4 is read as the first V2 after the end of the AIS and the recentre is sent at N2, as in F3. The specification, section 2.2, states that a single H4 with a wrong phase cannot confirm it. The case holds for every jump to an AU-4 or STS-1 pointer from 348 up, with one chance in four set by the data byte.
     - Fixed in release 1.3. After a path pointer jump or an exit of the path from LOP or AIS, no H4 is taken before the first container start of the new pointer, and an H4 taken before the event is dropped. No byte of the old container can then set the phase, and the phase is confirmed only where two consecutive H4 bytes of the new pointer's containers agree (specification, section 2.2, and interface, section 6.5).
     - open, no step takes a byte of the old container as H4 after a jump

6 Clock gating plan of release 1.2
==================================

Release 1.2 lays out release 1.1's function again with clock gates at both
levels (specification, section 8.4). The plan was read against the
specification's sections 5, 8 to 8.3 and 9.2 and the interface document,
and against the netlists that it produces. Both levels were synthesized,
placed and routed from commit 2a848aa, and again from the review's branch
where a fix is named. Every figure below was measured in this reading on
those layouts, at the slow corner unless a corner is named. Cases were
worked by hand in the RTL and in short runs of the project's own checks.

6.1 Cases worked
----------------

The cases worked were a core, Telecom Bus or register reset alone, asserted
and released with the clock running and with it stopped high or low, the
gate's latch in reset and at the first edge after it, scan shift and the
capture that follows, the trees through the gates at both levels, hold and
setup at each gate's enable, the three load enables of commit 61e05fd, a
register access during a clearing pass and a core reset in mid-access, and
the crossings with a gated register at either end.

Most of the plan held. Every reader of the dealer's stages, the
partition's register fields and the DPLL's bank entries reads them only in
a cycle in which the load enable loaded them, so the ports behave as in
release 1.1. The partition's byte registers, which load in every cycle,
read the dealer's byte stage only under ``deal_valid`` or with an SRAM
access that is off. A gated register without reset is loaded by the
clearing pass or is dead until its first load, as with the hold
multiplexer that it replaces. Every gate's test enable is ``scan_en``
after the scan swap (347 gates joined in the partition, 160 at the top),
and the gates open in shift. The checks below passed on the gated design.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``make reset-xcheck-rtl reset-xcheck-part reset-xcheck-top``
     - PASS on the RTL, and on the placed and the routed netlists of both
       levels
   * - ``make scan-shift-part scan-shift-top``
     - PASS on the placed and the routed netlists, chains 0 to 11 shift at
       their traced length
   * - ``make ci-flow-equiv``
     - the partition with its 352 gates proved equal to its RTL
   * - ``make top-equiv top-equiv-fails`` (new, K9)
     - the top proved equal to its RTL, and a copy with one gate held open
       told apart
   * - the locked bench in the simulator on the routed netlists of both
       levels, four states, not a project target
     - all seven runs pass
   * - ``make flat-timing``
     - worst setup 0.978 ns (slow) and hold 0.019 ns (fast)
   * - ``signoff run ... --only slack`` and ``--only clocks,crossings,exceptions``
     - PASS at both levels

The counts of flops, gated flops and gates by unit in the plan's table
equal those of the synthesized netlists, apart from the gate counts that
finding K3 moves. The worst gating setup slack is 1.622 ns in the
partition and 1.950 ns at the top, and the worst gating hold slack is
0.151 ns and 0.237 ns at the fast corner.

6.2 Findings
------------

Nine faults were shown with a failing case. K1 was fixed on the review's
branch in the top's tree script and K9 with a new check, and the goals of
K6 were added there to both sign-off configurations. The others are left
to the specification, to synthesis and to the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - K1
     - serious
     - The top's register tap. Its tree was built in one call with the 160
       nets behind the gates, so it took each gate as a plain sink and
       gave it the arrival of the free registers (3.26 to 3.34 ns). The
       gated registers came 0.35 to 0.49 ns after their gates, and the
       top's ``core_clk`` registers spread
       0.651 ns against the tap tree's bound of 0.15 ns (section 8.3). The
       skew over all registers was 0.651 ns against the target of 0.70 ns
       (0.198 ns in release 1.1, run R27), and the latest insertion 4.089 ns.
     - Fixed in ``flow/top/clock_tree.tcl`` (commit abb88f7). The nets
       behind the gates are built first and the tap's tree after them, so
       that it sees the delay behind each gate. The top's registers spread
       0.239 ns and the skew over all registers is 0.341 ns. Section 8.4
       should say so for the top.
     - ``make clock-check`` on the routed levels (table below)
   * - K2
     - serious
     - The routed partition misses its own floorplan target: ``make
       floorplan-routed`` reports "MISS routed utilization 0.5492 is more
       than 0.005 from 0.53", against 0.5289 planned. The cells grew by
       18.3% after synthesis and scan, where section 6.1 allows 11% (release
       1.0 routed at 0.5292, run R17). The tree builder puts an
       ``sg13g2_buf_16`` (45.36 um2) behind each of 351 gates, 15,921 um2 or
       1.5 points of utilization, which the synthesis estimate leaves out.
       With that buffer a gate of four registers costs 76.2 um2 against the
       72.6 um2 of the four multiplexers that it removes, so the area case
       for gating as few as four registers (section 8.4) does not hold. Its
       power case holds.
     - Fixed by deriving the growth again (1.19, measured with the spare
       islands, commit 9ef9670): the routed partition of layout L19 fills
       0.5268 of its outline (runs R32 and R35). A root buffer of
       ``sg13g2_buf_4`` for the partition's tree had been
       tried: 0.5434, still a miss, with the partition's registers spread
       0.206 ns against 0.251 ns, setup slack 1.077 ns against 1.081 ns and
       6,082 um2 less cell area. The
       growth of section 6.1 must be derived again for the gated netlist
       (1.18 measured, about 1.16 with the smaller buffer), with the outline
       and the top's floorplan that follow from it.
     - ``make floorplan-routed`` (passes on L19, run R35)
   * - K3
     - minor
     - Synthesis put 315 of its gates behind four of the five gates written
       in the RTL, which now clock gates and no register (table below).
       Section 8.4 says that the five stay as they were and that the tree
       behind a gate is one buffer. The tree builder starts these four 0.9
       to 1.2 ns ahead of the registers that they reach, so their enables
       lose that much of the period, not 0.2 ns. The plan's table puts them
       in the partition's port row (10 gates, where the port stages have 6).
     - Text of section 8.4, with two levels of gating behind these four and
       their gates counted in ``u_leak`` (127), ``u_out_buf`` (151) and
       ``u_assembler`` (43). No change to the design is needed. If one level
       is wanted, synthesis can be told to put no gate behind a gate of the
       RTL (``tools/synth.tcl``).
     - ``make ci-flow-equiv``, and the gating slack of these four, at
       least 1.676 ns (``u_out_buf.u_count_gate``)
   * - K4
     - minor
     - Section 8.4 gives the gate's lead on its registers as about 0.2 ns.
       Measured from the gate's clock pin to its registers it is 0.31 to
       0.56 ns (mean 0.39) in the partition and 0.30 to 0.49 ns (mean 0.35)
       at the top, and 0.13 to 0.24 ns at the fast corner. The buffer
       behind the gate gives more than half of it (0.26 ns on average at the
       top).
     - Text of section 8.4. The slack holds with this lead (section 6.1).
     - gating slack at both corners, section 6.1
   * - K5
     - minor
     - Synthesis gated no register of ``tbus_clk`` or ``reg_clk``, and all
       160 gates of the top are on ``core_clk``. The ``u_reg_if`` row names the
       field's write and the read data's load, but ``field_*`` and
       ``reg_rdata`` keep their multiplexers, and the 135 gated flops are
       ``access_*``, ``cfg_*``, ``core_read_data`` and ``parity_count`` of
       the core side. The 20 of ``u_tbus_fifo`` are the read pointer and
       the byte registers that take the entries across the crossing, while
       the write pointer keeps its multiplexer. The 9 of ``u_tu_ptr`` are
       the clearing pass's address and done flag, and ``u_frame_align``
       gates its counters only. The reason given for the entries, an
       enable on an excepted path, does not hold, since their enable is
       timed in ``tbus_clk``.
     - Text of section 8.4. The crossings are sound as they stand, since a
       gated register at either end loads only when its own domain's
       qualified enable says so, as the multiplexer did.
     - the netlist count of this reading and ``make top-equiv``
   * - K6
     - minor
     - Section 8.4 says that both sign-off configurations hold the power
       goals of 20.37 mW and 90.12 mW. Neither had a goal on ``power_mw``,
       so the sign-off did not judge them.
     - Goals added to ``signoff/ceu_part.toml`` and ``signoff/ceu_top.toml``
       on the review's branch (commit 6ae04e1). The partition draws
       19.673 mW at the workload (``signoff run ... --only power,goals``:
       "power_mw pass 19.673 (at most 20.37)"). The top counts each
       partition copy from the partition's own run. A top run with no
       partition run beside it measured 5.556 mW for the top's own logic,
       so the top would draw about 84.2 mW with four copies, an estimate
       against 90.12 mW.
     - sign-off goals at both levels, where the top's whole figure needs a
       whole run of both levels
   * - K7
     - minor
     - Section 8.4 cites run R32 for its counts and for the power of a free
       and a gated flop, and the commit message of 61e05fd gives the first
       gated layout's power, but the run list holds no run after R27.
     - A run record for the gated layouts, or the citations removed.
     - none yet
   * - K8
     - minor
     - The comment in ``ceu_part_regs`` says that the settings stay on the
       free clock, but synthesis gates ``nominal``, ``kp``, ``ki`` and
       ``leak`` (six gates). They reset asynchronously, so nothing fails.
       Section 8.1 also gives the partition tree's skew bound as 0.25 ns,
       where ``flow/part/clock_tree.tcl`` has used 0.15 ns since commit
       8ac943d. The copy's spread is 0.264 ns in the flat check.
     - The comment reworded, or the settings left out of gating in
       synthesis (``tools/synth.tcl``). Section 8.1 to give 0.15 ns.
     - ``make reset-xcheck-rtl reset-xcheck-part``
   * - K9
     - minor
     - Section 8.4 says that the equivalence flow proves each gate as the
       enable that it replaces, but the project proved only the
       partition. The top's 160 gates had no proof.
     - ``make top-equiv`` proves the stitched top against its RTL with the
       partitions boxed and ``scan_en`` at 0, and ``make top-equiv-fails``
       holds one gate open and must end in a difference (commit 7518782).
     - ``make top-equiv top-equiv-fails``

The gates written in the RTL are placed as below by the partition's tree.
The partition's registers arrive at 1.681 ns on average.

============================== ============== ============ =====================
Gate                           Clocks         Clock pin    Arrival at its loads
============================== ============== ============ =====================
``u_leak.u_offset_gate``       126 gates      0.456 ns     1.256 to 1.286 ns
``u_out_buf.u_word_gate``      105 gates      0.612 ns     1.317 to 1.368 ns
``u_assembler.u_count_gate``   42 gates       0.762 ns     1.335 to 1.348 ns
``u_out_buf.u_count_gate``     42 gates       0.790 ns     1.322 to 1.335 ns
``u_part_regs.u_rdata_gate``   32 registers   1.092 ns     1.644 to 1.657 ns
============================== ============== ============ =====================

The top's tree before the fix of K1 (commit 2a848aa) and after it (commit
abb88f7) is compared below, from ``make clock-check`` and the final timing
of the routed levels.

==================================== ============ ============
Figure                               2a848aa      abb88f7
==================================== ============ ============
top registers' spread                0.651 ns     0.239 ns
skew over all registers, slow        0.651 ns     0.341 ns
skew over all registers, fast        0.336 ns     0.247 ns
latest insertion                     4.089 ns     3.975 ns
top setup slack                      0.645 ns     0.827 ns
top hold slack                       0.284 ns     0.353 ns
worst gating setup slack at the top  1.917 ns     1.950 ns
==================================== ============ ============

6.3 Not checked
---------------

No ATPG runs in the project, so the capture with ``scan_en`` low, where
each gate follows its functional enable, was worked by hand and not run.
The path from ``scan_en`` to the gates' test enables is held constant in
both sign-off modes and is timed only in the layout's own mode. The power
figures leave out glitch power. The top's whole power was not measured,
since its run takes the partitions' power from a partition run of the
whole sign-off, and only the top's own logic was measured (K6).
