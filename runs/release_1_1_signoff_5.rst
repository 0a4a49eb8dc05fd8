release_1_1_signoff_5: sign-off of the 1.1 top after its clock balance, and --release
=====================================================================================

Sign-off of release_1_1_top_eco_4 (top) on the partition of
release_1_1_eco_7, whose own sign-off is release_1_1_signoff_4 (the
partition did not change). The top's run wrote its figures to
runs/signoff.csv (``--record``). This record also holds the partition's
run with the release bars.

The top
-------

``signoff run signoff/rwv_top_1_1.toml -j 8 --record`` at commit fe9e3f3,
6,542 s beside the partition's ``--release`` run::

    SIGNOFF PASS rwv_top-1.1: 31 passed; not applicable: rebuilt, faults, record

::

    PASS  slack        36 of 36 items passed, 175 s
    PASS  clocks       13 of 13 items passed, 259 s
    PASS  frozen       7 of 7 items passed, 263 s
            note: placement: frozen.except allows 11 changes
            note: clock_tree: frozen.except allows 2 changes
    PASS  routing      6 of 6 items passed, 3828 s
    PASS  bench        20 of 20 items passed, 4097 s
            note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
    PASS  drc          3 of 3 items passed, 4113 s
    PASS  lvs          11 of 11 items passed, 4328 s
    PASS  macros       11 of 11 items passed, 5470 s
    PASS  gatesim      22 of 22 items passed, 5537 s
    PASS  ir           2 of 2 items passed, 5578 s
    PASS  mutants      2 of 2 items passed, 6325 s
    PASS  coverage     3 of 3 items passed, 6532 s
    PASS  levels       1 of 1 items passed, 0 s

A trial of ``--only frozen`` on the stage's first result failed
``clock_tree: 2 changes`` on the two resized bank clock buffers; the
stage's second run prints them for the report's except list, and this run
reads them there (``clock_tree: frozen.except allows 2 changes``). The new
scan leg buffers are new cells and count as no change of the tree.

.. list-table::
   :header-rows: 1

   * - figure
     - release_1_1_signoff_4
     - release_1_1_signoff_5
   * - setup, slow (func)
     - 0 at the lockup latches, +0.051 ns on flop and port paths
     - the same (``ahb_haddr[2]`` to ``u_ahb_regs.count_select[3]``)
   * - hold, fast
     - +0.066 ns func, +0.078 ns shift
     - +0.066 ns func, +0.078 ns shift
   * - standard-cell area
     - 609,753 um2
     - 609,816 um2
   * - power, workload, typical corner
     - 250.0 mW
     - 250.0 mW (250.017)
   * - static IR drop
     - VDD 0.17% (2.02 mV), VSS 0.15% (1.78 mV)
     - the same
   * - line and branch coverage
     - 99.7%, 99.4%
     - 99.7%, 99.4%
   * - mutants caught
     - 26 of 30, 20 of 20 in control
     - 26 of 30, 20 of 20 in control

Own checks
----------

``make release-top-own-checks``'s scripts, run by hand on this run's layout
and extraction once its parasitics were written, with the partition's of
release_1_1_signoff_4 (log build/release_1_1/own_top_3.log)::

    XCHECK PASS: 428 clk_core and 214 hclk cycles checked
    SCAN PASS: 16 chains, 2056 scan_clk cycles          (1,740 to 1,800 flops, 28,729 in all)
    LANES PASS                                           (both corners, all 128 capture flops)
    flat timing, slow corner, functional mode:
    insertion 5.098 ns at u_group1/u_echo_writer.g_owed[6].echo_idle[7]$_DFF_PN0_/CLK (limit 5.100)
    spread of the arrivals 0.671 ns late, 0.607 ns early (limit 0.700)
    FLAT PASS
    flat timing, fast corner, functional mode:
    insertion 2.332 ns ..., spread of the arrivals 0.456 ns late, 0.413 ns early (limit 0.700)
    FLAT PASS
    test capture, slow:  scan_clk  15.768  0.000  0   0.045  0.000  0   FLAT PASS
    test capture, fast:  scan_clk  18.025  0.000  0   0.037  0.000  0   FLAT PASS

Every own check passes, so signoff/pending loses its ``flat_timing-1.1``
row and is empty. ``make release-lane-doc`` wrote doc/lane_report_1_1.rst
from this run (+0.057 to +0.262 ns slow, +0.041 to +0.112 ns fast, as
before), and ``make release-handoff HANDOFF_CORES=3`` wrote the hand-off
views of these layouts and read them back: ``readback: 21 passed, 0
failed``.

The release bars
----------------

The partition: ``signoff run signoff/rwv_group_1_1.toml --release -j 6``
on the layout of release_1_1_eco_7, 7,849 s::

    PASS  frozen       7 of 7 items passed, 448 s
    PASS  macros       7 of 7 items passed, 3053 s
    PASS  lvs          10 of 10 items passed, 3342 s
    PASS  slack        36 of 36 items passed, 5614 s
    PASS  drc          3 of 3 items passed, 5908 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 7448 s
    PASS  bench        11 of 11 items passed, 7841 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rwv_group-1.1: 31 passed; not applicable: rebuilt, levels, faults

The top: ``signoff run signoff/rwv_top_1_1.toml --release -j 7`` on the
layout of release_1_1_top_eco_4, started beside the last 17 minutes of the
top's sign-off run above, 5,958 s::

    PASS  frozen       7 of 7 items passed, 230 s
    PASS  lvs          11 of 11 items passed, 3481 s
    PASS  drc          3 of 3 items passed, 3794 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  macros       11 of 11 items passed, 5342 s
    PASS  bench        20 of 20 items passed, 5405 s
    PASS  gatesim      22 of 22 items passed, 5455 s
    PASS  mutants      2 of 2 items passed, 5951 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rwv_top-1.1: 32 passed; not applicable: rebuilt, faults

Its ``record`` check compared the run's figures with the ones that the
sign-off run above had written to runs/signoff.csv.

The kit's extra DRC decks on the top
------------------------------------

``release-extra-decks-top``'s commands with ``-j 3`` on this layout, started
beside the last hour of the top's sign-off and stopped after 30 minutes to
give the top's ``--release`` run the cores: one of the six decks had ended
(``Number of DRC errors for maximum rule set: 0``, 903 s). A second run
with ``-j 7``, started once the top's sign-off had ended, ran the kit's
main deck again (its ``front``, ``back`` and ``wells`` parts, no marker in
their reports) and five of the six extra decks to their end with
``Number of DRC errors for maximum rule set: 0`` (four in 403 to 815 s,
the fifth in 4,768 s), and the sixth, the latch-up deck (its ``LU``
rules), in 6,803 s with no marker either. The run ended in 7,566 s::

    PASS  drc          3 of 3 items passed, 7563 s
            note: density was not checked
    SIGNOFF PARTIAL rwv_top-1.1 (not signed off): 1 passed; not run: ...

So the kit's extra decks pass on the final top, as on the final
partition (release_1_1_signoff_4); DRC density is not checked.
