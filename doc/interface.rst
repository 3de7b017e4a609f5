==========================================
Bankside-CEU interface and register map
==========================================

1 Overview
==========

Bankside-CEU takes an STM-1 or OC-3 byte stream from the modem's Telecom Bus
and delivers 63 E1 (SDH mode) or 84 DS1 (SONET mode) tributaries, each as a
data bit with a gapped-clock strobe. Registers are reached through a
request and acknowledge port. This document gives what is seen at the ports
and registers of ``ceu_top`` and of its partition ``ceu_part``. The frame
formats and the internal schedule are in the Bankside-CEU specification.

All numbers are decimal unless written with ``0x``. Bit 7 of a byte is the
first bit on the line, and tributary bits leave in the order in which they
were mapped.

2 Top-level ports
=================

The ports of ``ceu_top`` are listed below. Every input is sampled and every
output is launched on the rising edge of the clock named for it.

============================ ===== ========= ======================================================
Port                         Dir   Clock     Function
============================ ===== ========= ======================================================
``core_clk``                 in    .         core clock, 115 MHz
``core_rst_n``               in    async     core reset, active low
``tbus_clk``                 in    .         Telecom Bus clock, 19.44 MHz
``tbus_rst_n``               in    async     Telecom Bus reset, active low
``tbus_data[7:0]``           in    tbus_clk  one byte of the STM-1/OC-3 frame on every rising edge
``tbus_dp``                  in    tbus_clk  odd parity over ``tbus_data`` and ``tbus_dp``
``tbus_fp``                  in    tbus_clk  high with the first A1 byte of a frame
``reg_clk``                  in    .         register clock, 25 MHz
``reg_rst_n``                in    async     register port reset, active low
``reg_req``                  in    reg_clk   request, four-phase handshake
``reg_we``                   in    reg_clk   1 write, 0 read
``reg_addr[11:0]``           in    reg_clk   word address
``reg_wdata[31:0]``          in    reg_clk   write data
``reg_ack``                  out   reg_clk   acknowledge
``reg_rdata[31:0]``          out   reg_clk   read data, valid while ``reg_ack`` is high
``trib_data[83:0]``          out   core_clk  tributary data bit, bit ``21p+c`` is channel ``c`` of partition ``p``
``trib_strobe[83:0]``        out   core_clk  one-cycle pulse for every tributary bit
``scan_en``                  in    .         scan shift enable, 0 in functional mode
``test_mode``                in    .         holds internal resets inactive, 0 in functional mode
``scan_in[11:0]``            in    .         scan chain inputs
``scan_out[11:0]``           out   .         scan chain outputs
============================ ===== ========= ======================================================

The three clocks are asynchronous to each other. Each reset is asserted
asynchronously and released through a two-stage synchronizer in its own
domain, so its effect ends on the second rising edge of that clock after the
port rises.

3 Telecom Bus
=============

3.1 Frame
---------

A frame has 9 rows of 270 bytes, sent row by row, 2430 bytes in 125 us. Row
``r`` and column ``c`` are counted from 0. ``tbus_fp`` is high with byte
(0, 0), the first A1 byte, and low otherwise. Columns 0 to 8 hold the section
overhead, of which only the pointer bytes in row 3 are read. A byte whose
parity is wrong is still used. It is counted in ``PARITY_COUNT`` and sets
``ALARM.PARITY``.

The bus is sampled on every rising edge of ``tbus_clk`` once the synchronized
``tbus_rst_n`` has ended, which is from the third rising edge after the
release.

3.2 Frame alignment
-------------------

The frame position is kept by a row and column counter that advances with
every byte. ``tbus_fp`` at any other position than (0, 0) restarts the
counter at that byte and declares loss of frame (LOF). A frame start at which
``tbus_fp`` is low also declares LOF. LOF ends with the second consecutive
``tbus_fp`` that falls on the position that the counter expects, not
counting the one that restarted the counter. LOF is also
declared when no byte has been read from the crossing FIFO for 64 byte slots
(256 ``core_clk`` cycles), as when ``tbus_clk`` stops. During LOF the counter
keeps running, pointers are not interpreted, and every tributary carries AIS
(section 6.5).

4 Tributary outputs
===================

Each channel drives ``trib_data`` and ``trib_strobe``. When a bit is sent,
``trib_strobe`` is high for one ``core_clk`` cycle and ``trib_data`` carries
the bit in the same cycle. ``trib_data`` keeps its value until the next
strobe. A channel serves at most one bit in every 24 ``core_clk`` cycles.

A channel is silent (``trib_strobe`` low) from reset, from the clearing pass
and in SDH mode for the unused channels, until its first recentre (section
6.3). An active channel sends at the rate set by its digital PLL, which
follows the mean rate of the mapped tributary. During AIS, and while it is
otherwise held, it sends all ones at the nominal rate (section 6.4).

Channel ``c`` of partition ``p`` carries tributary ``t`` as below, where
tributary numbers follow section 2.2 of the specification.

============= ================== ======================
Mode          Partition          Channel
============= ================== ======================
SDH, 63 E1    ``p = t / 16``     ``c = t mod 16``
SONET, 84 DS1 ``p = t / 21``     ``c = t mod 21``
============= ================== ======================

In SDH mode channels 16 to 20 of every partition and channel 15 of
partition 3 stay silent.

5 Register port
===============

5.1 Handshake
-------------

A transfer is a four-phase handshake on ``reg_clk``. The master drives
``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds
all four until ``reg_ack`` is high. ``reg_rdata`` is valid while
``reg_ack`` is high. The master then lowers ``reg_req``, and the port lowers
``reg_ack``. A new request may be raised once ``reg_ack`` is low. Once
``reg_ack`` has risen it stays high until ``reg_req`` falls, whatever
happens in the core.

The address, write flag and data are captured when ``reg_req`` is first seen
high, and their registers have no reset. The request crosses into
``core_clk`` through a synchronizer, the access is made there, and the
acknowledge and read data return through a synchronizer.

The time from request to acknowledge of an access that meets no clearing
pass is given below in ``reg_clk`` cycles at the clock rates of section 2,
counted from the edge that samples ``reg_req`` high to the edge that sees
``reg_ack`` high.

========================== ===========
Access                     Cycles
========================== ===========
top-level register         4
``TU_STATUS``              4 or 5
partition register         7
``P_FILL``                 7 to 12
``P_INTEG``                7 to 13
========================== ===========

Every address is a 32-bit register. Reads of an unlisted address return 0,
and writes to it are acknowledged and ignored, as fast as a plain register
of the same window. Reserved bits read as 0.

5.2 Address map
---------------

The address space is split as below.

=================== =========================================
Address             Target
=================== =========================================
0x000 to 0x7FF      top-level registers (section 5.3)
0x800 to 0x9FF      partition 0, local address ``addr - 0x800``
0xA00 to 0xBFF      partition 1
0xC00 to 0xDFF      partition 2
0xE00 to 0xFFF      partition 3
=================== =========================================

5.3 Top-level registers
-----------------------

The top-level registers are listed below. RW1C bits are cleared by writing
a 1.

=============== ================ ======== ========== ==========================================================
Address         Name             Access   Reset      Fields
=============== ================ ======== ========== ==========================================================
0x000           ``ID``           RO       0x43455531 identification
0x001           ``CTRL``         RW       0          bit 0 ``MODE``: 0 SDH with 63 E1, 1 SONET with 84 DS1
0x002           ``STATUS``       RO       .          bit 0 ``LOF``, bits 3:1 ``PATH_LOP[2:0]``, bits 6:4 ``PATH_AIS[2:0]``
0x003           ``ALARM``        RW1C     1          bit 0 ``LOF`` seen, bit 1 ``PARITY`` error seen, bit 2 ``TU_LOP`` any tributary entered LOP
0x004           ``PARITY_COUNT`` RO       0          bits 15:0 parity errors, saturating; a write of any value clears it
0x005           ``PATH_PTR``     RO       0          bits 9:0, 19:10, 29:20: active pointer of path 0, 1, 2
0x100 + t       ``TU_STATUS``    RO       .          bits 7:0 active pointer, bits 9:8 state (0 NORM, 1 LOP, 2 AIS), bit 10 tributary in AIS by any cause; ``t`` from 0 to 83
=============== ================ ======== ========== ==========================================================

In SDH mode path 0 is the AU-4 and paths 1 and 2 read as NORM with pointer
0. In SONET mode paths 0 to 2 are STS-1 #1 to #3. ``TU_STATUS`` of a
tributary above 62 reads 0 in SDH mode.

Bit 0 of ``ALARM`` is set in every cycle of LOF, so it reads 1 after a core
reset. Bit 2 is set when eight invalid words move a tributary into LOP, and
not by the restart in LOP after a core reset or clearing pass.

A write to ``CTRL`` that changes ``MODE`` starts the clearing pass in the
top and in every partition (section 7.2), writes the new mode to every
partition's ``P_MODE`` and restarts frame alignment. It is acknowledged
when that pass has ended. A write of the same value changes nothing.

5.4 Partition registers
-----------------------

Each partition has the registers below at its local address. ``N`` is
``NCO_WIDTH`` (32).

=============== =============== ======== ============ ============================================================
Local address   Name            Access   Reset        Fields
=============== =============== ======== ============ ============================================================
0x000           ``P_MODE``      RW       0            bit 0: 0 E1, 1 DS1. Every write starts the partition's clearing pass and loads ``P_NOMINAL`` with the mode's default
0x001           ``P_NOMINAL``   RW       E1 default   bits N-1:0 nominal frequency word
0x002           ``P_GAIN``      RW       see below    bits 4:0 ``KP``, bits 12:8 ``KI``, bits 20:16 ``LEAK``
0x004           ``P_LIVE``      RO       0            bits 20:0 channel is live
0x005           ``P_SLIP``      RW1C     0            bits 20:0 channel slipped since last cleared
0x006           ``P_RECENTRE``  RW1C     0            bits 20:0 channel received a recentre event since last cleared
0x007           ``P_HOLD``      RO       0            bits 20:0 channel is held (section 6.4)
0x020 + c       ``P_FILL``      RO       .            bits 8:0 fill in bits, bits 31:16 leak offset in whole bits, ``Λ >>> N`` (signed, rounded down, saturating)
0x040 + c       ``P_INTEG``     RO       .            integrator, sign-extended to 32 bits (bits 31:N-1 all equal the sign)
=============== =============== ======== ============ ============================================================

``c`` runs from 0 to 20. The nominal defaults are the rate times 24 over
115 MHz, scaled by ``2**N`` and rounded. At ``N = 32`` they are 1835706370
(0x6D6AA802) for E1 and 1383950505 (0x527D68A9) for DS1. ``P_GAIN`` resets to
``KP = N - 9``, ``KI = N - 20`` and ``LEAK = N - 12``. ``KP`` and ``KI`` are
used as written. ``LEAK`` reads back as written and is limited to ``N - 4``
in use.

A write to ``P_MODE`` through the register port clears the partition's
channels, and the top then recentres each of its tributaries from that
tributary's next V2 (section 7.2). ``P_MODE`` must be written with the
mode of ``CTRL.MODE`` (0 in SDH mode, 1 in SONET mode).

6 Tributary processing seen at the ports
========================================

6.1 Service and rate
--------------------

Every channel is served once in 24 ``core_clk`` cycles. A service runs the
channel's loop filter and numerically controlled oscillator (NCO) and sends
at most one bit. The NCO adds its frequency word to an ``N``-bit phase, and a
carry out of the phase sends a bit. With the nominal word the mean rate is
the tributary's nominal rate. The loop filter is described in section 3.4 of the specification.

In each service of a live channel, with ``fill`` the bits written to its
elastic store less the bits sent (modulo 512), ``Λ`` the leak offset in
phase units, ``I`` the integrator and ``φ`` the phase:

#. ``δ = sign(Λ) * min(|Λ|, 2**LEAK)``, and ``Λ = Λ - δ``.
#. ``e = fill - 256 - (Λ >>> N)``, a whole number of bits.
#. ``I = I + (e << KI)``, saturating at ``±(2**(N-1) - 1)``.
#. ``f = P_NOMINAL + I + (e << KP)``, limited to ``2**(N-3)`` to ``2**(N-1)``.
#. ``s = φ + f + δ``. A bit is sent if ``s ≥ 2**N``, and ``φ = s mod 2**N``.

A shift by a negative amount is not possible, since ``KP`` and ``KI`` are
unsigned.

6.2 Justification and leak
--------------------------

Stuffing is decided by a majority of three C bits per multiframe, as in
section 2.4 of the specification. A TU-12 or VT1.5 pointer increment removes
one byte from the tributary and a decrement adds one. Each sets the channel's
leak offset by -8 or +8 bits (``Λ ± 8 * 2**N``). The offset is then taken out
in steps of ``2**LEAK`` phase units per service, so that the output absorbs
the byte without a step in its rate. ``Λ`` holds 16 whole bits and ``N``
fraction bits and saturates. An adjustment or recentre takes effect at the
channel's next service, within 24 cycles, and an adjustment changes ``Λ``
after that service's leak step, so it enters the error from the following
service. A channel that is not live runs no leak step or loop update, but
adjustments still change its ``Λ``.

6.3 Recentre
------------

A recentre moves the channel's read position to ``256 + D`` bits behind its
write position, so that its fill becomes ``256 + D`` bits. It clears the
leak offset, keeps the integrator, ends a hold and marks the channel live.
The channel sends no bit until its output word has been loaded from the new
read position, which takes at most one service. The service that recentres
a channel, for a recentre or a slip, sends no bit and keeps the phase and
integrator.

``D`` is the fill offset of the recentre, a whole number of bits from -8 to
7. For a recentre sent by the top it is the fill that a locked channel has
at its tributary's V5, less 256. It depends on the tributary type and on
the place ``b`` of that V5 in its TU frame, ``b = (p mod B) + 1`` for
pointer ``p``, and is given in the table of section 3.6 of the
specification. The top sends it with the recentre on the deal port
(section 9). A slip has ``D = 0``.

The top decides a recentre for a tributary at its V2 byte when the pointer
word leaves LOP or AIS, is the third equal new value, or carries an enabled
NDF (also one with the active value). It also decides one after a path
event: the frame is found after LOF, the path leaves LOP or AIS, the path
pointer jumps (NDF, or the third equal new value), or the path's phase is
confirmed after LOF or after a jump or an exit from LOP or AIS (section
6.5). A write to ``P_MODE`` of a partition through the register port
(section 7.2) counts as a path event for the tributaries of that partition
alone. After a path event the recentre is decided at the tributary's first
V2 whose word agrees with the active pointer or decides one itself, and
never while the path waits for its phase. A word agrees when the pointer is
in NORM, the flag is normal and the value is the active pointer, or the
active pointer with exactly its five I bits or its five D bits inverted.
An increment or a decrement of that exact form is then taken with the
recentre, as below. A V2 with any other word, such as an increment or a
decrement with a bit error, another value or an invalid word, decides
nothing, and its adjustment is applied but not passed on. The
channel is held from the path event (section 6.4), and the recentre is
pending until it is sent at the tributary's next V5 byte, which is
container byte ``k = 0`` of the active pointer, so that the fill is
``256 + D`` bits when the new container starts. A pending recentre is not
sent while the tributary is in AIS, nor at a V5 that follows a path event
that came after the V2.

A V2 normally comes after the V5 of a recentre decided at the V2 before it.
It can come first when H4 corrects the multiframe phase, as when an
errored H4 repeats the phase of the container before. A V2 that finds a recentre
pending treats it as below, in table order, so that every recentre decided
is sent at a V5 unless the tributary enters AIS, a later path event comes
or a pointer jump decides a new one.

=============================================== ==================================================
Tributary at the V2                             Pending recentre
=============================================== ==================================================
In AIS after the V2 (its pointer in LOP or      Cancelled. The end of the AIS decides a recentre
AIS, its path in LOP or AIS, or LOF)            of its own, as above.
V2 after a path event that decides a            Replaced by the recentre decided at this V2.
recentre, or the pointer word decides one
V2 after a path event that decides nothing      Dropped. The channel stays held until a V2 decides
(the path waits, or the word does not agree)    a recentre.
Any other case                                  Kept, and decided again at this V2.
=============================================== ==================================================

A recentre that is decided again is treated as a new decision. The V2
holds the channel again (section 6.4), and the recentre is sent at the next
V5 of the active pointer, with the ``D`` of that V5.

A V2 that decides a recentre, or decides one again, can also carry a
pointer increment or decrement, as the first V2 after a path event or a
``P_MODE`` write can. The adjustment is then applied where it
falls, as at any other V2: an increment makes the byte at offset ``B`` a
stuff byte, and a decrement makes V3 carry offset ``B - 1`` (specification,
section 2.3). Nothing is dealt for it at the V2. What follows depends on
the active pointer ``p`` at the V2, as below.

* For ``p`` below ``B`` the V5 (offset ``p``) comes before V3. The recentre
  is sent at that V5 with the ``D`` of ``b = p + 1``, and the bytes after it
  are dealt with their roles under ``p``. The adjustment is then applied at
  V3 or offset ``B``, and the channel receives it as ``INC`` or ``DEC`` at
  the tributary's next V4 byte, so that the leak takes it out. Nothing is
  passed if the tributary is in AIS at that V4 or a path event has come
  since the V2.
* For ``p`` from ``B`` up the adjustment comes first. It moves the active
  pointer to ``p + 1`` or ``p - 1`` at V3 or offset ``B``, the recentre
  stays pending and is sent at the first V5 of the new pointer, and nothing
  is passed to the channel. A decrement at ``p = B`` brings that V5 into V3
  itself, and the recentre is sent at V3 with the ``D`` of ``b = 1``
  (specification, section 3.6). An increment at the last pointer (139 or
  103) moves it to 0, whose V5 comes after the next V2, and that V2 decides
  the recentre again.

For example, take an E1 tributary at pointer 10 whose V2 decides a
recentre and carries an increment. The bytes at offsets 0 to 9 are held.
The recentre is sent at offset 10 (``b`` = 11, ``D`` = -3), and offsets 11
to 34 carry container bytes 1 to 24. Offset 35 is a stuff byte and the
pointer is 11 from there, so offset 36 carries container byte 25. The
tributary's V4 deals ``INC``, and every data bit of the container is
delivered. With a decrement instead, V3 carries container byte 25 as data,
offset 35 carries byte 26 under pointer 9, and V4 deals ``DEC``.

Release 1.0 moves the active pointer at the V2 itself, with no stuff byte
and no data in V3, and passes nothing to the channel. Where the V5 of the
moved pointer comes before offset ``B``, the bytes from that V5 to offset
``B`` take roles one byte off, so the channel loses a data byte or sends a
stuff byte as 8 data bits (design review, section 4, case C1).

A slip also recentres the channel and sets its ``P_SLIP`` bit. A slip is a
service of a live, unheld channel that finds ``fill`` below 32 or above 480.

After a recentre at V5 the output rate of a channel that was live before
its hold, averaged over each of the first four multiframes (500 us each)
counted from that V5, stays within 3,000 ppm of its rate averaged over the
four multiframes before its hold began. This holds for E1 and DS1 at the
default ``KP`` and ``KI``, for a source of constant rate, when neither the
tributary nor its path takes a pointer adjustment in these multiframes, no
other hold or recentre falls in them, and the leak offset is zero when the
hold begins.

6.4 Hold
--------

A hold stops a channel's loop while its tributary carries no usable data. In
each service of a held channel the error ``e`` is taken as 0, so the
integrator keeps its value, and the frequency word is ``P_NOMINAL``, limited
as in section 6.1. The leak step goes on, no slip is found, the read
position stays where it is, and every bit sent is 1. A held channel
therefore sends all ones at the nominal rate, and its loop starts again from
the integrator that it had before the hold. A held channel that is not live
stays silent. A hold ends with the channel's next recentre, or with the
clearing pass. ``P_HOLD`` shows every held channel, whether or not it is
live.

The top holds a channel in the cases below. Each hold is a ``HOLD`` event on
the deal port (section 9).

* At the V2 byte of its tributary where a recentre is decided or decided
  again (section 6.3), at every V2 byte after a path event until one
  decides the recentre, and at every V2 byte while the tributary is in AIS.
* In place of every byte of the tributary that would be dealt, from a path
  event, or a write to ``P_MODE`` of its partition (section 7.2), to the
  V2 that decides the tributary's recentre (section 6.3), and from that V2
  to the recentre, unless the tributary is in AIS. These bytes are not written to
  the elastic store.
* Every channel of every partition, once at each entry into LOF, three
  byte slots after LOF is declared or, during a clearing pass, when the
  pass ends. This covers a Telecom Bus reset and a stopped ``tbus_clk``, in
  which no byte reaches the top. The LOF in which alignment starts after a
  core reset counts as an entry, so every channel is held once the pass
  that follows has ended.

6.5 AIS
-------

A tributary is in AIS while its own pointer is in LOP or AIS, while its path
pointer is in LOP or AIS, and during LOF. Its bytes are then dealt with the
roles that its last active pointer gives, with every data byte replaced by
0xFF and every C-bit byte by 0xBF (C1 = 1, C2 = 0), and no pointer
adjustment is passed on. Its channel is held (section 6.4), so it sends all
ones at its nominal rate (1024 bits per multiframe for E1, 772 for DS1).

After LOF a tributary also stays in AIS until the first container of its
path whose multiframe phase two consecutive H4 bytes taken after the LOF
agree on (specification, section 2.2). Until then the phase that the top
counts may differ from the source's, because a Telecom Bus reset or a
stopped ``tbus_clk`` hides container starts. ``TU_STATUS`` bit 10 shows
this AIS too. Its V2 bytes are not interpreted. When H4 counts on from
container to container it ends at most three frames after the frame is
found. An H4 that repeats the value of the one before breaks one pair and
delays the end by a frame, as does a wrong first H4 after the frame is
found. A wrong H4 later in the count breaks the pair before it and the pair
after it, and delays the end by two frames. A path whose H4 does not count
keeps its tributaries in this AIS. The end of this AIS is a path event
(section 6.3), and the bytes from it to the recentre are held.

No V2 is interpreted in LOF or in the AIS that follows it, so a pointer
increment, decrement or NDF that the source sends at a V2 in that span is
not seen, and the active pointer can then lag the source's. The recentre
after the AIS is therefore decided only at a V2 whose word agrees with the
active pointer (section 6.3), or at one whose word gives a new pointer by itself (NDF,
the third equal new value, or NORM again from LOP or AIS). Until then the
channel stays held and sends all ones, so no byte is delivered under a
pointer that the source does not use. After an adjustment in the span the
third equal word of the new value comes at the tributary's third V2 after
the AIS, and the channel is live again at the V5 that follows.

Release 1.0 ends the AIS with LOF. After a Telecom Bus reset that spans
frames it can then read another V byte as V2 and send the recentre at J2,
N2 or K4 (J2, Z6 or Z7 in DS1), and a stuff bit can be delivered as data
(design review, section 4, case C2). An H4 with a wrong phase at the end of
LOF does the same in release 1.0 (design review, section 5, case F3).

A path pointer jump and an exit of the path from LOP or AIS bring no AIS.
The path's tributaries are held from the event (section 6.4). The source's
multiframe phase can move at such an event, as after an upstream path
switch onto a route of another length, so the path then waits for the
check of the specification, section 2.2: no H4 is taken before the first
container start of the new pointer, and the phase is confirmed at the
container start where two consecutive H4 bytes taken since agree. While
the path waits, its V2 bytes are interpreted but decide no recentre. After
the confirmation the first V2 that agrees with the active pointer decides
it, and the recentre is sent at the true V5. The wait adds two to three
frames to the hold, and the V2 that follows adds up to one multiframe. A
path whose H4 does not count keeps its channels held. ``TU_STATUS`` bit 10
does not show the wait.

7 Resets and the clearing pass
==============================

7.1 Each reset alone
--------------------

No port accepts a transfer while the logic behind it is in reset. The table
below gives what each reset does when it is asserted alone, and the first
cycle after its release.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - Effect while asserted
     - After release
   * - ``tbus_rst_n``
     - The crossing FIFO's write side holds its pointer at 0 and takes no
       byte. The core side sees the reset through a synchronizer, drops the
       byte in flight, and restarts frame alignment (LOF, so every tributary
       goes to AIS).
     - The byte on the third rising edge of ``tbus_clk`` after the release
       is the first written. Frame alignment starts from LOF.
   * - ``core_rst_n``
     - The top's core logic and all partitions are reset. ``trib_strobe``
       and ``trib_data`` are low. The FIFO's write pointer is held at 0
       through a synchronizer in the ``tbus_clk`` domain until the pass
       after the release has ended, so both pointers restart together.
       ``reg_ack`` keeps a value already given. An acknowledge that has
       reached the ``reg_clk`` synchronizer when the reset is asserted still
       rises, with the data read before the reset, because the core's read
       data has no reset. One that has not is held back, and the access is
       made after the pass.
     - The clearing pass runs (section 7.2). Until it ends no byte is dealt,
       every ``trib_strobe`` stays low and no register access is
       acknowledged. A request raised in the first cycle after the release
       is acknowledged once the pass has ended. Pointers restart in LOP.
   * - ``reg_rst_n``
     - The request flop and the acknowledge synchronizer are reset, so
       ``reg_ack`` is low and no request is taken. A request already in the
       synchronizer completes in the core with its own address, write flag
       and data, which have no reset, and gives no acknowledge.
     - A request that is high at the release, or is raised in the first
       cycle after it, is taken as a new access from the third rising edge
       of ``reg_clk`` after the release and completes normally. It carries
       the address, write flag and data on the port at that time (the
       master may have changed them once ``reg_ack`` was high, section 5.1),
       so a write in progress at the reset may be made twice.

7.2 Clearing pass
-----------------

No reset clears an SRAM. After ``core_rst_n`` is released, and after a
change of ``CTRL.MODE``, every SRAM is written with zero at every address.
In the top the pass covers the 256 entries of the TU pointer store, and in
each partition the 512 words of the elastic store together with the
staging and DPLL stores. The top also writes ``P_MODE`` in every partition,
which runs the partition's pass again (so a partition clears twice after a
reset). The pass ends when the top's store is clear and every partition has
completed that handshake, acknowledge raised and lowered again: about 1,050
``core_clk`` cycles after a core reset and about 530 after a mode change.
Until then no byte is dealt, no ``trib_strobe`` rises and no register access
is acknowledged. After the pass every channel is silent and every pointer is
in LOP with active value 0.

The partition's pass also clears ``P_LIVE``, ``P_SLIP``, ``P_RECENTRE`` and
every channel's positions, leak offset, pending events, C-bit votes and E1
S2 decision. A partition takes no deal during its pass. A write to
``P_MODE`` through the register port runs that partition's pass alone,
whatever the value written. Its acknowledge comes when the pass ends.

When the top receives the partition's acknowledge of a write whose bit 0
equals ``CTRL.MODE``, it treats every tributary of the partition (``t / 16 = p`` in SDH mode, ``t / 21 = p``
in SONET mode) as after a path event (section 6.3). From its next byte the
tributary is held, with its bytes dealt as ``HOLD`` unless it is in AIS.
Its next V2 that agrees with the active pointer decides a recentre, which
replaces one that is pending, and the recentre is sent at the V5 that
follows with the ``D`` of that V5 (section 6.3). Each channel of the
partition is therefore silent from the write and live again, with
``P_RECENTRE`` set, at the V5 after that V2, provided its tributary is not
in AIS. When the tributary's first V2 after the acknowledge carries the
active pointer, or exactly its increment or decrement, that is within two
multiframes (1 ms) of the acknowledge. An increment at the last pointer
(139 or 103) moves the V5 after the next V2, which decides the recentre
again, up to 5 us after 1 ms. An increment or a decrement with a bit error
decides nothing, because the entry has no bit to tell a ``P_MODE`` write
from a path event, after which such a word can come from a source whose
pointer moved. The adjustment is applied and the V2 after it decides the
recentre, so the channel is live again within three multiframes (1.5 ms).
A first V2 with a new value and a normal flag
leaves the recentre to the third equal word of that value. The pass leaves the channel's
store at zero and the tributary's bytes are held until the recentre, so
the first 256 + ``D`` bits that the channel sends after it are zeros
(about 125 us for E1) before its tributary's data. Up to 8 of them can
be a byte of the tributary that the top dealt between the end of the
partition's pass and its receipt of the acknowledge, and where the
tributary is in AIS after the write, its bytes are dealt as ones and
take the place of the zeros. These bits are the channel's start-up fill
and carry no tributary data, and no bit from the V5 of the recentre on is
lost or doubled. Release 1.0 leaves the top's pointer
entries as they are, so no V2 decides a recentre, and each channel stays
silent until its tributary's next NDF, new pointer, exit from LOP or AIS,
or path event (design review, section 4, case C3).

Writes to ``P_MODE`` of one partition must be at least 0.5 ms apart. At
each acknowledge the top marks the tributaries of the partition stale, as
a path event does (specification, section 3.1), and a tributary stays
stale until one of its V2 bytes decides the recentre. No number of writes
and path events before that V2 leaves the channel silent, whether
``tbus_clk`` runs or is stopped between them. Releases 1.0 to 1.4 count the writes
modulo 8 together with the path events, so that eight steps with no V2 of
the tributary between them leave the channel silent as in release 1.0.

A write of the other mode also runs the pass, but the top recentres none
of the partition's tributaries, so its channels stay silent with
``P_LIVE`` at 0, as in release 1.0. A channel that a later recentre
brings live then runs from the other mode's nominal word and takes its
tributary's bytes by the other mode's rules of the deal port (section 9),
so it sends false bits and loses data bits in every multiframe, in both
releases. A write of the mode of ``CTRL.MODE`` brings the partition back.

8 Requests that meet
====================

Where two requests can meet on one register, SRAM or port, the outcome is
as below.

============================================= ===========================================================================================
Case                                          Outcome
============================================= ===========================================================================================
Register read of ``TU_STATUS`` against the    The interpreter has priority. The register read waits for a cycle in which the pointer store
pointer interpreter                           is free (two in every four). If the tributary's entry is being updated in the same byte slot,
                                              the read returns the value before or after that update, and either is correct.
Register read of ``P_FILL`` against the       The read is made at the channel's next service, within 24 cycles, and
service wheel                                 returns the fill and offset as that service samples them.
Register read of ``P_INTEG`` against the      The read is made in an idle slot of the 24-slot wheel in which the channel's bank is free,
service wheel                                 within 24 cycles, and returns the value written by the channel's last service.
Write to the elastic store against a refill   The write has priority. A refill waits for a cycle without a write, and until the store
read                                          holds the whole word at the read position, so it never reads a word being written.
Register write against the clearing pass      The write is not acknowledged until the pass ends, and is then made. A write to ``P_MODE``
                                              during a pass starts a new pass after the current one.
Register write of a partition register        Registers take the written value from the cycle after the write. A service that has already
against a service                             read the old value uses it.
``CTRL.MODE`` change in mid-traffic           Every tributary stops at once (no strobe) and the pass runs. Frame alignment restarts from
                                              LOF, pointers start in LOP, and each tributary restarts with a recentre when its pointer is
                                              found in the new mode.
Recentre against a pointer adjustment         Both are decided only at V2. An adjustment at a V2 that decides a recentre, or decides a
                                              pending one again, is applied at V3 or offset ``B``. It reaches the channel only when V5
                                              comes first, as ``INC`` or ``DEC`` at the next V4 after the ``RECENTRE`` (section 6.3).
                                              Release 1.0 applies it at the V2 and never passes it.
Pending recentre against a V2 before its V5   The V2 keeps the recentre unless the tributary is in AIS after it, and decides it again
                                              (section 6.3). AIS cancels it, and a path event or pointer jump replaces it by a new one. A
                                              recentre cancelled by AIS is not sent after the AIS, which ends with a recentre of its own.
Hold against a recentre                       Events take effect in the order in which they are dealt. A ``HOLD`` dealt after a ``RECENTRE`` holds the channel again.
Two reads or writes of one register           The register port carries one access at a time, so accesses are made in the order of their
                                              requests.
============================================= ===========================================================================================

9 Partition ports
=================

The partition ``ceu_part`` has the ports below. All are synchronous to
``core_clk`` and registered at the partition edge on both sides.

============================ ===== ==========================================================
Port                         Dir   Function
============================ ===== ==========================================================
``core_clk``                 in    core clock
``core_rst_n``               in    core reset, already synchronized by the top
``deal_valid``               in    a byte or event for one channel
``deal_chan[4:0]``           in    local channel, 0 to 20
``deal_data[7:0]``           in    the byte
``deal_kind[2:0]``           in    the byte's role (table below)
``cfg_req``                  in    register request, four-phase
``cfg_we``                   in    1 write, 0 read
``cfg_addr[8:0]``            in    local word address
``cfg_wdata[31:0]``          in    write data
``cfg_ack``                  out   acknowledge
``cfg_rdata[31:0]``          out   read data, valid while ``cfg_ack`` is high
``trib_data[20:0]``          out   tributary data bits
``trib_strobe[20:0]``        out   tributary strobes
``scan_en``                  in    scan shift enable
``test_mode``                in    test mode
``scan_in[1:0]``             in    scan chain inputs
``scan_out[1:0]``            out   scan chain outputs
============================ ===== ==========================================================

The kind codes on ``deal_kind`` are given below. Data bits are taken from
the most significant bit down. ``deal_valid`` is high at most once in four
cycles.

====== ============ ==============================================================================
Code   Name         Meaning
====== ============ ==============================================================================
0      ``DATA``     eight data bits
1      ``CBYTE``    C1 in bit 7 and C2 in bit 6 are votes. DS1: bit 1 is a data bit. E1: no data
2      ``CLAST``    the third votes, which decide S1 and S2 (stuff if two or more votes are 1).
                    E1: bit 0 is S1. DS1: bit 2 is S1 and bit 1 is S2. Each is a data bit unless stuffed
3      ``SBYTE``    E1: bit 7 is S2 (a data bit unless stuffed) and bits 6:0 are data.
                    DS1: bit 1 is a data bit
4      ``DEC``      pointer decrement, the leak offset rises by 8 bits
5      ``INC``      pointer increment, the leak offset falls by 8 bits
6      ``RECENTRE`` recentre the channel (section 6.3). Bits 3:0 are the fill offset ``D`` in two's
                    complement, and bits 7:4 repeat its sign
7      ``HOLD``     hold the channel (section 6.4). With ``deal_chan`` 31, hold every channel
====== ============ ==============================================================================

``deal_data`` is not read with kinds 4, 5 and 7. An ``INC`` or ``DEC`` can
follow a ``RECENTRE`` of the same channel in one multiframe (section 6.3).
C-bit votes are counted from
each ``CBYTE``, decided at ``CLAST`` and cleared there, and the E1 S2
decision is held from ``CLAST`` to ``SBYTE``. A ``RECENTRE``, which comes at
the start of a container, also clears the votes and the S2 decision.
``deal_chan`` values 21 to 31 are never sent with kinds 0 to 6, and their
effect is not defined.
``HOLD`` events, like bytes, reach a partition at most once in four cycles.

``cfg_req`` follows the same four-phase rule as ``reg_req``, in the
``core_clk`` domain. A partition in reset neither takes a deal nor
acknowledges a request.
