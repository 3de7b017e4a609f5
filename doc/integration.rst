=====================================
Bankside-CEU integration notes
=====================================

1 Block
=======

``ceu_top`` is the tributary demapper and desynchronizer of Bankside-CEU,
hardened on IHP SG13G2 for a core clock of 115 MHz. It holds the Telecom
Bus front end, the pointer interpreter with its 256x32 SRAM, and four
copies of the hardened partition ``ceu_part``. The chip places it as one
hard block with three asynchronous clocks, three resets, a register port,
84 tributary outputs and twelve scan chains. Its ports and registers are
given in the Bankside-CEU interface and register map, and its formats and
physical plan in the Bankside-CEU specification.

Release 1.6 is laid out as layout L23 in an outline of 4127.04 by
1330.56 um (3.10:1), that of releases 1.2 to 1.5. The four partitions, each
999.36 by 1099.98 um, stand in a row along the north edge, and the top's
logic and its pointer SRAM lie in a strip along the south edge
(specification, sections 6.1 and 6.3). Layout L23 is layout L22 with the
top's power grid built again: one TopMetal2 strap of the north margin is
6 um wide in place of 8 um (section 4), and the cells, nets and signal
routes are those of L22. The table below gives the places on layout L23
(run R44, the record run of that layout).

====================================== ===============================================
Item                                   Place
====================================== ===============================================
outline                                4127.04 x 1330.56 um, 5.4913 mm2
``u_part0`` to ``u_part3``             x = 20.16, 1049.28, 2078.40 and 3107.52 um,
                                       y = 200.34 um, N
plain channels between the partitions  29.76 um
``u_tu_ptr.u_ptr_ram.u_macro``         (600.00, 3.78) um, FS
cells placed at the top                10,465
cells placed in each partition         16,206
====================================== ===============================================

The tables that ``make doc-tables`` generates from a run's reports, here
and in every later section, give run R44 (layout L23), and each says so
in its own text. The rest of this note gives release 1.6 from the same
run, and names any other source.

.. include:: tables/int_outline.rst

2 Views
=======

``make views`` writes the block's views into ``build/views/ceu_top/`` and,
for the partition that the top's netlist instantiates, into
``build/views/ceu_part/``. ``make signoff`` builds them from the release
run's databases, reads them back (``make views-check``) and checks the top
LEF's supply pins (``make views-supply-check``). Each folder holds the
views below.

=========================================== ===================================================
View                                        Checked against
=========================================== ===================================================
GDS, with metal and active fill             the GDS that sign-off's DRC and LVS read
LEF abstract                                the top's supply pins against the routed DEF
                                            and the GDS, the partition's none of its own
Liberty, slow, typical and fast corners     read-back slack
Netlist without supply pins                 read-back slack
Netlist with supply pins                    no check of its own
SPEF, one for each extraction corner        read-back slack
SDC, one for each mode (func and shift)     read-back slack
=========================================== ===================================================

Each level's slow and fast Liberty views are timed on its routed
extraction scaled by 1.12 and 0.88, as sign-off scales it, and the typical
view on the nominal extraction. Each corner is timed in a session of its
own (technology set-up, section 4.1).

In release 1.6 the partition's views are those of release 1.5, and the
top's views change with layout L23. Both were compared with release 1.5's
views rebuilt from commit 36c9b48, outside run R44. The partition's LEF,
Liberty, netlists and SDC are byte for byte the same, its GDS holds the
same cells and shapes, and its GDS and SPEF files differ only in the
dates that they carry. The top's Liberty, netlists and SDC are byte for
byte the same, and its SPEF files differ only in their dates. Its LEF
differs in two lines only, the west and east pin shapes of the VSS strap
that the core's north edge cuts: ``RECT 0.96 1309.34 8.96 1315.34`` and
``RECT 4118.08 1309.34 4126.08 1315.34``, where release 1.5 had 1307.34
for 1309.34 (section 4). Its GDS differs only in the same 2 um band of
that strap, on TopMetal2 and its pin layer. The outline, the seven
obstructions, every signal pin with its antenna figures and the other 84
supply pin shapes are unchanged, so the chip can take release 1.6's top
LEF in place of release 1.5's with no change to its signal routes, and
feeds that strap 1 um higher at its centre.

Release 1.1's views are built by ``make release-compare`` from commit
03f5bf7 in ``build/releases/1.1/build/views_eco/``, equal by content to
those of its release run R27 (runs R28 and R44).

The read-back script times the block from its views alone, in each mode
and at each corner, and compares the worst setup and hold slack with those
of sign-off. It fails where the two differ by more than 1% of the clock's
period, which is 0.087 ns for ``core_clk`` at 115 MHz and 0.40 ns for
every clock in shift. In run R44 every view was read back, and no slack
differed from sign-off's by more than 0.0018 ns.

3 Outline, pins and routing
===========================

3.1 Pins
--------

The pins are placed by the floorplan (``flow/top/plan.tcl`` and
``flow/top/floorplan.tcl``), which takes the pin sides from the plan and
the places of the Telecom Bus, register and test pins from layout L20
(``flow/top/pin_places.tcl``). The
Telecom Bus enters on the west edge beside the south strip. ``core_clk``
and ``core_rst_n`` stand at the southwest corner, the register port and
the test ports on the south edge, and each tributary output on the north
edge straight above the partition pin that drives it. The generated table
below gives every signal pin of run R44 (layout L23).

.. include:: tables/int_pins.rst

The pins of layout L23 are given below by group (run R44). Every signal
pin stands where it stood on layouts L20 to L22, so a chip routed to the
LEF of release 1.3, 1.4 or 1.5 meets release 1.6's. Layout L20 moved the Telecom
Bus and register port pins and ``scan_in[8]``, ``scan_out[8]`` and
``scan_out[9]`` within their groups against layout L19 (``tbus_fp`` at
y = 36.12 in place of 36.96 um, for example), so a chip routed to release
1.2's LEF must follow the LEF of release 1.3 or a later one.

========================================== ============== =============================
Ports                                      Edge, layer    Place (um)
========================================== ============== =============================
``core_clk``, ``core_rst_n``               south, Metal4  x = 20.16 and 29.76
``tbus_*``                                 west, Metal3   y = 36.12 to 85.68
``reg_*``                                  south, Metal4  x = 2117.76 to 2247.36
``scan_*``, ``test_mode``                  south, Metal4  x = 2600.64 to 2999.04
``trib_data``, ``trib_strobe``             north, Metal4  x = 43.68 to 4085.28
========================================== ============== =============================

3.2 Routing over the block and keep-outs
----------------------------------------

The chip must not route over the block. Its signals use Metal2 to
TopMetal1 over the whole outline, and TopMetal2 carries its supply straps
from the west edge to the east edge. No layer lies above TopMetal2, so the
chip's TopMetal2 supply must meet the block's straps at its west and east
edges, on the same tracks. The straps stop 0.96 um inside those edges
(section 4), so the chip's straps reach that far into the outline.

Inside the outline the block keeps its rows, rails and straps one row
(3.78 um) from the south and north edges and two sites (0.96 um) from the
west and east edges. The chip's own cells and routes may therefore abut
the outline, but a pin is reached only on its own layer from outside the
edge, so the chip must leave its routing a clear path to every pin on
Metal3 (west edge) and Metal4 (south and north edges). Inside the block
the partitions, the plain channels between them and the pointer SRAM's
halo of 40 um are the block's own concern.

4 Power
=======

The block has one supply, VDD and VSS, on TopMetal2 straps 8 um wide at a
pitch of 64 um per rail, each running from 0.96 um inside the west edge to
0.96 um inside the east edge. The straps that cross the partitions, the
lanes, join each partition's TopMetal1 supply straps with a TopVia2 array
at every crossing. The others cross the south strip and the north margin.
The last VSS strap of the north margin, which the core's edge cuts, is 6
um wide, from y = 1309.34 to 1315.34 um, so that it stands 5 um from the
VSS strap below it and the VDD strap above it, as the kit's rule TM2.bR
asks beside a line wider than 5 um. On layout L23, VDD runs on 21 straps
and VSS on 22 (run R44), as on layouts L19 to L22.

The supply pins are the ends of the straps. Each strap has a pin shape at
its west end and one at its east end, 8 um long and as wide as the strap,
each a port of its own, so the LEF gives 42 pin shapes for VDD and 44 for
VSS. The two pin shapes of the 6 um VSS strap are 6 um wide. In release
1.5 that strap and its pins were 8 um wide, from y = 1307.34 um, and
stood 3 um from the VSS strap below; releases 1.2 to 1.4 feed that strap
at the same height. The rest of each strap lies under the LEF's TopMetal2 obstruction.
No layer lies above TopMetal2, so the chip's TopMetal2 straps meet these
pins on the same tracks at the west and east edges (section 3.2), and the
chip should feed every one of them. ``make views-supply-check`` holds the LEF to the
layout. Every supply pin must lie on its rail's TopMetal2 in the routed
DEF and on drawn TopMetal2 in the GDS, equal a pin shape of both and stand
at the end of a strap, and every strap must reach both edges with a pin at
each end. The top's sign-off feeds each rail at the centre of every pin
shape, from ``signoff/ceu_top_power.toml``, which ``scripts/supply_pins.py``
generates from the LEF (run R30). In run R44 the supply pin check passed
on layout L23, and that file equalled the feed points of its LEF.

Releases 1.0 and 1.1 had other pins. Their LEF gave the straps of the
south strip and the north margin whole and the lanes as stubs of 21.76 um
in one channel per rail, where the chip cannot reach them. In release 1.0
the lanes also stopped 28 to 51 um inside the west and east edges, and a
chip that fed the straps that reach the edges saw the top drop 5.5% (VDD)
and 5.1% (VSS), over the block's 3% (run R23). Release 1.1's ECO carried
the lanes out to the edges, and its sign-off fed both ends of every strap,
but its LEF kept release 1.0's pins.

Power at the workload was found by sign-off from the bench's ``workload``
run at the typical corner, and each rail carries it as current. In run
R44 each partition draws 19.64 mW and the block 84.79 mW with the four
copies, about 71 mA per rail at 1.20 V, against 25.47 and 112.66 mW in
release 1.1 (run R27). Of the block's power, the top's own cells and its
pointer SRAM draw 6.23 mW (``make power-breakdown``, which splits each
level's power by kind of cell).

The specification's static IR-drop limit is 3% per rail, counted from the
block's supply pins to its cells. Sign-off holds the partition and the top
to 1.5% each (specification, section 7), and the block's drop is the sum
of the two. The partition is measured from its TopMetal1 straps, which the
top meets at every lane. Fed at those crossings alone it drops 0.004 mV
more (run R30). The drop of the chip's own grid up to the block's edges
comes on top and is the chip team's to budget. The drops of release 1.6
are given below (run R44).

======== ================== ============ ===================
Rail     Partition          Top          Block
======== ================== ============ ===================
VDD      0.027%             0.179%       0.207%
VSS      0.025%             0.178%       0.203%
======== ================== ============ ===================

The generated table below gives the drops of run R44 (layout L23), with
the top fed at its pin shapes, the ends of the
straps where the chip meets them. Release 1.0's sign-off fed stubs that
the chip cannot reach (0.47% and 0.50%, run R22), and release 1.1's fed
both ends of every strap (0.31% on each rail, runs R26 and R27).

.. include:: tables/int_supply.rst

5 Clock and port timing
=======================

5.1 Clock entry and insertion delay
-----------------------------------

``core_clk`` enters at the southwest corner. A trunk of fixed
``sg13g2_buf_16`` buffers takes it along the south strip to the centre of
an H-tree, whose branches are of equal length to the four partitions'
clock pins, and the top's own registers hang from a tap at the H-tree's
centre that is matched to the partitions' mean register arrival
(specification, sections 8.2 and 8.3).

.. include:: tables/int_clock.rst

On layout L23 the latest register sees ``core_clk`` 3.737 ns after the
pin at the slow corner and 1.644 ns at the fast one, the mean of all
registers 3.416 and 1.489 ns, and the skew over all registers, those
behind the clock gates included, is 0.310 and 0.144 ns (run R44, ``make
clock-check``). The latest partition register sits 1.480 ns behind its
clock pin at the slow corner.

The block's port budgets on ``core_clk`` count from the mean arrival of the
clock at its registers, not from its pin. The chip should therefore treat
the block's ``core_clk`` pin as a clock sink whose insertion delay is the
block's mean (the second row of the table above) at each corner, and
balance it against the registers that exchange data with the block. The
insertion delay is more than twice as long at the slow corner as at the
fast one, so the chip's tree to the block should be built of the same
kind of buffers as its own, which scale alike.

``tbus_clk`` and ``reg_clk`` each get a local tree from their pins. Their
budgets in the functional mode count from the clock at the block's pin, so
the chip times those ports to the pin and needs no balancing for them.
The arrival of each clock at the top's own registers is given below.

.. include:: tables/int_clock_arrival.rst

5.2 Port budgets
----------------

The budgets follow the specification, section 8, and, for the
tributaries, the split of the period at the partition edge in section 6.2.
The tributary outputs leave 4.3 ns of the 8.695 ns period to the chip,
counted from the block's mean register arrival. The Telecom Bus inputs
may arrive up to 20 ns after ``tbus_clk`` at the pin, of its 51.44 ns
period, and the register port has 16 ns of the 40 ns ``reg_clk`` period
on each side. In the shift mode every budget counts from the mean arrival
of its clock. The asynchronous resets are not timed against a clock: the
block bounds each from its pin (8.0 ns for ``core_rst_n``, 20.0 ns for
``tbus_rst_n`` and 16.0 ns for ``reg_rst_n``) with no hold check, and
releases each through a synchronizer of its own domain.

.. include:: tables/int_ports.rst

6 Resets
========

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain, so its effect ends on the second rising
edge of its clock after the pin rises. The clock of a domain must run
while its reset is released. The three resets may be released in any
order, since the block holds the Telecom Bus FIFO's write side until the
core's clearing pass has ended and the register port acknowledges no new
access until then. The table below summarizes each reset. What each
one does alone, and the first cycle after its release, are given in the
Bankside-CEU interface and register map, section 7.1, and the clearing
pass in section 7.2.

=============== ============ ==============================================================
Reset           Domain       Asserted alone
=============== ============ ==============================================================
``core_rst_n``  ``core_clk`` resets the top's core and all partitions. An acknowledge already
                             in the ``reg_clk`` synchronizer at the reset still rises,
                             with the data read before the reset. After the release a
                             clearing pass of about 1,050 cycles runs, during which no
                             byte is dealt, no strobe rises and no new register access
                             is acknowledged.
``tbus_rst_n``  ``tbus_clk`` stops the FIFO's write side. The core restarts frame alignment
                             from LOF, so every tributary goes to AIS and is held until
                             its recentre (interface, sections 6.3 and 6.5).
``reg_rst_n``   ``reg_clk``  resets the request flop and the acknowledge synchronizer, so
                             ``reg_ack`` is low and no request is taken.
=============== ============ ==============================================================

``test_mode`` holds every internal reset inactive and must be 0 in the
functional mode. Registers behind a clock gate reset asynchronously like
every other register, so a reset takes effect with the gate closed, and no
clock edge is needed (section 8).

7 Test
======

The block has twelve scan chains, each shifting on one clock. Chains 0 to
7 run through the partitions and 8 and 9 through the top on ``core_clk``,
chain 10 runs on ``tbus_clk`` and chain 11 on ``reg_clk``
(``flow/part/plan.tcl`` and ``flow/top/plan.tcl``). The chains were
stitched by location after global placement, and no chain ends on the
first stage of a synchronizer. Each spare flop is stitched into a chain of
its clock (section 9).

In the shift mode ``scan_en`` and ``test_mode`` are 1 and every clock runs
at 40 ns (25 MHz). ``test_mode`` holds the internal resets inactive, and
every clock gate is open. Both are 0 in the functional mode. The scan
ports' budgets of section 5.2 count from the mean arrival of each chain's
own clock, so the tester drives all three clocks. A load of the longest
chain takes as many shift cycles as it has flops.

The chains of layout L23 are given below. The scan shift check shifted a
pattern through every chain of the routed netlists in 1,924 cycles of
40 ns, and every chain passed (run R44).

========== ============== ========================== ========
Chains     Clock          Flops in                   Flops
========== ============== ========================== ========
0 to 7     ``core_clk``   two chains in each copy    1,668
8, 9       ``core_clk``   top                        761, 762
10         ``tbus_clk``   top                        186
11         ``reg_clk``    top                        83
========== ============== ========================== ========

The generated table below gives the chains of run R44 (layout L23).
Chains 8, 9 and 10 held 726, 726 and 185 flops in releases 1.3 and 1.4
(runs R38 and R40), and chains 8 and 9 held 720 flops each in release 1.2
(run R35) and 716 and 717 after release 1.1's ECO (run R27).

.. include:: tables/int_scan.rst

8 Clock gating
==============

Most registers of the block load through an integrated clock gate
(``sg13g2_slgcp_1``) in place of a hold multiplexer (specification,
section 8.4). Synthesis infers a gate wherever four to eight registers load
on one enable, and five gates written in the RTL stay. Every gate is on
``core_clk``, and no register of ``tbus_clk`` or ``reg_clk`` is gated. The
registers behind a gate on the routed netlists of run R44 are given below
by unit (``make hold-census``).

====================== ======= ======== ============= ========
Unit                   Level   Flops    Behind a gate Gates
====================== ======= ======== ============= ========
``u_leak``             part    1,163    1,008         127
``u_out_buf``          part    1,071    875           151
``u_dpll``             part    399      128           16
``u_assembler``        part    320      189           43
``u_part_regs``        part    126      79            7
ports and spare flops  part    114      42            6
``u_clear``            part    10       9             2
other units            part    133      0             0
``u_dealer``           top     612      592           80
``u_payload_map``      top     272      211           34
``u_reg_if``           top     241      135           18
``u_au_ptr``           top     123      102           18
``u_frame_align``      top     43       23            4
``u_tbus_fifo``        top     213      20            4
``u_tu_ptr``           top     268      9             2
other units, spares    top     20       0             0
partition, each copy   part    3,336    2,330         352
top                    top     1,792    1,092         160
====================== ======= ======== ============= ========

In the partition, synthesis put 315 of its gates behind four of the gates
written in the RTL (``u_leak.u_offset_gate``, ``u_out_buf.u_word_gate``,
``u_out_buf.u_count_gate`` and ``u_assembler.u_count_gate``), so their
registers sit behind two levels of gating.

Every gate's test enable (``SCE``) is ``scan_en``. In shift, with
``scan_en`` at 1, every gate passes the clock, so each chain shifts
through every register. At capture, with ``scan_en`` at 0, a gate passes a
rising edge only if its functional enable was high while the clock was low
before it, since its latch is transparent while the clock is low. A
register whose enable is low keeps the value that was shifted into it.
Test pattern generation must therefore model each gate as a latch on the
enable followed by an AND on the clock, and set the enable of every gate,
both levels of it in the partition, for each register that a pattern
captures into. With ``test_mode`` at 1 the resets stay inactive at
capture as in shift. No patterns were generated in the project, so no
pattern count or fault coverage exists (design review, section 6.3). The
path from ``scan_en`` to the gates' test enables is held constant in both
sign-off modes, so the block's timing of it at capture has not been
checked.

9 Spare cells
=============

Each level carries islands of spare cells for metal-only fixes
(specification, section 9.2). An island holds twelve spares and the tie
cells that hold their inputs. The table below gives the kinds and the
counts on layout L23 (run R44), where each copy of the partition has its
own.

=========== ====================== ============ ============= =============
Kind        Master                 An island    Partition     Top
=========== ====================== ============ ============= =============
inverter    ``sg13g2_inv_1``       2            24            16
NAND2       ``sg13g2_nand2_1``     2            24            16
NOR2        ``sg13g2_nor2_1``      2            24            16
AOI21       ``sg13g2_a21oi_1``     1            12            8
OAI21       ``sg13g2_o21ai_1``     1            12            8
mux2        ``sg13g2_mux2_1``      1            12            8
buffer      ``sg13g2_buf_2``       1            12            8
buffer      ``sg13g2_buf_4``       1            12            8
scan flop   ``sg13g2_sdfrbpq_1``   1            12            8
tie low     ``sg13g2_tielo``       4            48            32
tie high    ``sg13g2_tiehi``       1            12            8
islands                                         12            8
=========== ====================== ============ ============= =============

The spares come to about 1% of each level's placed cells. The partition's
islands are spread over its whole area and the top's stand in the south
strip, where its logic is. ``make spare-list`` writes every spare of both
routed levels, with its name, master, place and island, to
``build/spares/part.txt`` and ``build/spares/top.txt``, and fails unless
every spare that the stage placed is still in the routed DEF with its
master. In run R44 it listed 204 cells in the partition and 136 at the
top, tie cells included, and found every one kept. Each spare is named
``spare_ISLAND_KIND_INDEX`` (``spare_03_nand2_1``, for example).

A fix takes the spares it needs from the island nearest the logic that it
changes. Gate inputs are tied low, eight pins to a tie cell, and gate
outputs are open, so a fix cuts a spare's inputs from their tie net and
routes its new nets in metal. Each spare flop has its D tied low and its
reset tied inactive by tie cells of its own, and runs on ``core_clk``
directly, on the leaf of an ungated register beside it. It lies in a scan
chain of its clock, so a fix that uses it must keep its scan input and
output links, or the chain is broken. Any fix changes the block's
netlist, GDS and views, which are then signed off again.

10 Software
===========

10.1 Loop gains
---------------

Each partition's loop takes its gains from ``P_GAIN``. Its reset value at
``NCO_WIDTH`` ``N`` = 32 is 0x140C17, with the fields below (interface,
section 5.4).

=========== ======== ============ =====================================================
Field       Bits     Reset        Effect
=========== ======== ============ =====================================================
``KP``      4:0      23 (N - 9)   proportional gain 2^(KP - N) bits a service per bit
``KI``      12:8     12 (N - 20)  integral gain 2^(KI - N) bits a service per bit
``LEAK``    20:16    20 (N - 12)  leak step 2^(LEAK - N) bits a service
=========== ======== ============ =====================================================

10.2 Loop bandwidth
-------------------

The loop of the interface, section 6.1, with the loop filter of the
specification, section 3.4, runs once a service, every Ts = 24 x 8.695 ns
= 208.68 ns. With the fill error ``e`` in bits, ``kp`` = 2^(KP - N) and
``ki`` = 2^(KI - N), each service sends ``kp e`` bits more than the
integrated word, and the integrator adds ``ki e`` bits a service to that
word. Apart from the constant offset of the source, the fill error
therefore follows

``e[n+1] - e[n] = -kp e[n] - ki (e[0] + ... + e[n])``

whose characteristic equation, with ``s`` in units of one service, is

``s^2 + kp s + ki = 0``.

The natural frequency is ``wn = sqrt(ki)`` and the damping
``kp / (2 sqrt(ki))``. At the reset gains ``ki`` = 2^-20 and ``kp`` =
2^-9, so ``wn`` = 2^-10 a service and the damping is exactly 1: the loop is
critically damped with a time constant of 1,024 services (0.214 ms) and a
natural frequency of 1 / (2 pi x 0.214 ms) = 745 Hz. Its transfer from the
source's phase to the output's, ``(kp s + ki) / (s^2 + kp s + ki)``, falls
by 3 dB at 2.48 ``wn``, 1.85 kHz, with 1.25 dB of peaking. The continuous
form holds, since ``wn`` is only 2^-10 radian a service.

While a pointer adjustment's 8 bits drain, the leak step adds 2^(LEAK - N)
bits to each service, which the loop does not see (its error excludes the
leak offset still to go). At the reset value that is 2^-12 bits a service
for 32,768 services (6.8 ms), 571 ppm of an E1's 0.427 bits a service and
758 ppm of a DS1's 0.322.

10.3 Output rate in steady state
--------------------------------

The rate of each channel was measured with a probe bound into the bench
(``scripts/rate_probe.sv``), on four runs of 110 ms whose sources lie
spread over the tributary's tolerance and see no pointer, path or register
event after the start (``scripts/rate_cases``). The bench checked every
bit of every run as usual.

.. include:: tables/int_rate.rst

A locked loop has no standing frequency error. Over the window the mean
rate of every channel matched its source to within the resolution that
the source's own justification sets, a bit or two in the 204,800 bits of
an E1, and the narrower loop gave the same means. The short parts show the
rate moving with the pattern of data and overhead bytes in each
multiframe, which the loop filters only in part, and less so the wider it
is. After a recentre the rate of each of the first four multiframes stays
within 3,000 ppm of the rate before the hold (interface, section 6.3).
The V2 at which the recentre after a path event or a loss of frame is
decided is given in the interface, sections 6.3 and 6.5. The bench
measured the worst at -1,646 ppm for E1 after a path event (47 recentres
in the ``sdh`` run) and 1,821 ppm for DS1 after a loss of frame (53 in
the ``workload`` run), with the later multiframes within 901 ppm (run
R44). A probe over directed runs measured up to 2,440 ppm in the first
multiframe and 964 ppm in the later ones on release 1.0's RTL (run R19).

10.4 Narrower loop
------------------

Halving ``wn`` needs ``ki`` four times smaller and ``kp`` two times smaller,
which keeps the damping at 1: ``KI`` two lower and ``KP`` one lower. For a
loop of half the bandwidth (372 Hz natural frequency, 0.92 kHz at 3 dB,
time constant 0.43 ms), write ``P_GAIN`` = 0x140A16 (``KP`` = N - 10,
``KI`` = N - 22, ``LEAK`` unchanged) to every partition, at 0x802, 0xA02,
0xC02 and 0xE02. A write takes effect from the next service of each
channel (interface, section 8), but is best made before traffic, since a
narrower loop also pulls in more slowly. Lowering ``KP`` alone leaves the
loop underdamped, and lowering ``KI`` alone overdamped. The rate table above gives
the narrower loop measured on the same runs.

11 Status
=========

11.1 Fill and density
---------------------

Each level's GDS carries metal and active fill in its own top cell, on
the kit's filler datatypes, and the top adds none over a partition
(specification, section 9.2). Sign-off runs the kit's density rules at
both levels, and they passed in run R44. The partition's
abstract obstructs TopMetal2 between the lanes of the top's mesh, where
its own TopMetal2 fill lies, so a chip that routes TopMetal2 over the block
must keep to those lanes. No extraction of the project sees the fill.
Extracted as a grounded net at maximum RC, it took up to 0.331 ns of
setup slack at the top and 0.085 ns in the partition of layout L19 (run
R37), and the stage margins carry a fill allowance of 0.34 ns
(technology set-up, section 5.1).

11.2 Antennas at the ports
--------------------------

Every signal port of the top but ``test_mode`` joins exactly one cell
beside its pin: the port buffer, or the delay cell that hold repair put in
its place. ``test_mode``, which is constant in the functional mode, has
no port buffer. It reaches two partitions directly, with the diodes that
stand beside those partitions' inputs, and also a NOR2 of the top's logic
and a buffer that repair put in for slew. No other port carries a diode.
The chip's wire to an input pin therefore ends on the gate of the cell given
below, and the chip must protect it under its own antenna rules, with the
gate area taken from the block's LEF abstract.

.. include:: tables/int_port_cells.rst

Inside the block, sign-off found no net that breaks an antenna rule at
either level (run R44). The strict check, which counts a diode only from
the metal level that joins it, found no marker at either level of layout
L23 (run R44).
At the top a diode stands beside each partition input and beside each
gate that a partition output drives, since the partition's abstract
carries no antenna values for the router.

11.3 Checks not run
-------------------

The checks below were not run, or a tool could not make them, on layout
L23 (run R44).

* Capture of scan patterns. The scan check proves only the shift, the
  equivalence checks compare the netlists with ``scan_en`` at 0, and no
  test patterns or coverage figure exist. With the clock gates, what a
  pattern captures depends on each gate's enable (section 8).
* The timing at capture of the path from ``scan_en`` to the gates' test
  enables, which both sign-off modes hold constant.
* The duty of the top's 160 gates on the workload. The gate activity run
  measures the partitions' gates, with the top as RTL.
* Tests for the mutants that survive sign-off's mutant check, five in the
  partition and two at the top as in releases 1.1 to 1.5, and for the
  guard that keeps a refill off a parked fill offset, which no bench run
  reaches (runs R19 and R20).
* The fill's effect on extraction with the fill floating. It was measured
  only as a grounded net, the upper bound (run R37).
* Glitch power, since sign-off's activity comes from a run without cell
  delays.
* A check of the partition's LEF abstract and of the netlists with supply
  pins beyond their read-back in the placer and the timer.
* The kit's rule TM2.bR (5 um of space beside a TopMetal2 line wider
  than 5 um over a run of more than 50 um) in the sign-off DRC. The kit's
  deck, which sign-off runs, did not report the 3 um gap of layout L22's
  north margin, nor did its TopMetal2 rules run alone in deep or flat
  mode. The project's ``make wide-space`` checks that rule on the top's
  GDS, partitions included, and passed on layout L23 (run R44). No such
  check of the project covers the other layers' wide-line rules.

In run R44 sign-off noted the following as left out or estimated.
Equivalence and the RTL check compare the netlists with ``scan_en`` at 0
and leave out the scan outputs. Power leaves out glitches, since the
activity comes from a run without cell delays, and the top counts each
partition with the 19.64 mW of the partition's own run. DRC and LVS take
the SRAMs as black boxes, and the top takes the partition as one, checked
in its own run. The top's sign-off timing reads the partition's Liberty
views, and the project's flat timing covers the flat netlist. The
extraction rules are nominal only, and the slow and fast corners scale
their capacitance by 1.12 and 0.88, as the flow's final timing and the
block's views do. The router's checker skips some LEF58_ENCLOSURE rules,
and nets on a non-default rule were held to the LEF's spacing. The
crossing check is structural and does not search the shift mode. The
twelve bench runs took 68 s in the partition's sign-off and 90 s in the
top's, over the 40 s that the command advises.

The generated list below gives what sign-off noted as left out or
estimated in run R44 (layout L23).

.. include:: tables/int_not_run.rst
