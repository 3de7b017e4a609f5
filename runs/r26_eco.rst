================================================
R26 ECO of the top for release 1.1
================================================

Release 1.1's RTL changes lie in the top alone (``ceu_reg_if``,
``ceu_tu_ptr``, ``ceu_payload_map``, ``ceu_au_ptr`` and ``ceu_top``), so the
partition's database, GDS and views stay as released, and the top takes
the change as a functional ECO on its released routed database
(``build/top/13_final.odb`` of layout L16). ``make top-eco`` runs it in
``build/top_eco``:

1. The patched RTL is synthesized as the release's top was, by the same
   script, constraints and partition views.
2. The released database's scan links are copied into that netlist, and
   the router's netlist update takes the database to it by query of the
   changed cells and nets. New gates are named ``eco*``, so that no new
   gate takes the name of a released one.
3. New cells are placed at their least wire length among the released
   cells, which stay locked through legalization. New flops are scan flops
   spliced into the two ``core_clk`` chains, which stay within one flop of
   each other, and hang on new leaf buffers where the nearest leaf has its
   eight sinks.
4. Only the changed nets are rerouted. Repair is held to the new cells,
   the changed nets and the paths that miss a margin, timed at sign-off's
   maximum and minimum RC.
5. The 17 TopMetal2 lanes of each rail are carried out to the die edges,
   where the chip meets them (run R23). Pins, vias and signal wires stay.
6. Filler cells, the final database, timing, GDS and the level's fill run
   as at the release.

With the released RTL the same stage changes nothing: ``make
top-eco-unchanged`` writes the released DEF, netlist and SPEF byte for
byte and GDS equal by content, and the comparison fails on the patched
ECO (``make top-eco-unchanged-fails``).

Cells and nets
==============

The table gives what the ECO changed, from its stage reports and the
sign-off command's frozen check.

============================ ========= ==============================================
Item                         Count     Detail
============================ ========= ==============================================
cells added by the update    245       210 gates, 17 tie cells, 18 registers
clock leaf buffers           5         ``clkbuf_eco_0`` to ``clkbuf_eco_4``
repair buffers               23        15 for fanout, 8 for hold
cells removed                19        gates of the replaced logic
released cells resized       26        on the new logic's paths, 10 of them shifted up
                                       to 10 um to fit
released cells moved         0         besides those 10
nets rerouted                620       508 changed, 98 neighbours that the router
                                       moved, 12 removed, and VDD and VSS
scan chains 8 and 9          716, 717  were 707 and 708
============================ ========= ==============================================

The 18 registers are ``u_tu_ptr.partition_generation`` (12, C3),
``u_payload_map.phase_unknown`` (3, C2) and ``u_payload_map.h4_set``
(3, F3). The 17 tie cells hold inputs of released gates that the change
made constant, where the update keeps the gate. Equivalence and the
structure check pass with them.

The ECO's own bounds in ``signoff/ceu_top_eco.toml`` are these counts.
Its ``[frozen]`` table starts from the released DEF and keeps the pins,
their order, the outline and the clock tree, but for the 18 registers and
the 5 buffers.

Timing
======

Sign-off's slack of the released top (run R22) and of the ECO (this run),
in ns:

========================= ========== ========== ========== ==========
Mode and check            Slow, 1.0  Slow, 1.1  Fast, 1.0  Fast, 1.1
========================= ========== ========== ========== ==========
func setup                +1.308     +0.247     +3.290     +3.287
func hold                 +0.307     +0.308     +0.129     +0.131
shift setup               +5.795     +5.795     +7.165     +7.165
shift hold                +0.307     +0.308     +0.129     +0.131
========================= ========== ========== ========== ==========

The worst setup path of 1.0 ran from ``u_reg_if.sonet`` to the pointer
store's write word (``u_tu_ptr.s6_entry``). In 1.1 the same register
starts it, and it ends at ``u_tu_ptr.deal_data``, through the C1 logic that
applies a held adjustment at V3 or offset ``B`` and the per-partition
generation of C3. The first routing of the ECO missed by 1.214 ns at
sign-off's maximum RC. Two rounds of repair on those paths reached
+0.178 ns in the stage's own timing and +0.247 ns in sign-off. The flat
timing of both levels (``make timing-checks``) gave +0.178 ns setup and
+0.046 ns hold, and the clock check held insertion and skew within their
budgets.

Supply
======

The ECO's sign-off feeds each rail at both ends of every TopMetal2 strap,
42 points, where the chip's straps meet the block. The drop was 0.306%
on each rail (3.67 mV), worst in the south strip's logic. Release 1.0 fed at these points drops 5.5% (VDD) and
5.1% (VSS), since 17 of its 21 straps per rail stopped short of the edges
(run R23).

Sign-off
========

The ECO configuration's first whole run recorded its figures in
``runs/signoff.csv``::

    PASS  frozen       5 of 5 items passed, 67 s
            note: clock_tree: frozen.except allows 23 changes
    PASS  equiv        6 of 6 items passed, 45 s
    PASS  drc          3 of 3 items passed, 904 s
    PASS  ir           2 of 2 items passed, 329 s
            note: static, with ideal supplies: VDD at the 42 points of power.sources; VSS at the 42 points of power.sources
    PASS  mutants      2 of 2 items passed, 915 s
    FAIL  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 620 (at most 618)
    SIGNOFF FAIL ceu_top_eco (not signed off): 31 passed; failed: goals; not applicable: faults, record

The bound had left out VDD and VSS, whose lanes the ECO extends, and was
raised to 620 with that reason. The release run R27 gives the verdict.
The project's own equivalence flow proved the ECO's netlist equal to the
patched RTL, and unequal to the released RTL, as it must be
(``make top-eco-equiv``, ``make top-eco-equiv-fails``).

.. image:: img/ceu_top_eco_strip.png

The picture shows the top's south strip, which holds its own logic and the
pointer store SRAM, after the ECO.

Not done
========

* The ECO's netlist update is the router's own. How it matches released
  logic was judged only by its results: the frozen check, equivalence, and
  the unchanged case.
* The margin check holds only the detailed route's estimate against the
  ECO's extraction. The earlier stages' estimates are of the released
  netlist and are listed as not checked.
* The ECO lost 1.06 ns of setup slack. A further round of restructuring on
  the ``sonet`` paths was not tried.
