================================================
R11 Whole sign-off of the top on L7, stopped
================================================

The top of layout L7 was given a whole sign-off run at commit d42cdf5
after the partition's run R10 (``signoff run signoff/ceu_top.toml -j 7``).
It was stopped during DRC, 20 minutes in, when a new bench step showed a
design error in the register port (below), which changed the top's RTL.

Twenty-eight checks had passed, the top's LVS among them now that the
partition's run had signed off the same GDS::

    PASS  slack        45 of 45 items passed, 94 s
    PASS  clocks       22 of 22 items passed, 152 s
    PASS  gatesim      6 of 6 items passed, 259 s
    PASS  ir           2 of 2 items passed, 323 s
    PASS  lvs          11 of 11 items passed, 398 s
    PASS  mutants      2 of 2 items passed, 945 s

Seven of the nine DRC decks had ended, every one with no marker (the main
rules in front, back and wells, and extra parts 1, 2, 3 and 5). Extra parts
0 and 4 were still running when the run was stopped.

Register port after ``reg_rst_n``
=================================

The mutant check left ``ceu_reg_if.sv:174`` (access fields reloaded in
every cycle outside a pass) as a survivor. The test written for it abandons
a ``P_MODE`` write by ``reg_rst_n`` while the partition clears, and raises
a read of ``ID`` in the first cycle after the release. The interface's
reset table says that such a request completes normally. The read was
acknowledged with the abandoned write's acknowledge and read data::

    ports      FAIL     5.2 s  BENCH FAIL read of ID after a P_MODE write abandoned by reg_rst_n gives 0x0061f000

The core now completes an access whose request fell before its
acknowledge without raising the acknowledge (commit 3bc7abe, the failing
test being the reason for a change after the RTL freeze), and the bench
passes in two and four states. The interface document says so in its reset
table. Only the top's RTL changed, so the partition's layout was kept, and
the top was laid out again (L8) and signed off in run R12.
