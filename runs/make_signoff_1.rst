make signoff, run 1 (clean build)
=================================

This run is ``make signoff`` from a fresh clone of commit a675d68 with an
empty ``build/`` (a link to an empty folder outside the checkout), on this
machine's 15 cores, with the make defaults: the partition's flow on six
threads, then the partition's sign-off (``-j 9``) and own checks beside the
top's flow (six threads), then the top's sign-off (``-j 14``) and own
checks. Both sign-off runs wrote their figures to runs/signoff.csv
(``--record``). It started at 17:06:49 and ended at 19:47:56 UTC, after
2 hours 41 minutes (``real 161m8s``), and ended with every check of both
levels passing.

Both sign-off configurations set ``decks.extra_rules = false`` from this
commit on, so the kit's extra DRC rule decks did not run (see "Not run").

Stage times
-----------

From ``build/stage_times.log`` and each level's ``stage_times.log`` (seconds
of wall time):

.. list-table::
   :header-rows: 1

   * - stage
     - rwv_group
     - rwv_top
   * - synthesis
     - 31
     - 35
   * - floorplan
     - 27
     - 29
   * - placement
     - 277
     - 181
   * - clock tree
     - 204
     - 142
   * - global route
     - 308
     - 157
   * - detailed route
     - 1,116
     - 992
   * - final report and GDS
     - 114
     - 79
   * - ECO on sign-off's extraction, with its GDS
     - 417
     - 818
   * - views for the top (extraction and three corners)
     - 95
     - -
   * - sign-off run
     - 2,973 (``-j 9``; mutants 2,969 s)
     - 3,283 (``-j 14``; mutants 3,277 s)
   * - own checks
     - about 1 minute
     - about 12 minutes

The partition's flow took 43 minutes to its views (17:50:02). Its sign-off
and own checks then ran beside the top's flow, which was done at 18:30:40;
the top's sign-off began once the partition's report and own checks were
there, at 18:40 or so, and the top's own checks ended the run. The mutant
run is the longest check at both levels.

Same layouts as the route 5 runs
--------------------------------

The partition's ECO database has the SHA-256 of route 5's
(``11612b59e73d...``, as in ``handoff_1`` and ``handoff_2``). The top's
database file differs from route 5's, as any two writes of it do, but its
ECO log printed the same lines as route 5's (scan legs, three bank input
buffers, 29 nets routed again, two antenna rounds), and every figure that
the top's sign-off recorded equals the figures that route 5's recorded run
wrote into its checkout's runs/signoff.csv (setup +0.004032 ns, hold
+0.066194 ns, cell area 609,544 um2, wire length 2,587,411 um, power
225.481 mW). The own checks below read the same figures as route 5's.

Sign-off
--------

The tool's lines::

  SIGNOFF PASS rwv_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS rwv_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - rwv_group
     - rwv_top
   * - setup, slow, func
     - +0.242 ns
     - +0.004 ns
   * - setup, typical and fast, func
     - +0.486 ns, +0.596 ns
     - +0.559 ns, +0.678 ns
   * - hold, fast, func
     - +0.051 ns
     - +0.066 ns
   * - hold, fast, shift
     - +0.039 ns
     - +0.087 ns
   * - static drop, VDD and VSS
     - 0.076% (0.92 mV) and 0.049% (0.58 mV), limit 2%
     - 0.181% (2.18 mV) and 0.149% (1.78 mV), limit 1%
   * - power, workload, typical corner
     - 45.93 mW
     - 225.5 mW (each partition counted with its own 45.93 mW)
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 17 of 20
   * - lines and branches covered
     - 99.84%, 99.57%
     - 99.70%, 99.59%
   * - clk_core port skew, slow
     - -
     - 0.153 ns (limit 0.5)
   * - cells placed, cell area
     - 45,466, 838,793 um2
     - 39,122, 609,544 um2
   * - DRC markers (main deck, 590 rules)
     - 0
     - 0

The top's ``levels`` check read the partition's report of this run
(``build/rwv_group/signoff/report.json says PASS``), and its drc took the
partition as a black box that passed there.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - rwv_group
     - rwv_top
   * - X check
     - pass, 428 clk_core cycles
     - pass, 428 clk_core and 214 hclk cycles
   * - scan shift
     - pass, 4 chains, 1,716 scan_clk cycles
     - pass, 16 chains, 1,966 scan_clk cycles
   * - lane report
     - pass at both corners
     - pass: +0.058 to +0.257 ns slow, +0.041 to +0.111 ns fast, all 128
       capture flops; rck insertion 0.565 to 0.593 ns slow
   * - flat timing, func
     - -
     - pass: insertion 4.791 ns, spread 0.417 ns late and 0.377 ns early
       (slow), 0.319 ns (fast); least setup +0.004 ns (hclk ports, slow),
       least hold +0.051 ns (clk_core, fast)
   * - flat timing, test capture
     - -
     - pass: hold +0.166 ns slow, +0.027 ns fast

``make lane-doc`` wrote doc/lane_report.rst from this run's files.

Hand-off
--------

``make handoff`` and ``make handoff-readback`` on this build (two threads,
203 s together, begun while the top's sign-off ran) ended
``readback: 21 passed, 0 failed``.

Not run
-------

* The kit's extra DRC rule decks, at both levels (``decks.extra_rules =
  false``; each drc check notes it). On the same layouts the partition's
  route 5 run passed them. The top's route 5 run had passed every extra
  deck but the latch-up deck when it was last looked at, with that deck
  2 h 34 min in; that run's report was lost, so the top's latch-up deck has
  no result on this layout.
* DRC density (each drc check notes "density was not checked").

Layout
------

``make top-route-picture`` on this build drew the same PNG file as route 5's
(byte for byte).

.. image:: make_signoff_1.png

Release bars
------------

After the run, in the same checkout and on the same build, each level ran
``signoff run signoff/NAME.toml --release --out
build/NAME/signoff_release``, the partition on four cores from 18:52 and the
top on ten from 19:45, beside each other and the hand-off. Each compared its
figures with the runs/signoff.csv that this run had written::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS rwv_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rwv_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition's took 8,188 s and the top's 3,882 s. This build is
release 1.0 (doc/release_notes.rst).
