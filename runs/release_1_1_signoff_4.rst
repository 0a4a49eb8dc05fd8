release_1_1_signoff_4: sign-off of both 1.1 levels after the third and fourth fix rounds
========================================================================================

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

The top
-------

``signoff run signoff/rwv_top_1_1.toml -j 10 --record`` at commit c8bf86f,
started once the partition's report was written, 6,349 s beside the
partition's extra DRC decks::

    SIGNOFF PASS rwv_top-1.1: 31 passed; not applicable: rebuilt, faults, record

::

    PASS  slack        36 of 36 items passed, 92 s
    PASS  frozen       7 of 7 items passed, 273 s
    PASS  lvs          11 of 11 items passed, 2392 s
    PASS  drc          3 of 3 items passed, 3483 s
    PASS  macros       11 of 11 items passed, 3690 s
    PASS  gatesim      22 of 22 items passed, 3919 s
    PASS  bench        20 of 20 items passed, 3939 s
            note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
    PASS  power        8 of 8 items passed, 4329 s
    PASS  ir           2 of 2 items passed, 4421 s
    PASS  mutants      2 of 2 items passed, 6341 s
    PASS  levels       1 of 1 items passed, 0 s

``macros`` passes with the 1.1 abstract in the top's database
(release_1_1_top_eco_3), and ``gatesim`` with the bench's new reset start,
where release_1_1_signoff_3 failed both. ``levels`` reads the partition's
``SIGNOFF PASS`` above.

.. list-table::
   :header-rows: 1

   * - figure
     - release_1_1_signoff_3
     - release_1_1_signoff_4
   * - setup, slow (func)
     - 0 at the lockup latches, +0.051 ns on flop and port paths
     - the same
   * - hold, fast
     - +0.066 ns func, +0.081 ns shift
     - +0.066 ns func, +0.078 ns shift
   * - power, workload, typical corner
     - 249.8 mW
     - 250.0 mW
   * - static IR drop
     - VDD 0.17%, VSS 0.15%
     - VDD 0.17% (2.02 mV), VSS 0.15% (1.78 mV)
   * - line and branch coverage
     - 99.7%, 99.4%
     - 99.7%, 99.4%
   * - mutants caught
     - 26 of 30, 20 of 20 in control
     - 26 of 30, 20 of 20 in control

Own checks on the two layouts (``make release-top-own-checks``'s scripts,
run by hand beside the top's sign-off on its extraction)::

    XCHECK PASS: 428 clk_core and 214 hclk cycles checked
    SCAN PASS: 16 chains, 2056 scan_clk cycles
    LANES PASS                      (both corners, all 128 capture flops)
    insertion 5.098 ns at u_group1/u_echo_writer.g_owed[6].echo_idle[7]$_DFF_PN0_/CLK (limit 5.100)
    spread of the arrivals 0.723 ns late, 0.654 ns early (limit 0.700)
    FLAT FAIL: arrival spread 0.723 ns
    worst hold endpoint on scan_clk: u_group2/u_framer2.bit_data[3]$_DFF_PN0_/D   (test capture, fast: -0.009 ns)

The flat check still fails, so release 1.1 is not signed off as a whole
(signoff/pending, ``flat_timing-1.1``). The spread runs from the top's
earliest register (4.376 ns) to a new partition flop behind the fix rounds'
clock skew buffers (5.098 ns). The test-capture miss is the partition's
FIFO-to-framer shift path, which the partition alone meets by +0.005 ns.

Also run: ``make release-handoff`` on these layouts (read-back 21 passed,
0 failed), ``make release-lane-doc`` (doc/lane_report_1_1.rst), and the
kit's extra DRC decks on the partition (``make release-extra-decks-group
EXTRA_DECK_CORES=4``: 862 rules, no marker, 1,722 s). Not run: ``--release``
on either 1.1 configuration (the partition's run was started and stopped
after 36 minutes, since it would not have ended in the time left), and the
top's extra decks (``release-extra-decks-top``'s commands with ``-j 4``,
started once the top's sign-off was done): three of their six decks had
ended with no marker (``Number of DRC errors for maximum rule set: 0``)
and three were still running when this was written, so they have no
verdict.
