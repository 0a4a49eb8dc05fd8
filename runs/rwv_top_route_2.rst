rwv_top routing, run 2
======================

This run builds the top again from synthesis on the views of partition
route 4 (abstract LEF, one Liberty view per corner, each written in a
session of its own) and merges that partition's GDS, so both levels now come
from the same RTL. It then goes through a complete sign-off run and the
project's own checks. Every stage ran through ``make top-final`` on eight
threads.

Changes from run 1
------------------

* The register roots were aimed at the middle of the partitions' flops as
  the view gives them, less 0.17 ns for the trunks' routing gain seen in
  run 1 (run 1 aimed 0.15 ns inside the latest partition flop).
* Antenna repair at global route stops after two rounds. In run 1 it took
  30 of the stage's 37 minutes, and its last two rounds mended 3 and 2
  violations that the repair after detailed routing handles anyway.
* The top merges the partition GDS of the ECO stage, which sign-off reads.

Clock tree
----------

``cts_repair.tcl`` printed::

  partition pins 2.439 ns, tree path 1.838 to 2.211 ns, register target 4.293 ns
  core_clock: 6 delay cells, register mean 4.268 ns against 4.293
  ahb_clock: 10 delay cells, register mean 4.314 ns against 4.268

Repair after the tree inserted 690 hold buffers for 536 endpoints, which
took setup from -0.06 to -0.46 ns (``u_ahb_regs.hrdata``), and global route
repaired it to -0.283 ns (``u_rewrite_queue.held[8]``). Sign-off then read
+0.209 ns.

.. list-table::
   :header-rows: 1

   * - slow corner (ns)
     - after the tree
     - routed, flow's report
     - routed, own flat timing
   * - partition pins
     - 2.433 to 2.444
     - 2.394 to 2.475
     - 
   * - top core flops
     - 4.280 to 4.549
     - 4.223 to 4.498
     - 4.116 to 4.642 (with banks)
   * - queue banks
     - 4.087 to 4.115
     - 4.007 to 4.088
     - 
   * - partition flops
     - 4.271 to 4.654 (view)
     - 4.232 to 4.685 (view)
     - 4.580 to 5.034
   * - flat insertion
     - 4.654
     - 4.685
     - 5.034
   * - flat skew
     - 0.567
     - 0.679
     - 0.917

The flow's report adds the view's clock tree path to each partition pin, and
met 0.7 ns. Flat timing of both routed netlists with sign-off's extraction
(``flat_timing.sh``) puts the partitions' flops 0.35 ns later at the slow
corner than that, and within 0.03 ns of it at the fast corner, so the top's
flops are 0.52 ns early against the partitions' middle and the spread is
0.917 ns. The flow now aims the register roots at the view's middle plus
that 0.35 ns and the clock report adds it too. Read that way, run 2's final
layout gives 1.029 ns, which is what the stage check now fails on. Not yet
run.

Routing
-------

Global route has no overflow (Metal2 10.5%, Metal3 14.1%, Metal4 2.5%,
Metal5 7.1%). Antenna repair at global route put in 26 jumpers and 33
diodes for 49 and then 25 violations, and ended with none. The stage still
took 34 minutes, most of it in the antenna checks. Detailed route reached
zero markers, one antenna violation got 4 diodes, and the second route was
clean (50 minutes for both routes).

.. image:: rwv_top_route_2.png
   :alt: routed top

Sign-off
--------

``signoff run signoff/rwv_top.toml --out build/rwv_top/signoff -j 8``, every
check and mode, on the commit that carries this record's flow.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or first failure
   * - lock, design, size, structure, placement, equiv, parasitics,
       corners, grid, antenna, clocks, constrained, sdc, routing, rtl,
       macros, bench, coverage, power, ir
     - pass
     - the partitions' inputs have no antenna values in the LEF, so the
       antenna check leaves them out
   * - slack
     - fail
     - shift hold -0.206 ns (below); functional setup and hold pass
   * - electrical
     - fail
     - ``scan_en`` slew 119.8 ns on 3,946 pins (below)
   * - crossings
     - fail
     - configuration (below)
   * - exceptions
     - fail
     - one exception without a comment of its own (below)
   * - lvs
     - fail
     - only the stale pending row for the partition's inside
   * - mutants
     - open
     - 24 of 30 (bar 26), control 16 of 20
   * - gatesim
     - fail
     - the bench and assertions before their reset fixes (see partition
       route 4); run again on its own with the fixed bench and RTL on the same
       layout: ``PASS gatesim 20 of 20``
   * - drc, levels, record
     - not finished
     - six of the seven parts of the deck had ended when this record was
       written, the seventh after more than two hours; levels needs the
       partition's run to pass; this run was not made with ``--record``

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
   * - func, slow
     - +0.209 (``req_ready`` to ``u_request_port.req_data[6]``)
     - +0.112
   * - func, typical
     - +0.559
     - +0.043
   * - func, fast
     - +0.680
     - +0.001
   * - shift, slow
     - +16.482
     - -0.206
   * - shift, typical
     - +17.614
     - -0.191
   * - shift, fast
     - +18.259
     - -0.163

What failed, and the fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~

* electrical: ``scan_en`` drives 3,946 scan enables with no buffer (119.8 ns
  of slew). The functional SDC holds it at 0 by case analysis, which the
  flow read too, so repair never saw the net. The SDC now leaves it free in
  the flow's sessions (``RWV_SCAN_EN_FREE``), as the partition's does.
* slack: in shift both clock muxes pass ``scan_clk``, so the handshake
  request from the hclk registers into its clk_core synchronizer is timed
  on one clock and misses hold by 0.206 ns. The functional SDC cuts that
  path, and the top had no shift-mode hold repair. ``shift_hold.tcl`` now
  runs after the tree (on this run's tree database it put in one delay cell
  and read +0.05 ns), with a margin of 0.2 ns since the estimate read
  -0.06 ns there.
* crossings: three configuration faults, each mended and seen to pass in
  ``signoff run --only crossings`` on this layout (8 of 8): the reset
  entry now ends at the partitions' ``rst_n`` pins, whose own synchronizers
  the partition's run judges; the CORE_RESET status synchronizer is named
  by its flop; and the shift-mode entry for the resets, which shift never
  searches, is gone. ``scan_out[0]``, the end of the AHB segment, is now
  timed on hclk in the functional SDC.
* exceptions: the ``set_false_path -hold`` under the core-to-hclk bound had
  no comment of its own. The edited SDC passes (``--only`` run on this
  layout, 3 of 3).
* lvs: only the pending row for the partition failed, since the partition's
  own run had passed lvs by then. The row is gone.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lane report, 128 capture flops
     - pass: slow -0.008 to +0.272 ns, rck insertion 0.608 to 0.647 ns;
       fast +0.011 to +0.117 ns
   * - flat timing
     - fail: spread 0.917 ns, insertion 5.034 ns (limit 5.1), setup
       -0.258 ns on 20 clk_core port paths at the slow corner; hold
       -0.043 ns on 15 ``req_data`` outputs, -0.003 ns at a queue bank
       input, -0.004 ns at a scan input inside each partition (fast)
   * - scan shift, 16 chains through the partitions
     - pass: 27,289 scan flops, 1,966 scan_clk cycles, no reset pin edge
       on 5,444 nets
   * - four-state simulation after reset (synthesized netlists)
     - pass: no unknown control output in 428 clk_core and 214 hclk cycles

A first try of the next run
---------------------------

With those fixes the top was started again in a scratch folder. Its tree
stage failed its own clock check, since the full 0.35 ns of lag put the
top's latest flop past the insertion limit, and repair after the tree ended
at -0.74 ns of setup::

  partition pins 2.445 ns, tree path 1.838 to 2.211 ns, register target 4.819 ns
  4_cts    slow  clk_core flat               3757  min  4.626  mean  4.932  max  5.146  spread  0.520 ns
  MISS 4_cts slow flat insertion 5.146 ns over 5.1 ns

The shift hold repair of that try read -0.08 ns and ended at +0.20 ns. The
aim is now 0.1 ns earlier, and the stage was started again. That run
(``build/rwv_top_r3``, uncommitted) reached GDS with a clean detailed
route. Its own clock report gives 4.322 to 4.912 ns at the slow corner (flat
skew 0.590 ns with the lag, insertion 4.912 ns) and a skew of 0.346 ns at
the fast corner. Global route ended at -0.276 ns of setup.

A partial sign-off run on it (``-D top_results=build/rwv_top_r3/results
--only parasitics,slack,electrical,crossings,exceptions,clocks``) gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - crossings, exceptions, clocks, parasitics
     - pass
   * - slack
     - setup passes; shift hold passes (the pending row then fails as
       stale); functional hold -0.016 ns at the fast corner on 2 endpoints
       (``u_ahb_regs.count_select[1]`` into the scan input of
       ``u_ahb_regs.status_settle[1]``)
   * - electrical
     - ``scan_en`` is buffered; slew still over on 9 pins at the slow corner,
       worst 4.716 ns at the antenna diode ``partition_antenna_382/A``
       (2.507); ``scan_lockup_11/Q`` drives 347.8 fF (300)

The new hold misses are scan paths that the free ``scan_en`` now times in
the functional SDC, and the slews sit on nets into the partition pins that
the pin diodes load. Neither was looked into further with this run.

Not run or not checked
----------------------

The flow changes above (free ``scan_en``, shift hold repair, the later
register aim) have not been taken through a complete run of the top. The stricter
antenna deck of the kit was not run on the GDS. The hand-off targets were
not run on this layout.
