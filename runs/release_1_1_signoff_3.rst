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
