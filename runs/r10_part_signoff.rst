=========================================
R10 Whole sign-off of the partition, L7
=========================================

The partition of layout L7 (R8) was given a whole sign-off run at commit
d42cdf5, which adds the bench's mutant stimuli and ``P_RECENTRE`` checks to
the layout of e4203d7 (``signoff run signoff/ceu_part.toml -j 6 --record``,
29 minutes). The figures went into ``runs/signoff.csv``, which the sign-off
command wrote. The verdict was::

    SIGNOFF PASS ceu_part: 29 passed; not applicable: frozen, levels, goals, faults, record

.. image:: img/ceu_part_routed.png
   :width: 400

Excerpts
========

Timing, clocks and the supply::

    setup/func/slow_1p08V_125C     1.1895 ns (at least 0), u_estore.u_store_ram.u_macro/A_DOUT[9] to u_estore.read_data[9]$_DFF_P_/D
    recovery/func/slow_1p08V_125C  1.1486 ns (at least 0), core_rst_n to trib_data[11]$_DFFE_PP0P_/RESET_B
    port_skew/func/slow/core_clk   0.09464 ns (at most 0.5); 0 of 263 port registers over
    drop/VSS                       0.029667 % (at most 1.5), 0.356 mV at _14404_ (372.533, 812.37)
    PASS  power        3 of 3 items passed, 967 s
            note: activity comes from a run without cell delays, so glitch power is left out

Function::

    PASS  bench        6 of 6 items passed, 80 s
            note: tested through a level above, as ceu_tb.dut.u_part0 ... u_part3
    PASS  gatesim      6 of 6 items passed, 950 s
    lines     97.479 % (at least 90), 464 of 476 covered
    branches  96.651 % (at least 90), 202 of 209 covered
    PASS  mutants      2 of 2 items passed, 1679 s

Layout::

    PASS  lvs          11 of 11 items passed, 732 s
    PASS  drc          3 of 3 items passed, 1737 s
            note: density was not checked

The figures of the run are given below.

=============================== ==================
Figure                          Value
=============================== ==================
setup slack, slow               +1.149 ns
hold slack, fast                +0.137 ns
power, workload                 26.1 mW
IR drop, worst rail             0.030%
cell area                       359,569 um2
synthesized cells               15,953
wire length                     1.48 m
=============================== ==================

Mutants
=======

The mutant check caught 27 of 30 over all modules and 18 of 20 in control
logic. The survivors, and why no test catches them, are below.

=========================== ==================================================================
Survivor                    Reason
=========================== ==================================================================
``ceu_dpll.sv:104``         extra reads of bank B in idle slots, whose data nothing uses
``ceu_just.sv:47``          a byte dealt in the last cycle of a pass lands in a word that is
                            written again before any read
``ceu_leak.sv:132``         moves one service's error by one bit per whole bit of leak drain,
                            a timing change below what the model predicts
``ceu_part_regs.sv:240``    changes ``reg_rdata`` only while a ``P_MODE`` write is
                            acknowledged, where the documents define no read data
``ceu_wheel.sv:43``         the flop's input is held low through every reset, so the lost
                            reset cannot show
=========================== ==================================================================

Record R4 said that the top never deals to a partition during its pass.
That is wrong: a ``P_MODE`` write starts a partition's own pass while the
top keeps dealing, and the second survivor comes from that case.

Not run
=======

The kit's density rules were not checked (``note: density was not
checked``), since the partition is a block inside the top. The strict
antenna check (``make antenna-strict-part``, diodes counted from the metal
level that joins them) found no marker on this GDS in 11 minutes.
