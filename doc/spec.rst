===============================
Bankside-CEU specification
===============================

1 Design
========

Bankside-CEU is the tributary demapper and desynchronizer of a backhaul
radio's baseband chip. It takes the STM-1 or OC-3 byte stream that the modem
delivers on its Telecom Bus at 19.44 MHz and recovers 63 E1 tributaries (SDH
mode) or 84 DS1 tributaries (SONET mode). Each tributary leaves as a data bit
with a gapped-clock strobe, at a rate that a digital PLL smooths to the
tributary's own clock. The block is built for IHP SG13G2 at 115 MHz, with
about 75,000 placed cells in release 1.2 (section 6.4) and 17 SRAMs.

The design has two levels. The top, ``ceu_top``, brings the Telecom Bus
through a crossing FIFO, finds the frame, interprets the AU-4 or STS-1
pointers and, in one time-shared interpreter, the TU-12 or VT1.5 pointers. It
deals each tributary byte, with its role, to one of four copies of the
hardened partition ``ceu_part``. A partition serves 21 channels (16 in SDH
mode, 15 in the last partition). It resolves the justification bits, packs
the tributary bits into words, holds them in an elastic store, and sends them
out under the control of a time-shared loop filter and NCO.

The ports, registers and reset behaviour are given in the Bankside-CEU
interface and register map. This document gives the formats, the units and
their schedule, and the physical plan.

The main figures are listed below.

=================================== ============================================
Figure                              Value
=================================== ============================================
Core clock                          115 MHz (8.695 ns)
Telecom Bus clock                   19.44 MHz, one byte per cycle
Register clock                      25 MHz
Tributaries                         63 E1 at 2.048 Mbit/s or 84 DS1 at 1.544 Mbit/s
Service interval                    24 core cycles per channel, at most one bit
Peak channel rate                   4.79 Mbit/s
Fill lag, FIFO read to store write  13 cycles, fixed (limit 14)
``NCO_WIDTH``                       32 bits (range 24 to 32)
SRAMs                               17: one 256x32 in the top, one 512x32 and three 64x64 in each partition
=================================== ============================================

2 Frame formats and mapping
===========================

2.1 Frame and path pointers
---------------------------

A frame has 9 rows of 270 bytes. Row ``r`` and column ``c`` count from 0,
and columns 0 to 8 are the section overhead. The path pointer bytes lie in
row 3.

============= ==================================== ==========================================
Mode          Pointer bytes                        Payload positions
============= ==================================== ==========================================
SDH, AU-4     H1 (3,0), H2 (3,3), H3 (3,6..8)      ``L = ((r-3) mod 9) * 261 + (c-9)``, 0 to 2348
SONET, STS k  H1 (3,k), H2 (3,3+k), H3 (3,6+k)     columns ``c = 9 + 3m + k``,
                                                   ``L = ((r-3) mod 9) * 87 + m``, 0 to 782
============= ==================================== ==========================================

A pointer word is ``{H1, H2}``. ``N = H1[7:4]`` is the new data flag. It is
normal when at least three of its four bits match 0110 and enabled when at
least three match 1001, so the six codes 0000, 0011, 0101, 1010, 1100 and
1111 carry neither flag. ``H1[3:2]`` is not read, and the value is
``{H1[1:0], H2}``, of which bits 9, 7, 5, 3 and 1 are the I bits and bits 8,
6, 4, 2 and 0 the D bits. The value counts in units of 3 bytes for the AU-4
and 1 byte for an STS-1, and is valid from 0 to 782. With active pointer
``p`` the byte at position ``L`` is byte ``v`` of the virtual container:
``v = (L - 3p) mod 2349`` for the AU-4 and ``v = (L - p) mod 783`` for an
STS-1.

Each path pointer is interpreted once per frame, when H2 arrives, by the
rules of section 2.3 with frames as the unit. In a frame with an increment
the bytes at positions ``L`` = 0 to 2 (AU-4) or ``L = 0`` (STS-1) carry no
payload and the active pointer becomes ``p + 1`` for the rest of the frame.
In a frame with a decrement the H3 bytes carry payload: H3 byte ``j`` is
taken as position ``L = 2346 + j`` (AU-4) or ``L = 782`` (STS-1) with the new
pointer ``p - 1``, which also holds for the rest of the frame.

2.2 Tributary positions
-----------------------

Virtual container byte ``v`` lies in row ``v / W`` and column ``v mod W``,
with ``W`` = 261 for the VC-4 and 87 for an STS-1 SPE. Column 0 is the path
overhead, whose row 5 is H4. The other columns map to tributaries as below,
where ``t`` is the tributary number and ``b`` the byte's place in the
tributary's share of the frame.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Mode
     - Column ``x`` of the container
     - Tributary
   * - SDH
     - 1 and 2 fixed stuff. For ``x`` >= 3: TUG-3 ``j = (x-3) mod 3``,
       column ``k = (x-3) / 3``. ``k`` = 0, 1 fixed stuff. For ``k`` >= 2:
       TUG-2 ``g = (k-2) mod 7``, ``u = ((k-2)/7) mod 3``, TU column
       ``y = (k-2)/21``
     - ``t = 21j + 3g + u``, ``b = 4 * row + y``, 0 to 35
   * - SONET
     - 29 and 58 fixed stuff. Otherwise ``q = x - 1`` less one for each
       stuff column below ``x``: group ``g = q mod 7``, ``w = q / 7``,
       ``u = w mod 4``, VT column ``y = w / 4``
     - ``t = 28 * sts + 4g + u``, ``b = 3 * row + y``, 0 to 26

The multiframe phase ``φ`` of a container counts 0 to 3. H4 bits 1:0 of
container frame ``n`` give the phase of frame ``n + 1`` when the H4 byte
arrives with the frame aligned and the path in NORM. When no such H4
arrived, the phase moves on by one at the next container start (byte
``v = 0``). The place ``v`` of every payload byte follows from its frame
position and the path's active pointer alone (section 2.1), also during LOF
and after the frame counter restarts at a pass, a Telecom Bus reset or a
misplaced frame pulse, so the phase moves only at a byte with ``v = 0``.
A Telecom Bus reset or a stopped ``tbus_clk`` brings no bytes, so the
container starts that fall in it are not counted. After LOF the phase of a
path is therefore confirmed only at a container start that takes its phase
from an H4 taken after the LOF, when the container before it also took its
phase from such an H4 and the later H4 gives the phase after the earlier
one. A single H4 with a wrong phase, which is still used (interface,
section 3.1), then cannot confirm it. An H4 taken before the LOF is
dropped, and until the confirmation the path's tributaries are in AIS
(interface, section 6.5). Release 1.0 trusts the counted phase from the end
of LOF.

A path pointer jump (NDF, or the third equal new value) and an exit of the
path from LOP or AIS can move the source's phase as well, so each starts
the same check. No H4 is then taken before the first container start of
the new pointer, because the bytes ahead of it can still belong to the old
container, and an H4 taken before the event is dropped. Until the
confirmation the path waits: its tributaries are held but not in AIS, and
their V2 bytes are interpreted but decide no recentre (section 3.1).
Byte ``b = 0`` of a tributary is its V byte: V1, V2, V3 or V4 in phases 0
to 3. Every other byte has the offset

``o = ((φ + 3) mod 4) * B + (b - 1)``

with ``B`` = 35 for a TU-12 (``o`` from 0 to 139) and 26 for a VT1.5 (0 to
103).

2.3 Pointer interpretation
--------------------------

TU-12 and VT1.5 pointers use the format of the path pointer, with V1 in
place of H1 and V2 in place of H2, and values from 0 to 139 (E1) or 103
(DS1). A tributary pointer is interpreted once per multiframe, when V2
arrives, and only while the frame is aligned, its path pointer is in NORM
and its path's phase is confirmed after LOF (section 2.2). Otherwise its state,
pointer and counts are held, V1 is still saved, and a pending adjustment is
still applied at V3 or offset ``B``. Path and tributary pointers follow the
same rules, evaluated on the pointer word ``w`` against the active pointer
``p``. "The third time in a row" means the same value in three consecutive
words, none of which matches an earlier row. The count of invalid words
takes every word with neither flag or with its value out of range, 0xFFFF
included, but not a word that matches the increment or decrement row,
whatever its value. The rows are tried in table order
after the AIS row, and a word that matches no row (an enabled flag in LOP,
for example) restarts both counts.

============ ================================================================= ====================
State        Event on ``w``                                                    Result
============ ================================================================= ====================
any          H1 = H2 = 0xFF for the third time in a row                        AIS
NORM         normal flag, value ``p``                                          no change
NORM         normal flag, three or more I bits inverted, two or fewer D bits   increment
NORM         normal flag, three or more D bits inverted, two or fewer I bits   decrement
NORM         enabled flag, valid value                                         new pointer (NDF)
NORM         normal flag, valid value ``v ≠ p``, the third time in a row       new pointer ``v``
NORM         neither flag, or value out of range, the eighth time in a row     LOP
LOP or AIS   normal flag, valid value, the third time in a row                 NORM with that value
AIS          enabled flag, valid value                                         NORM with that value
============ ================================================================= ====================

For a tributary, the increment makes the byte at offset ``B`` (the byte after
V3) a stuff byte, and the active pointer becomes ``p + 1`` from there. The
decrement makes V3 carry the byte before offset ``B``: V3 is taken as offset
``B - 1`` with the new pointer ``p - 1``, which holds from there on. The
tributary container byte is then

``k = (o - p) mod 4B``.

A V2 drops an adjustment that is still pending from the V2 before it.

2.4 Byte roles
--------------

The byte roles of the asynchronous mappings are listed below by container
byte ``k``. Each role is dealt to the partition with the kind code of the
interface document, section 9.

======= ================================ ======= ================================
E1      (VC-12, 140 bytes)               DS1     (VT1.5, 104 bytes)
======= ================================ ======= ================================
0       V5, not dealt                    0       V5, not dealt
1       fixed stuff, not dealt           1       ``SBYTE``: one data bit (bit 1)
2-33    ``DATA``                         2-25    ``DATA``
34      fixed stuff                      26      J2, not dealt
35      J2, not dealt                    27      ``CBYTE`` with data bit 1
36      ``CBYTE``                        28-51   ``DATA``
37-68   ``DATA``                         52      Z6, not dealt
69      fixed stuff                      53      ``CBYTE`` with data bit 1
70      N2, not dealt                    54-77   ``DATA``
71      ``CBYTE``                        78      Z7, not dealt
72-103  ``DATA``                         79      ``CLAST``: S1 bit 2, S2 bit 1
104     fixed stuff                      80-103  ``DATA``
105     K4, not dealt
106     ``CLAST``: S1 bit 0
107     ``SBYTE``: S2 bit 7, data 6:0
108-138 ``DATA``
139     fixed stuff
======= ================================ ======= ================================

A multiframe carries 1023 to 1025 E1 bits (1024 nominal, S1 stuffed and S2
data) and 771 to 773 DS1 bits (772 nominal). A stuff opportunity carries
data when fewer than two of its three C bits are 1.

3 Units and pipeline
====================

3.1 Top
-------

The top contains the units below, in data-flow order.

================= ====================================================================== ==================
Unit              Function                                                               Storage
================= ====================================================================== ==================
``tbus_fifo``     Telecom Bus to ``core_clk``, 16 entries of byte, frame pulse and         flops
                  parity error, Gray pointers
``frame_align``   frame position and LOF                                                 flops
``au_ptr``        one AU-4 or three STS-1 pointer interpreters                           flops
``payload_map``   H4 phase, tributary number, ``b`` and offset of each payload byte        flops
``tu_ptr``        time-shared TU-12/VT1.5 interpreter, one read-modify-write per byte     256x32 SRAM
``dealer``        partition and channel of each byte, output and repeater registers      flops
``reg_if``        register port, crossing to ``core_clk``, top registers, ``cfg`` buses   flops
``rst_ctrl``      reset synchronizers and cross-domain reset indications                 flops
================= ====================================================================== ==================

The core reads the FIFO at most once in four ``core_clk`` cycles (a byte
slot). Bytes arrive once in 5.92 cycles on average, so the FIFO holds at
most two bytes while the core runs. ``payload_map`` counts each path's place
``v`` from byte to byte and reloads it twice a frame: at H2 of a frame
without an adjustment, for ``L = 0``, and at the frame origin, for the
path's first payload byte after it (``L`` = 1566 for the AU-4, 522 for an
STS-1, which is ``L = 0`` of pointer ``p - 522``). A restarted frame counter
therefore leaves no stale place. Consecutive bytes of one tributary are
at least 63 bytes apart in both mappings, so the ``tu_ptr`` read-modify-write
needs no bypass. The ``tu_ptr`` entry of tributary ``t`` is at address ``t``
and holds the active pointer, the state, the flag class and value bits of
the saved V1, the candidate
pointer with its count, the pending justification and the AIS history.

Path events reach the tributaries through a flag of each tributary in
``tu_ptr``, which marks its entry current. ``au_ptr`` steps a path when the
frame is found, when the path leaves LOP or AIS, when its pointer jumps
and when ``payload_map`` confirms its phase after LOF or after such a move
(section 2.2), and each step clears the flags of the path's tributaries.
``au_ptr`` marks a jump or an exit from LOP or AIS to ``payload_map``,
which marks the path's bytes as in AIS until the confirmation after LOF
and as waiting until the confirmation after a move. When ``reg_if``
receives the partition's acknowledge of a ``P_MODE`` write through the
register port, ``tu_ptr`` clears the flags of the partition's tributaries
in the same way. Both steps reach the flags two cycles late, so that the
first byte to find its entry stale is the one that leaves ``payload_map``
after the path's step or enters stage 4 of ``tu_ptr`` after the
acknowledge. A byte whose entry is not current is stale: it is dealt as
``HOLD`` unless the tributary is in AIS. A stale V2 decides a recentre only when its word
agrees with the entry or decides one itself (NDF, the third equal new
value, or an exit from LOP or AIS), and no V2 of a waiting path decides
one. A word agrees in state NORM with a normal flag and a value that is
the active pointer, or the active pointer with exactly its five I bits or
its five D bits inverted. Every other stale V2 is interpreted as usual,
with an adjustment applied at V3 or offset ``B`` but not dealt, and its
channel stays held. The active pointer can lag the source's after a path
event, because no V2 is interpreted in LOF or in the AIS after it and a
V2 read while the path waits can be another V byte. A source whose pointer
moved sends neither exact form of the old pointer, since either word with
a value below 256 differs from every word of another such value, so this
rule sends every recentre on a pointer that the source uses.

A V2 that decides a recentre sets the tributary's flag, and every other
V2 leaves it as it is. A stale entry therefore stays stale, with its
channel held, until a V2 of the tributary decides a recentre, whatever
number of steps of its path and partition come before that V2. The pass
clears every flag. Bits 29 to 31 of the entry are not used and
stay at zero. Releases 1.0 to 1.4 keep a 3-bit count of each path
(release 1.0 without the step at the confirmed phase) and, from release
1.1, of each partition, and compare their sum with a copy in the entry at
each V2. That sum comes back to the entry's after eight steps with no V2
of the tributary between them, and the entry then counts as current.

The justification field of the entry has a fourth value, recentre pending, which a V2 that decides a recentre
sets and which the recentre at container byte 0 clears. A V2 that finds it
set decides the recentre again, since an H4 that corrects the multiframe
phase can bring the V2 ahead of container byte 0. The field is left set
through AIS, in which no recentre is sent. Every end of AIS decides a new
recentre, so that seen from the ports the recentre is cancelled, as section
6.3 of the interface document states. The recentre carries the fill offset
``D`` of its V5 (section 3.6) in its deal data. The hold of every channel
after LOF is dealt to all four partitions at once in a byte slot without a
byte, three slots after LOF is declared, so that no byte read before the
LOF follows it.

A V2 that decides a recentre with an increment or decrement writes the
adjustment into the saved V1 fields, which no byte reads before the next
V1: class all-ones with value bit 9 clear, and value bit 8 set for a
decrement. A saved V1 of 0xFF always has both value bits set, so the code
cannot be a real V1. While the recentre is pending the code applies the
adjustment at V3 or offset ``B`` and is cleared there. A recentre sent at
V5 before that point turns the code into the pending adjustment, which is
applied as usual, and the tributary's V4 deals it as ``INC`` or ``DEC`` and
clears the code (interface, section 6.3). A V2 that finds a code clears
it. Release 1.0 moves the pointer at the V2 instead.

3.2 Partition
-------------

Each partition contains the units below.

================= ====================================================================== ==================
Unit              Function                                                               Storage
================= ====================================================================== ==================
``just``          C-bit votes, stuff decisions, data bits of each byte (0 to 8)          staging entry
``assembler``     packs bits into 32-bit words, first bit in bit 31                      64x64 staging SRAM
``estore``        elastic store, 16 words for each channel at ``{chan, word}``           512x32 SRAM
``leak``          leak offset of each channel                                            flops
``dpll``          loop filter on the fill error, gains as shifts                         two 64x64 SRAMs
``nco``           ``NCO_WIDTH``-bit phase, adds frequency word and leak step             DPLL entry
``out_buf``       output word, read position, live flag and recentre offset of each      flops
                  channel
``part_regs``     ``P_*`` registers                                                      flops
================= ====================================================================== ==================

Each channel has a write count (bits accepted, modulo 512) and a read count
(bits sent). The fill is their difference. A completed word is written to
the store at ``{chan, write_count[8:5]}``, and the output word is loaded from
``{chan, read_count[8:5]}`` with the next bit at ``31 - read_count[4:0]``.

3.3 Service wheel
-----------------

A 24-slot wheel runs in every partition. Slot ``s`` serves channel ``s`` for
``s`` below 21, and slots 21 to 23 are idle. The DPLL entry of channel ``c``
is at address ``c / 2`` of bank A (even ``c``) or bank B (odd ``c``) and
holds the phase in bits 31:0 and the integrator in bits 63:32, each
``NCO_WIDTH`` bits wide and right-aligned.

A service reads its entry in cycle ``t`` and writes it back in cycle
``t + 5``. Since 5 is odd, the bank that is written in any cycle is the one
that is not read. The stages are listed below.

===== =====================================================================
Cycle Stage
===== =====================================================================
t     read the DPLL entry
t+1   entry registered, fill and leak offset of the channel selected
t+2   leak step, fill error
t+3   integrator and frequency word
t+4   NCO addition of frequency word and leak step, strobe and bit registered
t+5   entry written back, output registers drive ``trib_*``
===== =====================================================================

Bank A is free of the wheel in slot 22 and bank B in slots 21 and 23. A
``P_INTEG`` read uses these slots.

3.4 Loop filter and NCO
-----------------------

The loop filter and NCO follow the steps in section 6.1 of the interface
document. The error is the fill less 256 bits less the part of the leak
offset not yet taken out, so a pointer adjustment leaves the error
unchanged. The proportional term gives the loop its damping and the
integrator follows a frequency offset without a standing error. With
``KP = N - 9`` and ``KI = N - 20`` the loop gains are 2^-9 and 2^-20 bits
per bit of error per service, which gives a critically damped loop with a
time constant of about 1024 services (0.21 ms). A frequency offset of 50 ppm
on an E1 moves the integrator by about 91,800 units at ``N = 32`` and leaves no
standing fill error. The leak of 8 bits at ``LEAK = N - 12`` takes 32,768
services (6.8 ms), during which the rate departs from the source by
``2**-12`` bits per service at most, 571 ppm of an E1 (0.427 bits per
service) and 758 ppm of a DS1 (0.322).

The frequency word is held between ``2**(N-3)`` and ``2**(N-1)`` (0.125 and
0.5 bits per service) and the leak step to ``2**(N-4)``, so a service sends
at most one bit and the phase sum never goes below zero.

3.5 Fill lag
------------

The loop filter assumes a fixed fill lag, so the path from the FIFO read to
the elastic-store write of a word's last byte has a fixed length. Its stages
are listed below.

=================================================== ======
Stage                                               Cycles
=================================================== ======
FIFO read register                                  1
frame position and path pointer                     1
``payload_map``                                     1
``tu_ptr`` SRAM read, registered data, byte role    3
dealer output and repeater to the partition edge    2
partition input register                            1
staging SRAM read, registered data, assembly        3
elastic-store write                                 1
spare                                               1
total                                               14
=================================================== ======

The dealer adds the same repeater stages for every partition, so the lag is
equal in all four. Assertions in the RTL hold each level to its share: 8
cycles from the FIFO read to the deal port, and 5 from the deal port to the
store write, counted as register stages (input register, staging read,
staging register, assembly, store write). A byte on the deal port in cycle
``c`` is written at the end of cycle ``c + 4``.

3.6 Fill at a recentre
----------------------

Bytes reach a channel in bursts, and V1 to V4, the fixed stuff and the
tributary overhead carry no data, so the fill of a locked channel ripples
over each multiframe about its mean of 256 bits. A recentre at V5 sets the
fill at one point of that ripple. It therefore sets the value that a locked
channel has there, ``256 + D`` bits. Any other value leaves the mean off
256, and the loop removes the difference by a change of rate, about 1,000
ppm (E1) or 1,300 ppm (DS1) over the next multiframe for each bit.

For a constant read rate, ``D`` follows from the times at which the bits of
the multiframe that starts at V5 arrive. With ``M`` bits in the multiframe
(1024 for E1, 772 for DS1), multiframe length ``T`` and bit ``i`` arriving
``τ_i`` after V5,

``D0 = M * (mean(τ_i) / T - 1/2)``,

which is ``M`` times the distance of the bits' mean arrival from the middle
of the multiframe. With the place ``b`` of V5 in its TU frame, ``D0`` runs
from -3.8 to +4.3 bits (E1) and from -0.4 to +6.8 bits (DS1), for three
reasons in the frame structure.

* No data arrives at V5 and the byte after it, and the other unused bytes
  of the container (section 2.4) lie at fixed places after V5. These set
  the level of ``D0``.
* V5 lies at ``b = (p mod B) + 1`` for pointer ``p`` (sections 2.2 and
  2.3). With each step of ``b`` each of the four V bytes moves ahead of one
  more container byte, which then arrives a byte slot later. For a data
  byte this delays 8 bits by ``T/144`` (E1) or ``T/108`` (DS1), which
  raises ``D0`` by 32/144 = 0.22 bits (E1) or 32/108 = 0.30 bits (DS1) for
  each step.
* A tributary's bytes are 63 columns apart within a row of the VC-4 and 72
  columns apart across rows. A V5 that opens a row (``b`` a multiple of 4)
  comes late against the bytes around it, and its ``D0`` lies about 1.1
  bits below the trend. The VT1.5 columns of an STS-1 are nearly even, so
  this ripple is small for DS1. The section overhead adds 9 byte times to
  one gap of every row, which moves ``D0`` by up to 0.7 bits (E1) and 0.5
  bits (DS1) with the tributary's column and the path pointer.

Three effects of the loop move the fill at V5 further. The proportional
term makes the read position follow the slow part of the ripple, the
service that recentres sends no bit, and the integrator keeps the value
that it had at the V2 before. Against ``D0`` they lower ``D`` by 2.6 bits
(E1) and 1.7 bits (DS1) on average, and by 0.9 to 3.5 bits across the
places.

The offsets are listed below, seven places to a row, each column giving
the step from the row's first place. Each is the whole number that keeps
the rate over the first multiframe after the recentre closest to the rate
before the hold, in the worst of nine cases (three tributary columns, three
path pointers, source offsets of -50, 0 and +50 ppm and different service
slots). They are computed from the byte schedule of sections 2.1 to 2.4
and the loop of section 3.4 at the default gains by
``scripts/recentre_offsets.py``, which generates this table. Its search
keeps the first multiframe within 1,070 ppm (E1) and 1,510 ppm (DS1) of the
rate before. The rest comes from what ``D`` does not follow: the column and
the path pointer, the fraction of a bit in the NCO phase, which the
recentre keeps, and the integrator's ripple. The offsets hold only at the
default ``KP`` and ``KI``.

================= ==== ==== ==== ==== ==== ==== ====
Type, places        +0   +1   +2   +3   +4   +5   +6
================= ==== ==== ==== ==== ==== ==== ====
E1, b = 1 to 7      -7   -6   -6   -6   -6   -5   -4
E1, b = 8 to 14     -5   -5   -4   -3   -4   -4   -3
E1, b = 15 to 21    -2   -3   -3   -2   -1   -2   -2
E1, b = 22 to 28    -1    0   -2   -1   -1    0   -1
E1, b = 29 to 35    -1    0    1   -1    0    1    1
DS1, b = 1 to 7     -3   -2   -2   -1   -1   -1    0
DS1, b = 8 to 14     0    1    1    1    1    2    2
DS1, b = 15 to 21    2    3    3    3    3    4    4
DS1, b = 22 to 26    4    4    4    5    4
================= ==== ==== ==== ==== ==== ==== ====

A decrement at pointer ``B`` with a pending recentre brings V5 into V3
(interface, section 6.3). That recentre takes the offset of ``b = 1`` (E1
-7, DS1 -3). The container bytes after V3 arrive at the same times,
counted from the recentre, as the bytes after a V5 at ``b = 1``, because
each V byte that follows lies one byte later in the container, and the
bytes that it moves across (J2, N2 and K4, or J2, Z6 and Z7) carry no
data. The offset of ``b = B`` would set the fill 8 bits (E1) or 7 bits
(DS1) high, and the first multiframe would then run far outside the bound
of 3,000 ppm (interface, section 6.3). Release 1.0 sends no recentre at
V3. It moves the pointer at the V2 and sends this recentre at offset
``B - 1`` with the offset of ``b = B``.

4 Memories
==========

Every SRAM is a single-port macro of the kit behind a wrapper
(``ceu_sram_256x32``, ``ceu_sram_64x64``, ``ceu_sram_512x32``), which ties
the BIST inputs off and ``A_DLY`` to 1. Every SRAM output goes straight into
a register, because the slow-corner clock-to-output is 5.1 ns (256x32 and
64x64) and 6.4 ns (512x32) of the 8.695 ns period.

The SRAMs and their port schedules are listed below.

================ ======== ====== ==========================================================================
SRAM             Per      Count  Schedule
================ ======== ====== ==========================================================================
``tu_ptr`` store top      1      one read and one write per byte slot, register reads in free cycles,
256x32                           clearing pass
staging 64x64    part.    4      one read and one write per dealt byte (at most one per byte slot)
elastic store    part.    4      word writes first, refill reads in cycles without a write
512x32
DPLL A and B     part.    8      one read and one write per cycle in opposite banks (section 3.3)
64x64
================ ======== ====== ==========================================================================

A channel asks for its next output word when it sends the last bit of the
current one, 24 cycles before the word is needed. Writes take at most one
cycle in four, so the requests of all 21 channels are served within 7
cycles.

5 Clocks, resets and crossings
==============================

The three clocks (``core_clk`` 115 MHz, ``tbus_clk`` 19.44 MHz and
``reg_clk`` 25 MHz) are asynchronous. Each reset is asserted asynchronously
and released through a two-stage synchronizer (``ceu_sync``) in its own
domain. ``test_mode`` holds every internal reset inactive so that scan can
shift. The partitions take ``core_rst_n`` after the top's synchronizer.

The clock-domain crossings are listed below.

============================== ================ ================ =====================================
Signal                         From             To               Scheme
============================== ================ ================ =====================================
FIFO write pointer (Gray)      ``tbus_clk``     ``core_clk``     two-stage synchronizer
FIFO read pointer (Gray)       ``core_clk``     ``tbus_clk``     two-stage synchronizer
FIFO entries                   ``tbus_clk``     ``core_clk``     held data, read behind the pointer
``tbus`` reset indication      ``tbus_clk``     ``core_clk``     two-stage synchronizer
``core`` reset indication      ``core_clk``     ``tbus_clk``     two-stage synchronizer
register request               ``reg_clk``      ``core_clk``     two-stage synchronizer
register address, data, write  ``reg_clk``      ``core_clk``     held data, qualified by the request
register acknowledge           ``core_clk``     ``reg_clk``      two-stage synchronizer
register read data             ``core_clk``     ``reg_clk``      held data, qualified by the acknowledge
held acknowledge               ``reg_clk``      ``core_clk``     two-stage synchronizer
============================== ================ ================ =====================================

The core side of the register port starts an access when the request is
high, the held acknowledge is low and no access or pass is running. It
lowers its own acknowledge when the request falls. The ``reg_clk`` side
raises ``reg_ack`` when the request flop and the synchronized core
acknowledge are both high, and lowers it only when both are low. A core
reset between the two therefore cannot drop the acknowledge, and the core,
which sees the held acknowledge, does not repeat an access that it has
already acknowledged.

6 Floorplan
===========

6.1 Partition
-------------

The partition outline follows from its synthesized netlist. Standard cells,
grown by the scan flops and by an allowance of 19% for the clock tree,
port buffers, tie cells, repair and spare islands, and the four SRAMs fill
53% of the outline. The allowance is the growth measured from the scan
netlist to the routed partition on the first gated layout with spare
islands (1.196, run R32). It was 11% in release 1.1. Clock gating takes
the hold multiplexers out of synthesis but leaves each enable's data net
driving up to 21 channels' registers, which repair buffers. The width is
held to at least the 784 um of a 64x64 strip, its 40 um halo and a 170 um
west column, plus a 4.8 um gap at the east edge that keeps the SRAM straps
off the boundary, and the height makes up the area. The column was 200 um
in release 1.1. It was narrowed so that the smaller partition keeps the
top's outline near 3:1, since the strip alone sets the width. The figures
of the present netlist are given below.

============================================ ======================
Quantity                                     Value
============================================ ======================
standard cells at synthesis                  245,702 um2
scan flops over plain flops                  48,249 um2
cells expected after repair (x 1.19)         349,801 um2
SRAMs (three 64x64, one 512x32)              231,187 um2
outline                                      999.36 x 1099.98 um
planned utilization                          52.8%
============================================ ======================

The SRAMs are horizontal strips against the east edge, in data-flow order
from south to north. Each pin edge faces the logic that uses it, and every
strip keeps a halo of 40 um, cut from the rows and covered by a placement
blockage.

=========== ======================================== =========== ========== =================
Strip       Instance                                 Macro       Turn       Faces
=========== ======================================== =========== ========== =================
staging     ``u_assembler.u_stage_ram.u_macro``      64x64       MX         assembler band
store       ``u_estore.u_store_ram.u_macro``         512x32      R0         assembler band
bank A      ``u_dpll.u_bank_a.u_macro``              64x64       MX         DPLL band
bank B      ``u_dpll.u_bank_b.u_macro``              64x64       R0         DPLL band
=========== ======================================== =========== ========== =================

The height left by the strips is shared among the logic bands as below. The
input registers and justification logic lie south of the staging strip, the
assembler between the staging strip and the elastic store, the DPLL and NCO
between the two banks and the output registers north of bank B. Only the
two halos separate the elastic store from bank A. Vertical traffic uses the
west column, since the strips block Metal1 to Metal4 and Metal5 runs
horizontally.

=========== ======== ===============================================
Band        Share    Logic
=========== ======== ===============================================
input       0.17     input registers, justification, registers
assembler   0.22     word assembly, elastic-store writes
DPLL        0.36     loop filter, NCO, leak engine
output      0.25     output words and tributary registers
=========== ======== ===============================================

The partition pins lie on Metal4 at its edges, grouped by interface as the
table below gives.

================================ ======= ==============================================
Pins                             Edge    Place
================================ ======= ==============================================
``core_clk``, ``core_rst_n``     south   foot of the west column, x = 100 um
``scan_*``, ``test_mode``        south   west of the clock pin
``deal_*``                       south   from the clock pin to 100 um past the column
``cfg_*``                        south   east of the byte stream
``trib_data[c]``                 north   channel c at x = c x 48.96 um + 24.48 um
``trib_strobe[c]``               north   3.84 um east of ``trib_data[c]``
================================ ======= ==============================================

6.2 Partition port budgets
--------------------------

Every partition port is registered on both sides, and the top's repeater
and register-port flops are clocked at the partition registers' mean
arrival. Each side of the edge therefore gets about half of the 8.695 ns
period, counted from the mean clock arrival. The input and output delay of
4.3 ns leaves the partition 4.1 ns for its own path after the 0.26 ns
uncertainty, and the top 4.3 ns for its flop, the wire of up to 1.2 mm and
its buffers. The least input delay of 0.1 ns is the repeater flop's
clock-to-output at the fast corner.

========== ====================================================== ========== ==========
Direction  Ports                                                  Min (ns)   Max (ns)
========== ====================================================== ========== ==========
input      ``deal_*``, ``cfg_*``, ``core_rst_n``, test, scan      0.1        4.3
output     ``cfg_ack``, ``cfg_rdata``, ``trib_*``, ``scan_out``   0.0        4.3
========== ====================================================== ========== ==========

Both count from the mean clock arrival. Every input is driven by an
``sg13g2_buf_4`` and every output carries 10 fF.

6.3 Top
-------

The four partitions stand in a row along the north edge, ``u_part0`` in the
west to ``u_part3`` in the east, with plain channels of 29.76 um (62 sites)
that hold neither rows nor cells. A strip of 200.34 um along the south edge
holds the top logic and the pointer SRAM, and a margin of 30.24 um above the
partitions holds rows for the tributary buffers and antenna diodes. A few
rows under each partition stay clear for its pins. The outline is 4127.04
by 1330.56 um (3.10:1), since the partitions are 999.36 by 1099.98 um.

======================= ============================================= ===========================
Item                    Place                                         Note
======================= ============================================= ===========================
``u_part0`` to ``3``    x = 20.16, 1049.28, 2078.40, 3107.52 um       y = 200.34 um, R0
pointer SRAM            x = 600.00 um on the south edge               MX, pins face north
``core_clk``            south edge, x = 20 um                         southwest corner
``tbus_*``              west edge, beside the strip
``reg_*``               south edge, x = 1200 to 2400 um
``scan_*``, test        south edge, x = 2600 to 3000 um
``trib_*[21p+c]``       north edge, above the partition pin
======================= ============================================= ===========================

6.4 Size
--------

The plan gave about 74,000 placed cells in all, and release 1.0 measured
about 93,000. Clock gating takes the hold multiplexers out of synthesis,
so release 1.2 is smaller. The planned size follows the measurement, and
the table below gives the counts of each level on layout L19 (run R32),
where the top's count holds its own cells only.

=============== ==================== ==================== ==================== ====================
Level           Release 1.1,         Release 1.2,         Release 1.1,         Release 1.2,
                synthesis            synthesis            placed               placed
=============== ==================== ==================== ==================== ====================
partition       16,337               11,437               20,460               16,196
top             7,266                6,602                11,405               10,232
all             72,614               52,350               93,245               75,016
=============== ==================== ==================== ==================== ====================

The cells that layout adds come from the causes below, counted by
``make cell-causes`` from the names that each step gives its cells. Scan
changes no count but the area of the scan flops. Global placement's
timing-driven repair buffers long and constant nets and removes
synthesized buffers, and its buffers carry the names of setup repair. Each
tied SRAM pin of the partition gets a tie cell of its own, since repair
splits every constant net by load. Release 1.1's partition and release
1.0's top are counted on layout L16 (run R21), release 1.2's on L19 (run
R32).

=================================== ================== ================== ================== ==================
Cause                               Part, 1.1          Part, 1.2          Top, 1.0           Top, 1.2
=================================== ================== ================== ================== ==================
clock tree                          570 (10,043)       643 (21,359)       303 (5,966)        358 (9,477)
port buffers                        141 (1,070)        141 (1,043)        268 (2,495)        272 (2,611)
spare cells                         0                  204 (2,395)        0                  119 (1,397)
tie cells                           750 (5,443)        750 (5,443)        96 (697)           92 (668)
antenna diodes                      0                  0                  568 (3,092)        573 (3,119)
slew, capacitance and fanout repair 316 (2,865)        390 (3,322)        74 (838)           91 (1,043)
setup repair                        3,222 (22,542)     2,703 (19,410)     2,376 (25,997)     1,738 (14,820)
hold repair                         504 (4,551)        632 (6,144)        620 (5,046)        621 (4,921)
synthesized cells removed           -1,380 (-11,658)   -704 (-5,933)      -316 (-2,830)      -234 (-1,972)
=================================== ================== ================== ================== ==================

Each entry gives cells and, in parentheses, um2. Release 1.1's top is
release 1.0's with the ECO's 273 added and 19 removed cells (run R26).

The clock tree doubles in area, since each gate's net is rooted in a
``sg13g2_buf_16``, and the partition's routed cell area falls from
362,230 to 347,940 um2. Section 6.1 plans 349,801 um2 of cells in the
routed partition, so layout L19 placed 0.5% less than the plan.

``NCO_WIDTH`` stays at 32, where the size study of run R1 put it. No new
count calls for another value.

7 Power grid
============

The partition grid uses Metal5 and TopMetal1, with its supply pins on
TopMetal1, and the top's grid carries power on TopMetal2. Widths, gaps and
pitches are whole routing pitches of their layers, but for one cut strap
(below), and the straps are snapped to the track grid, but for the top's
TopMetal2 straps, which are placed from the partitions' lower edge.

============ ============ ================= ========= ========= ========= ===============================
Level        Layer        Direction         Width     Gap       Pitch     Extent
============ ============ ================= ========= ========= ========= ===============================
partition    Metal1       horizontal        0.44      rails               cell rows
partition    TopMetal1    vertical          6.56      13.12     65.60     whole outline, supply pins
partition    Metal5       horizontal        1.68      3.36      16.80     over each SRAM
top          Metal1       horizontal        0.44      rails               rows of the strip and margin
top          TopMetal1    vertical          6.56      13.12     65.60     strip and margin, not over partitions
top          TopMetal2    horizontal        8.00      16.00     64.00     whole die in lanes, pins at ends
top          Metal5       horizontal        1.68      3.36      16.80     over the pointer SRAM
============ ============ ================= ========= ========= ========= ===============================

The rails join TopMetal1 through via stacks. The SRAMs' supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) run upright on Metal4 and are joined by
the Metal5 straps, which rise to TopMetal1. At the top, TopMetal2 joins the
partitions' TopMetal1 pins and the strip's TopMetal1 straps. Its straps
stand at fixed heights above the partitions' lower edge, in lanes that
every copy leaves free: the partition's abstract obstructs TopMetal2
between the lanes, where the partition places its own TopMetal2 fill
(section 9.2). The TopMetal2 strap that the core's north edge cuts is
kept 5 um from the straps on both sides, as the kit's rule TM2.bR asks
beside a line wider than 5 um, and is 6 um wide. The static
IR-drop limit of 3% per rail is shared as 1.5% in the partition and 1.5% in
the top.

8 Clock
=======

The partition's clock pin stands at the foot of its west routing column, so
that its tree can rise along the column and spread along each logic band,
the same in all four copies. The latency and skew budget of the
architecture applies: 2.4 ns for the top trunk and H-tree to a partition
pin, 2.2 ns for the partition tree, 0.5 ns of margin, and skews of 0.15 ns
between copies, 0.35 ns inside a copy and 0.20 ns between the top's and the
partitions' registers.

Placement is timed with ideal clocks. The setup uncertainty is 0.26 ns and
the hold uncertainty 0.05 ns, with derates of 0.95 early and 1.05 late on
cells and nets. At the top, each partition's registers sit behind its clock
pin (1.3 ns at the slow corner in the routed partition, against the 2 ns
first planned), at the mean arrival of the top's own registers, so the
partition instances are clocked apart for port timing.

The crossings of section 5 are bounded, not timed against an edge. Each
path from one clock to another has a maximum delay of 8.0 ns, below one
``core_clk`` period, counted without clock latency, and no hold check. The
asynchronous resets are bounded from their pins in the same way: 8.0 ns for
``core_rst_n``, 20.0 ns for ``tbus_rst_n`` and 16.0 ns for ``reg_rst_n``.
The shift mode runs every clock at 40 ns with ``scan_en`` and ``test_mode``
held at 1.

The tree was built again at the 53% outline by the same scripts. The
table below gives the budget and the measured figure of each part at the
slow corner on the release layout (run R22).

=============================== ============ ============ ============
Part                            Budget (ns)  Slow (ns)    Fast (ns)
=============================== ============ ============ ============
insertion, latest register      5.10         3.544        1.565
top trunk to a partition pin    2.40         2.040        0.907
partition tree                  2.20         1.335        0.584
skew inside a copy              0.35         0.174        0.104
skew between copies             0.15         0.021        0.011
top against the partitions      0.20         0.002        0.036
skew over all registers         0.70         0.195        0.114
=============================== ============ ============ ============

8.1 Partition tree
------------------

The router builds the partition's tree from the clock pin. Liberty's fanout
limit of 8 binds the clock nets too, so no sink cluster holds more than
eight registers, and the tree uses ``sg13g2_buf_4``, ``_8`` and ``_16`` on
Metal3 to Metal5. The tree builder is held to a skew of 0.15 ns, which
leaves 0.20 ns of the copy's 0.35 ns for routing and derates. Each timing
view of the routed partition records the registers' mean clock arrival
behind the pin at its corner, and the top's register tap is matched to it.

8.2 Top trunk and H-tree
------------------------

The top's ``core_clk`` network up to the partition pins is placed by script
rather than by the tree builder. It consists of ``sg13g2_buf_16`` buffers on
whole sites, fixed and kept out of later repair, and no run between two of
them is longer than 270 um. Its nets carry a rule of double width and
spacing. The H-tree's centre lies midway between the outer partitions'
clock pins (x = 1709 um), so that every branch has the same length. The
rows that each part keeps to are given below.

================== ============================================== ===========================================
Part               Row                                            Span
================== ============================================== ===========================================
trunk riser        from the pin's row to the trunk row            x = 20 um, above the ``core_clk`` pin
trunk              first row above the pointer SRAM's halo        from x = 20 um east to the H-tree's centre
H-tree, level 1    two rows above the trunk                       1059 um to each pair of partitions
H-tree, level 2    two rows above level 1                         530 um to each partition's pin
leaf               last row below the partitions' pin keep-out    up to the partition's clock pin
register tap       two rows below the trunk, at the centre        top registers and pointer SRAM
================== ============================================== ===========================================

The router chooses each run's layer within the clock layers (Metal3 to
TopMetal1). It takes about 60% of the horizontal runs on Metal5 and the
rest on Metal3, and the short vertical runs on Metal4, so TopMetal1
carries no riser. The antenna diodes beside the partitions' pins leave out
the clock pins, whose leaf nets are about 11 um long.

8.3 Top registers and local trees
---------------------------------

The top's ``core_clk`` registers and the pointer SRAM hang from a tap at
the H-tree's centre, below which the tree builder makes their tree with a
skew bound of 0.15 ns. Buffers (``sg13g2_buf_4``) are added to the tap,
one at a time at the slow corner, until the top's registers are no longer
ahead of the partitions' mean register arrival, which is the pin's arrival
plus the partition view's figure. Routing then brings the top's registers
about 0.07 ns further ahead than the placement estimate shows, which
leaves them slightly ahead of the partitions' registers. ``tbus_clk`` and
``reg_clk`` get local trees from their pins with the same bound.

8.4 Clock gating
----------------

A register that loads on an enable and otherwise keeps its value is
clocked through an integrated clock gate (``sg13g2_slgcp_1``) in place of a
hold multiplexer. Synthesis infers the gates from the load enables of the
RTL, and the equivalence flow proves each gate as the enable that it
replaces. Inferred gates keep the RTL readable and leave the grouping to
synthesis, which sees every enable, where gates written by hand would
need a change in every unit. A gate is inferred where
four to eight registers load on one enable. Below four, the gate
(30.8 um2) and the clock power of its own pin are not repaid by the
multiplexers (18.1 um2 each) that it removes. Eight is the cells' fanout
limit, so the tree behind a gate is the one buffer (``sg13g2_buf_16``)
that the tree builder puts at the root of every clock net. That buffer
(45.4 um2) makes a gate of four registers slightly larger than the four
multiplexers that it removes, so the lower bound now rests on power alone
(design review, section 6, K2).
Sets larger than eight are split over several gates on the same enable.

The registers gated in each unit, with the enable that loads them, are
given below. The counts are those of the synthesized netlists of release
1.2 (run R32).

================= ======================================================= ======== ======== ========
Unit              Enable                                                  Flops    Gated    Gates
================= ======================================================= ======== ======== ========
``u_leak``        the channel's service, by channel and field             1,163    1,008    126
``u_out_buf``     the channel's word and count writes, by channel         1,071    875      149
``u_assembler``   the channel's entry writes, by field                    320      189      42
``u_dpll``        the bank's read in the cycle before (entries)           399      128      16
``u_part_regs``   the register's write strobe                             126      79       7
``u_clear``       the pass counter's step                                 10       9        2
partition ports   the register request (``cfg_we``, ``cfg_addr``,         102      42       10
                  ``cfg_wdata`` stages)
``u_dealer``      the partition's byte valid, register request or         612      592      80
                  acknowledge, by partition and stage
``u_payload_map`` the path's and tributary's state updates, by path       268      211      34
``u_reg_if``      the core side's access, field and read-data loads        241      135      18
``u_au_ptr``      the pointer word and state updates                      126      102      18
``u_frame_align`` the frame counters                                      43       23       4
``u_tbus_fifo``   the read pointer and the bytes taken from the entries   213      20       4
``u_tu_ptr``      the clearing pass's address and done flag               186      9        2
================= ======================================================= ======== ======== ========

Three load enables are new in release 1.2, since the power report of the
first gated layout showed that a free-running scan flop draws 5.3 uW at
the workload against 0.31 uW behind a gate (run R32). The dealer's two
stages of partition bytes, register fields and read data, and the
partition's register-field stage, loaded every cycle in release 1.1 but
are read only with their valid, request or acknowledge, so they now load
only then. The DPLL's bank entries are read only in the cycle after their
bank's read, so they load only then. Each register holds a value that
release 1.1 would have overwritten with one that nothing reads, so the
ports behave exactly as in release 1.1.

Five gates written in the RTL with ``ceu_clkgate`` stay
(``u_part_regs.u_rdata_gate``, ``u_assembler.u_count_gate``,
``u_out_buf.u_count_gate``, ``u_out_buf.u_word_gate`` and
``u_leak.u_offset_gate``). Synthesis puts 315 of its own gates behind four
of them, which then clock gates and no register, so those registers sit
behind two levels of gating. The gates behind them are counted in their
units' rows above. Every top gate is on ``core_clk``. Synthesis put no gate
on a ``tbus_clk`` or ``reg_clk`` register, and its report counts those
neither as small sets nor as late enables, so the cause is not known. The
two clocks run at 19.44 and 25 MHz. The following registers stay ungated.

* The synchronizers and the reset controller, which load every cycle.
* Pipeline stages that load every cycle, most of them busy in 21 of 24
  cycles: the wheel, the DPLL's loop stages, the NCO, the justification
  registers and the partition's byte and output registers.
* Registers behind the SRAM outputs, which capture every access.
* The Telecom Bus FIFO's entries and the write side of the register
  port, on the slower clocks as above.
* Sets of fewer than four registers on one enable.

The SRAMs are not gated. Their Liberty gives no clock power while
``A_MEN`` is low, and in the workload every access serves a configured
channel (a wheel slot below 21, or a write of a serviced channel).

Every gate's test enable (``SCE``) is ``scan_en``. Synthesis ties the test
enable of the gates that it infers low, and the scan swap stage joins it
to ``scan_en``. In shift every gate passes the clock, so each chain shifts
through every register. At capture, with ``scan_en`` low, each gate
follows its functional enable. In reset the gated registers are cleared
asynchronously and need no clock. The gate's latch is transparent while
the clock is low, so it takes the enable of the reset state within the
first clock cycle, and the four-state reset check runs through the gates
as through any other cell.

The tree builder builds each level's tree through the gates. A gate is a
sink of the tree, and its registers sit on its output net. In the
partition the tree builder works from the clock pin and gives each gate
an earlier arrival by its own delay, so that the gated and free registers
meet within the skew bound of section 8.1. At the top the register tap's
tree is built from a list of nets, and every net behind a gate is on a
list, since the tree builder builds nothing behind a gate that the list
leaves out. The nets behind the gates are built first and the tap's tree
after them, so that it sees the delay behind each gate. Built in one
call, the tap's tree took each gate as a plain sink, and the gated
registers came 0.35 to 0.49 ns after the free ones (design review,
section 6, K1).

The enable must settle before the rising clock edge at the gate's clock
pin, which the gate and the buffer behind it put ahead of its registers'
clock (0.30 to 0.56 ns at the slow corner, and 0.9 to 1.2 ns for the four
gates of the RTL that drive gates). The enable paths are timed as setup paths to
the gate's clock pin with the same uncertainty and derates as every other
path, and therefore have the period less that offset. Hold at the enable
is checked against the same edge and repaired like any other hold
path. Both checks stand in the sign-off's slack check as gating slack.

Release 1.2 must draw at least 20% less power at the workload than
release 1.1 at each level: at most 20.37 mW in the partition and
90.12 mW in the top, against 25.47 and 112.66 mW (run R27). Both
sign-off configurations hold these as goals.

9 Flow and margins
==================

9.1 Technology set-up
---------------------

The technology set-up is made from the installed kit by a script, and only
removes cells or layers. It bars the physical-only cells (antenna diode,
fill, decap, bus keeper), the delay cells except in hold repair, the
latches, the three-state drivers, the clock gate without test enable, the
set-and-reset scan flop and the drive-2 flops, and the pads. Clock trees use
``sg13g2_buf_4``, ``_8`` and ``_16``. Hold repair uses ``sg13g2_buf_1``,
``_2`` and the three delay cells. The routing tracks follow the cells' grid
of 0.48 um across and 0.42 um up on Metal1 to Metal5.

Each level has its own per-layer RC table. Resistance is that of the kit's
plain wire. The first table took each layer's capacitance from the kit's
extraction rules, for a minimum wire over the layer below with a neighbour
one track away on each side, and came out 15% above extraction in the
partition and 7% at the top (run R3). Capacitance is now calibrated on
extraction. For each layer that carries at least 2% of a level's routed
signal wire, the capacitance is a least-squares fit of the signal nets'
extracted totals to their routed lengths. A layer's fit moved by up to 10%
from one layout to the next, so the table takes the mean over the routed
layouts kept in ``flow/tech/rc_fits``. The other layers take the kit's
value scaled by the fitted layers' mean ratio of fit to kit.

The estimate before routing reads wire lengths from the placement, which
are shorter than the routes. Its capacitance per micron is therefore set
so that the placement estimate at the clock-repair stage matches the
extracted total of the same nets, for signal and for clock nets apart.
The calibration is checked on the next layout, which it shapes, and must
stay within 10% of extraction at both levels.

The table below gives the calibrated capacitance (run R8).

=========== ======================== ========================= =========================
Layer       Resistance (kohm/um)     Partition C (pF/um)       Top C (pF/um)
=========== ======================== ========================= =========================
Metal1      6.88e-4                  1.42e-4 (scaled)          1.53e-4 (scaled)
Metal2      4.40e-4                  1.57e-4                   1.43e-4
Metal3      4.40e-4                  1.51e-4                   1.72e-4
Metal4      4.40e-4                  1.45e-4                   1.19e-4
Metal5      4.40e-4                  1.30e-4                   1.55e-4
TopMetal1   1.10e-5                  1.54e-4 (scaled)          1.66e-4 (scaled)
TopMetal2   5.50e-6                  1.10e-4 (scaled)          1.18e-4 (scaled)
estimate    4.40e-4                  1.62e-4 (clock 1.30e-4)   1.65e-4 (clock 1.18e-4)
=========== ======================== ========================= =========================

9.2 Stages
----------

Each stage reads the database of the one before and saves its own, and is
run again only when the content of its inputs changes. The stages are the
same for both levels.

=========================== =================================== =========================================
Stage                       Script                              Does
=========================== =================================== =========================================
synthesis                   ``tools/synth.tcl``                 netlist, registers kept by name
floorplan                   ``flow/LEVEL/floorplan.tcl``        outline, macros, halos, pins
scan swap                   ``flow/stages/scan_swap.tcl``       plain flops become scan flops
power grid                  ``flow/LEVEL/power_grid.tcl``       rails, straps, SRAM and block grids
global placement            ``flow/stages/global_place.tcl``    timing-driven placement
spare cells                 ``flow/stages/spare_cells.tcl``     spare islands for metal-only fixes
scan stitch                 ``flow/stages/scan_stitch.tcl``     chains by clock and location
detailed placement          ``flow/stages/detail_place.tcl``    port buffers, repair, legal placement
clock tree                  ``flow/LEVEL/clock_tree.tcl``       trees, the top's trunk, H-tree and tap
clock repair                ``flow/stages/clock_repair.tcl``    setup and hold repair at both corners
global routing              ``flow/stages/global_route.tcl``    routes, repair on their wires
antenna repair              ``flow/stages/antenna_repair.tcl``  diodes on the global routes
detailed routing            ``flow/stages/detail_route.tcl``    routes, repair on extracted wires
filler cells                ``flow/stages/fill.tcl``            filler cells
final                       ``flow/stages/final.tcl``           database, DEF, netlist, parasitics
metal and active fill       ``flow/stages/fill_metal.tcl``,     fill shapes in the level's own GDS
                            ``flow/stages/fill_gds.py``
=========================== =================================== =========================================

The fill lies in each level's GDS alone, on the kit's filler datatypes and
in the level's own top cell. The kit's filler script, run in place on a
copy of the streamed GDS that marks every cell, SRAM and partition as
closed to fill, gives Activ, GatPoly and TopMetal1 fill (and the top's
TopMetal2). The router's density fill gives Metal1 to Metal5 and the
partition's TopMetal2, with rules written from the kit's values, since the
kit's metal fill stays under the 35% minimum of Metal1 to Metal5 in the
partition's filled rows. The top adds no fill over a partition, and the
project's fill keep-out check holds both rules. Neither the flow's
extraction nor sign-off's sees the fill, so the stage margins of section
9.3 carry an allowance for it.

The scan flops are swapped in before the power grid is built. The chains
are stitched after the first global placement, along a serpentine of 40 um
bands, into equal chains of one clock each (chains 0 and 1 in a partition,
8 and 9 on ``core_clk``, 10 on ``tbus_clk`` and 11 on ``reg_clk`` at the
top). A chain that would end on a synchronizer's first stage swaps that flop
with the nearest one before it.

Spare cells for metal-only fixes are placed after global placement, before
the chains are stitched. An island holds two inverters, two NAND2 and two
NOR2 gates, an AOI21, an OAI21, a mux2, a buffer of drive 2 and one of
drive 4, and a scan flop (``sg13g2_sdfrbpq_1``). Each level gets one island
for every 1,200 placed cells, so that the spares come to 1% of them
(``plan_spare_share``), and the islands stand at the centres of as many
k-means regions of the placed cells, clear of halos and blockages. Gate
inputs are tied low, eight pins to a tie cell, and gate outputs are left
open. Gates, ties and tie nets are dont_touch, so that no repair removes
them. The flop has D tied low and its reset tied inactive, and takes the
clock that most registers of its region run on. Because a spare must not
share a clock gate's enable, it stands beside the nearest register that
hangs on that clock directly, and the tree builder puts it on that
register's leaf. It is not dont_touch, since the tree builder cannot
connect a dont_touch flop, and the stitch takes it into its clock's chains.
Every spare is named ``spare_ISLAND_KIND_INDEX``, and ``make spare-list``
lists those of the routed levels and fails if one is missing (run R31).

Detailed placement first gives each tied SRAM pin a tie cell of its own
beside the pin. Synthesis hangs those pins on buffered constant nets along
the macro's edge, whose slew no repair judges, and on layout L11 one such
net reached the top's pointer SRAM 0.19 ns over its slew limit (run R16).

From the clock tree on, repair loads the slow and fast corners together
and repairs hold at both with a margin of 0.10 ns, which hold into the
SRAMs needs at the fast corner. The final database is then timed at each corner
in a session of its own (``flow/stages/final_timing.tcl``), on its
extraction scaled to the corner's RC as sign-off scales it (technology
set-up, section 4.1). KLayout merges the final DEF with the cells' and
SRAMs' layouts into GDS (``flow/stages/stream_gds.py``), and OpenROAD
draws the routed picture. The partition's abstract and its three timing
views are written from the routed partition, one corner to a session and
each on its corner's RC (``flow/stages/part_views.tcl``).

At the top, global routing starts after a diode (``sg13g2_antennanp``) is
placed beside each partition input and beside each gate that a partition
output drives (``flow/top/block_diodes.tcl``), since the partition's
abstract carries no antenna values. Metal2 and Metal3 give up 65% and 50%
of their capacity at global routing, the layers above 15%, which leaves
room for pin access in detailed routing.

9.3 Margins
-----------

Each stage from placement through routing carries a setup margin, so that
its estimated worst slack less the margin is no better than the extracted
one at max RC, less an allowance for the fill. Each stage repairs setup
to its margin, which ``flow/margins.tcl`` holds. The margins, the fill
allowance and their derivation are given in the technology set-up,
section 5.

The repair of slew and capacitance on the global routes keeps no margin
on the limits. A margin of 20% was tried on layout L11 against a tie net to
the top's pointer SRAM that came out over its slew limit, and did not cure
it, since repair does not judge a constant net (run R16); a tie cell beside
each tied SRAM pin did. Without the margin the tie pin reads 0.585 ns
against its limit of 0.595 ns at the slow corner, and every slew,
capacitance and fanout limit holds at both levels (run R17).
