release_1_1_signoff_4: sign-off of both 1.1 levels after the third and fourth fix rounds
=======================================================================================

Sign-off of release_1_1_eco_7 (partition) and release_1_1_top_eco_3 (top),
with the bench of commit b50df76 (both resets fall at 24 ns). Both runs
wrote their figures to runs/signoff.csv (``--record``).

The partition
-------------

``make release-group-signoff GROUP_SIGNOFF_CORES=9 SIGNOFF_FLAGS=--record``
at commit b7b123b, 5,034 s beside the top's ECO::

    SIGNOFF PASS rwv_group-1.1: 30 passed; not applicable: rebuilt, levels, faults, record

::

    PASS  electrical   19 of 19 items passed, 169 s
    PASS  slack        36 of 36 items passed, 172 s
    PASS  frozen       7 of 7 items passed, 469 s
            note: placement: frozen.except allows 5054 changes
            note: clock_tree: frozen.except allows 664 changes
    PASS  lvs          10 of 10 items passed, 2822 s
    PASS  drc          3 of 3 items passed, 4281 s
    PASS  bench        11 of 11 items passed, 4399 s
    PASS  coverage     3 of 3 items passed, 4514 s
    PASS  mutants      2 of 2 items passed, 4935 s
    PASS  gatesim      12 of 12 items passed, 5023 s
    figures: ... power_mw=52.059 period_ns=8.333 setup_slack_ns=0.10855 hold_slack_ns=0.004615 ...

An earlier start of this run on release_1_1_eco_6's layout failed
``frozen`` (``clock_tree: 28 changes: eco11_skew3_buffer_1027493 (added),
...``), because the report's except list matched only the earlier rounds'
skew buffer names. flow/release_1_1/eco_report.py now matches every round's,
and that run was stopped once the fourth round had closed timing.

.. list-table::
   :header-rows: 1

   * - figure
     - release_1_1_signoff_3
     - release_1_1_signoff_4
   * - setup, slow (func)
     - -0.230 ns, 31 endpoints
     - +0.109 ns (``cfg_threshold[2]`` to the clock gate of track 1's verdict)
   * - hold, fast
     - +0.030 ns func, +0.006 ns shift
     - +0.051 ns func, +0.005 ns shift (a FIFO entry to ``u_framer2.bit_data[3]``)
   * - capacitance
     - two pins over 300 fF
     - passes
   * - standard-cell area
     - 969,641 um2
     - 970,336 um2
   * - power, workload, typical corner
     - 52.0 mW
     - 52.1 mW
   * - static IR drop
     - VDD 0.081%, VSS 0.052%
     - VDD 0.081%, VSS 0.052%
   * - line and branch coverage
     - 99.9%, 99.2%
     - 99.9%, 99.2%
   * - mutants caught
     - 26 of 30, 19 of 20 in control
     - 26 of 30, 19 of 20 in control

Own checks on this layout (scripts of doc/own_checks.rst, run by hand with
the paths of ``make release-own-checks``)::

    XCHECK PASS: 428 clk_core cycles checked
    SCAN PASS: 4 chains, 1806 scan_clk cycles
    LANES PASS
