==================================================
R12 Whole sign-off of both levels, final layout
==================================================

After the register-port change (R11, commit 3bc7abe) the top was laid out
again, and the partition's layout of L7 was kept, since none of its inputs
had changed. This layout is L8. Both levels were then given a whole
sign-off run at commit 3bc7abe, side by side (``-j 5`` and ``-j 7``, both
with ``--record``). The partition's run had to be repeated because its
bench runs through the top's RTL. The top's LVS took the partition's GDS as
clean from run R10, which had signed off the same file.

.. image:: img/ceu_top_routed.png
   :width: 700

Verdicts
========

::

    SIGNOFF PASS ceu_part: 29 passed; not applicable: frozen, levels, goals, faults, record
    SIGNOFF FAIL ceu_top (not signed off): 30 passed; failed: levels; not applicable: frozen, faults, record
    FAIL  levels       0 of 1 items passed, 0 s
            fail ceu_part: build/signoff/ceu_part/report.json says PASS, but changed since: rtl/top/ceu_reg_if.sv

The top's ``levels`` check read the partition's report of run R10, which
the top's RTL change had made stale, while the partition's new run was in
a folder of its own. Every other check of the top passed. The top was run
again with the new partition report in place (run R13).

Excerpts, partition
===================

::

    setup/func/slow_1p08V_125C     1.1895 ns, u_estore.u_store_ram.u_macro/A_DOUT[9] to u_estore.read_data[9]$_DFF_P_/D
    drop/VSS                       0.029667 % (at most 1.5)
    total                          26.13 mW on the run test=workload, mode func, corner typ_1p20V_25C
    gatesim                        passes from seed1, seed2, seed3, ones (synth and final, every run)
    mutants                        27 of 30 caught, 18 of 20 in control logic
    lines, branches                97.479 %, 96.651 %
    PASS  lvs          11 of 11 items passed, 404 s
    PASS  drc          3 of 3 items passed, 1276 s

Excerpts, top
=============

::

    setup/func/slow_1p08V_125C     1.0063 ns, u_reg_if.sonet$_DFFE_PP0P_/Q to u_payload_map.g_seek[0].u_seek.remainder[5]
    port_skew/func/slow/core_clk   0.047034 ns (at most 0.5)
    drop/VDD                       0.023667 % (at most 1.5)
    total                          115.2 mW on the run test=workload (each ceu_part counts with 26.13 mW)
    mutants                        28 of 30 caught, 19 of 20 in control logic
    lines, branches                99.014 %, 97.232 %
    goals                          bench_trib_kbps: 1.2972e+05 (at least 1.293e+05)
    PASS  lvs          11 of 11 items passed, 462 s
    PASS  drc          3 of 3 items passed, 1369 s
            note: decks.extra_rules = false holds only over 10,000 cells, and this design has 9,982: the extra rules were run
            note: density was not checked

Project checks on L8
====================

``make checks`` and ``make timing-checks`` on the routed DEFs::

    scan-shift-top: PASS, chains 0 to 11 ... flops shift at their traced length
    reset-xcheck-top: PASS, no control output unknown from the first edge of reset to 26.524 us
    flat-timing: PASS, setup and hold met flat in every mode and corner, parasitics on every loaded net
    func   slow       0.892      0.000     0.286     0.000     1.293 u_part0>top      0.459 u_part1>top
    func   fast       3.099      0.000     0.072     0.000     3.099 u_part0>top      0.187 top>u_part0
    clock-check: PASS, insertion 3.604 ns within 5.1 ns and skew 0.252 ns within 0.7 ns at every corner
    margin-check: PASS, every stage's estimate less its margin is no better than the extracted slack
    rc-correlation: FAIL, beyond 10%: top Metal4 +21.6%
    top    all           total           898290 100.0%      141.451       143.468   -1.4%  within

The strict antenna check found no marker on the partition (R10) or on the
top of L7 (15 minutes). The top of L8 differs from L7 only in the register
port's cells and their routes, and was not checked again.

The clock split against the plan is given below.

============================== ======== ======== ==========
Figure                         Slow     Fast     Budget
============================== ======== ======== ==========
insertion delay, latest        3.604    1.656    5.10
skew over all registers        0.252    0.207    0.70
top trunk to partition pin     2.040    0.910    2.40
partition tree                 1.392    0.667    2.20
inside a copy                  0.141    0.131    0.35
between copies                 0.034    0.017    0.15
top against partitions         0.123    0.092    0.20
============================== ======== ======== ==========

Misses
======

The RC correlation missed on the top's Metal4, 21.6% above its extracted
fit on 9% of the top's signal wire, while both levels' totals are within
3%. The fit of that layer has ranged from 0.097 to 0.124 fF/um over the
layouts of R8 and this one. The miss stands in ``signoff/pending``.

Top survivors of the mutant check, with no test:

=========================== ==================================================================
Survivor                    Reason
=========================== ==================================================================
``ceu_clear.sv:19``         the pass skips elastic-store address 511, which holds no
                            channel's data, and ends one cycle early
``ceu_nco.sv:41``           moves a strobe by 1/64 of a bit after a recentre, below what the
                            model predicts
``ceu_vc_seek.sv:102``      ``step`` is read only while the sequencer is busy, and every start
                            sets it first
=========================== ==================================================================

The kit's density rules were not run on either level.
