release_1_1_signoff_3: sign-off of both 1.1 levels, own checks, hand-off
========================================================================

Sign-off of release_1_1_eco_5 (partition) and release_1_1_top_eco_2
(top), built from an empty ``build/release_1_1`` with the flow of commit
a255789, on release 1.0's databases of ``make_signoff_1``'s flow. Both
runs wrote their figures to runs/signoff.csv (``--record``).

The partition
-------------

``make release-group-signoff GROUP_SIGNOFF_CORES=9 SIGNOFF_FLAGS=--record``
at commit 9fe8530 (the [frozen] table of release_1_1_eco_5 and the pending
rows with its figures), 5,628 s beside the top's ECO and sign-off::

    SIGNOFF OPEN rwv_group-1.1 (not signed off): 28 passed; open: slack, electrical; not applicable: rebuilt, levels, faults, record

Every check passed but the two listed in signoff/pending::

    OPEN  electrical   17 of 19 items passed, 144 s
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst eco11__76120_/Y 321.9 fF (at most 300), fanout27438/X 319.5 fF (at most 300)
    OPEN  slack        35 of 36 items passed, 147 s
            fail setup/func/slow_1p08V_125C: -0.22979 ns (at least 0), cfg_threshold[2] to u_verdict.older[38]$_DFFE_PN0P_/D; 31 of 12831 endpoints miss, by 3.315 ns in all
    PASS  frozen       7 of 7 items passed, 456 s
            note: placement: frozen.except allows 5044 changes
            note: clock_tree: frozen.except allows 613 changes
    PASS  equiv        6 of 6 items passed, 2417 s
    PASS  clocks       10 of 10 items passed, 2628 s
    PASS  drc          3 of 3 items passed, 3600 s
    PASS  lvs          10 of 10 items passed, 4323 s
    PASS  mutants      2 of 2 items passed, 4646 s

Figures, with release 1.0's from make_signoff_1:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup, slow
     - +0.242 ns
     - -0.230 ns (31 endpoints, TNS -3.315 ns)
   * - hold, fast
     - +0.051 ns func, +0.039 ns shift
     - +0.030 ns func, +0.006 ns shift
   * - cells of the synthesized netlist (sign-off's figure)
     - 44,946
     - 51,781 (40,395 buffers and ties aside, at most 48,000)
   * - standard-cell area
     - 838,793 um2
     - 969,641 um2
   * - wire length
     - 2.77 M um
     - 3.61 M um
   * - power, workload, typical corner
     - 45.9 mW
     - 52.0 mW
   * - static IR drop
     - VDD 0.076%, VSS 0.049%
     - VDD 0.081% (0.97 mV), VSS 0.052% (0.63 mV)
   * - line and branch coverage
     - 99.8%, 99.6%
     - 99.9% (703 of 704), 99.2% (264 of 266)
   * - mutants caught
     - 26 of 30, 19 of 20 in control
     - 26 of 30, 19 of 20 in control
   * - bench latency, failed pair to request
     - 9 cycles
     - 9 cycles

The partition's own checks (the commands of ``make release-own-checks``,
run by hand beside the top's sign-off, on this run's layout and
extraction) passed: the X check (428 ``clk_core`` cycles), scan shift (4
chains of 1,550, 1,550, 1,549 and 1,549 flops, each first bit after its
length, no edge on 1,268 reset nets) and the lane report at both corners
(32 capture flops, data minus rck -0.036 to +0.155 ns slow and +0.002 to
+0.068 ns fast at the partition's pins).

The kit's extra DRC rule decks, which the configuration leaves out, ran on
this layout in a run of their own (``signoff run`` of a copy of the
configuration with ``extra_rules = true``, ``--only drc``, four threads,
the commands of ``make release-extra-decks-group``)::

    PASS  drc          3 of 3 items passed, 1681 s
    "deck": "ran 862 KLayout rules"

The top
-------

``signoff run signoff/rwv_top_1_1.toml --record -j 10`` at commit 7a14093
(the [frozen] table of release_1_1_top_eco_2), the command of
``make release-top-signoff``, started by hand before the partition's run
had written its report, to fit both runs in the time left. Its drc, lvs,
power and ir then stopped on the missing partition report::

    ERROR drc          2 of 3 items passed, 792 s
            error run: macro.report: there is no file build/release_1_1/rwv_group/signoff/report.json

Those four and ``levels`` ran again once the report was there
(``--only lvs,drc,power,ir,levels``, folder ``signoff_rerun``). Results
of both runs:

::

    SIGNOFF FAIL rwv_top-1.1 (not signed off): 24 passed; failed: gatesim, macros, power, ir, drc, lvs, levels; not applicable: rebuilt, faults, record
    PASS  frozen       7 of 7 items passed, 268 s
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  bench        20 of 20 items passed, 2151 s
    PASS  equiv        6 of 6 items passed, 2175 s
    FAIL  macros       10 of 11 items passed, 3804 s
    FAIL  gatesim      20 of 22 items passed, 3907 s
    PASS  coverage     3 of 3 items passed, 4546 s
    PASS  mutants      2 of 2 items passed, 4556 s

    second run (signoff_rerun):
    PASS  power        8 of 8 items passed, 1857 s
    PASS  ir           2 of 2 items passed, 2644 s
    PASS  drc          3 of 3 items passed, 3046 s
    PASS  lvs          11 of 11 items passed, 3349 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail rwv_group: build/release_1_1/rwv_group/signoff/report.json says OPEN [open: listed at the block's level]
    figures: power_mw=249.78

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup, slow
     - +0.004 ns
     - 0 at the four lockup latches (0.008 ns borrowed), +0.051 ns on flop and port paths
   * - hold, fast
     - +0.066 ns func, +0.087 ns shift
     - +0.066 ns func, +0.081 ns shift
   * - cells of the synthesized netlist
     - -
     - 36,772
   * - standard-cell area
     - 609,544 um2
     - 609,753 um2
   * - wire length
     - 2,587,411 um
     - 2,588,610 um
   * - static IR drop
     - VDD 0.181%, VSS 0.149%
     - VDD 0.17% (2.02 mV), VSS 0.15% (1.78 mV)
   * - power, workload, typical corner
     - 225.5 mW
     - 249.8 mW (second run's figure)
   * - line and branch coverage
     - 99.7%, 99.6%
     - 99.7% (1,415 of 1,419), 99.4% (516 of 519)
   * - mutants caught
     - 26 of 30, 17 of 20 in control
     - 26 of 30, 20 of 20 in control


Two checks fail on the 1.1 top, both now in signoff/pending, and levels is open because the partition's report is:

* ``macros``: ``lef/rwv_group: 6 differences from the LEF that the layout
  was made with: the obstructions on Metal1, ... Metal5 and 1 more``. The
  top's ECO starts from release 1.0's database, which holds the 1.0
  partition abstract. The 1.1 abstract has the same pins and outline
  (same_lef.py), but its obstructions follow the partition's new wiring,
  and the ECO does not load it into the top's database.
* ``gatesim``: the bench's ``stops`` run (a 1.1 case) fails on both top
  netlists with Verilator's random initial state 2, and passes with all
  ones and random states 1 and 3, and in all of the partition's own
  gate-level runs::

      BENCH FAIL 49511519 ns cycle 5941: request for no failed pair: target 42/5 failed 37/4 mismatches 477 flags 03

  Some state that reset does not clear reaches a verdict in this case. It
  has not been traced yet.

The bench's eleven top runs took 44 s in all under the load of both
sign-off runs, where sign-off asks for 40 s (a note, not a miss).

Own checks of the top (the commands of ``make release-top-own-checks``,
run by hand on this run's layout and extraction):

* X check: passes, 428 ``clk_core`` and 214 ``hclk`` cycles.
* Scan shift: passes, 16 chains of 1,740 to 1,800 flops (28,729 in all),
  each first bit after exactly its length, no edge on 5,855 reset nets.
* Lane report: passes at both corners, data minus rck +0.057 to +0.262 ns
  slow and +0.041 to +0.112 ns fast, rck insertion up to 0.593 ns, all 128
  capture flops (doc/lane_report_1_1.rst, ``make release-lane-doc``).
* Flat timing, functional mode: fails at the slow corner and passes at the
  fast one::

      clk_core             -0.068      -0.806       32      0.170       0.000        0
      insertion 5.104 ns at u_group1/u_verdict.g_track[1].age[2]$_DFFE_PN0P_/CLK (limit 5.100)
      spread of the arrivals 0.728 ns late, 0.658 ns early (limit 0.700)
      FLAT FAIL: setup on clk_core; insertion 5.104 ns; arrival spread 0.728 ns

  The setup miss is the partition's own. The flop at the latest arrival
  sits behind skew buffers of the partition's fix rounds, which allow a
  register up to 0.2 ns past the partition's latest arrival; release 1.0
  read 4.791 ns and 0.417 ns here.
* Flat timing, test capture: passes at the slow corner, fails hold at the
  fast corner by 0.007 ns on two FIFO-to-framer endpoints
  (``u_group2/u_framer2.bit_data[3]``), which the partition's own shift
  timing meets by +0.006 ns.

Hand-off
--------

``make release-handoff`` wrote the views of both 1.1 levels from the
layouts and final extractions of release_1_1_eco_5 and
release_1_1_top_eco_2 into ``build/release_1_1/handoff`` and read every
one back::

    readback: 21 passed, 0 failed

The kit's extra DRC rule decks on the top
-----------------------------------------

``signoff run`` of a copy of the top's configuration with ``extra_rules =
true``, ``--only drc``, three threads (the commands of ``make
release-extra-decks-top``). A first start stopped after 657 s on the
missing partition report. The second start, at 02:17 UTC beside the top's
sign-off, had finished two of the six extra decks with no marker
(``extra1``, ``extra2``) and was running three more when this record was
written; on route 3 the latch-up deck alone took about three hours. It has
no verdict, and the extra decks count as not run on the 1.1 top.
