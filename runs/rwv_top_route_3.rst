rwv_top routing, run 3
======================

This run builds the top from synthesis on the views and GDS of partition
route 4, with the flow changes that route 2's sign-off called for, then
mends the three kinds of miss that a first sign-off read on the routed
database by an ECO stage (``make top-eco``), and takes the ECO's layout
through a complete, recorded sign-off run and the project's own checks.
The flow ran through ``make top-final`` on five threads and the ECO on
four.

Changes from run 2
------------------

* ``scan_en`` is free in the flow's SDC (``RWV_SCAN_EN_FREE``), so that
  repair buffers it and times the shift paths; sign-off's modes still hold
  it by case analysis.
* ``shift_hold.tcl`` repairs shift-mode hold after the tree, with a margin
  of 0.2 ns, at both corners.
* The register roots aim at the partition pins' mean plus the middle of the
  view's tree path plus 0.35 ns of lag less 0.1 ns (route 2's flat timing
  put the partitions' flops 0.35 ns later than the view at the slow
  corner). A first try with the whole lag put the latest top flop at
  5.146 ns after the tree (limit 5.1), as route 2's record says.
* ``scan_out[0]`` is timed on hclk; crossing entries as mended on route 2.

Clock tree and repair
---------------------

``cts_repair.tcl`` printed::

  partition pins 2.445 ns, tree path 1.838 to 2.211 ns, register target 4.719 ns
  core_clock: 6 delay cells, register mean 4.767 ns against 4.719
  ahb_clock: 10 delay cells, register mean 4.772 ns against 4.767

Repair after the tree inserted 340 hold buffers and left setup at
-0.75 ns (flow estimate). The shift-mode hold repair read -0.07 ns, inserted
2,735 hold buffers for its 0.2 ns margin, and ended at +0.20 ns with shift
setup at +16.48 ns. Repair at global route mended 205 setup endpoints and
ended at +0.003 ns on its estimate.

.. list-table::
   :header-rows: 1

   * - slow corner (ns), flow's clock report
     - after the tree
     - routed
   * - clk_core flat, with the lag
     - 4.600 to 5.037, spread 0.437
     - 4.322 to 4.912, spread 0.590
   * - queue bank clock offset
     - -0.214
     - -0.235
   * - fast corner spread
     - 0.225
     - 0.346

Routing
-------

Global route has no overflow (Metal2 10.8%, Metal3 14.7%, Metal4 2.7%,
Metal5 7.2%). Antenna repair at global route put in 43 jumpers and 39
diodes for 67 and then 27 violations, then 2 jumpers and 2 diodes for the
last 4. Detailed route went 526, 40, 12, 0 markers; 13 antenna violations
after it were repaired and the second route was clean. Global route took
3 minutes and detailed route 26.

ECO on the routed database
--------------------------

A partial sign-off run on the routed database (``--only
parasitics,slack,electrical,crossings,exceptions,clocks``) passed
crossings, exceptions, clocks, setup and shift hold, and failed:

* slew on 9 pins at the slow corner, all on ``scan_mode``: worst
  4.716 ns at ``partition_antenna_382/A`` against 2.507. ``scan_mode`` is
  held by case analysis in every mode, so the flow never buffered its
  port; the net runs about 7 mm to the four partitions, the two clock muxes
  and the two reset bypass muxes;
* ``scan_lockup_11/Q`` drives 347.8 fF (Liberty default 300 fF); the
  flow's last repair, at global route, read it below the limit;
* functional hold -0.016 ns at the fast corner on 2 endpoints, scan
  inputs in ``u_ahb_regs`` (``count_select[1]`` into
  ``status_settle[1]/SCD``), which the free ``scan_en`` now times.

``eco_final.tcl`` reads sign-off's own extraction of the routed database
(``signoff run --only parasitics`` in the stage, one SPEF a corner); its
first report matched sign-off's figures (setup +0.042 ns, hold -0.016 ns,
the same 9 slews and 347.8 fF). It then

* repaired hold with the flow's 0.05 ns margin: 2 delay cells, fast-corner
  hold to +0.067 ns on that extraction;
* put a ``sg13g2_buf_16`` under the ``scan_mode`` port for every load and a
  ``sg13g2_buf_4`` beside each partition's ``scan_mode`` pin for the pin and
  its antenna diode, then repaired that trunk (2 repeaters) and the
  lockup latch's net (1 buffer) on the placement estimate with a 20%
  margin (the stage's last log line counts only repair_design's buffers,
  so it reads 0 for these 3);
* legalized only the new cells, destroyed the wires of the 16 nets whose
  pins changed, and routed them again: detailed route reached 0 markers,
  check_antennas found 2 nets, repair_antennas put in 2 diodes and the
  second route was clean.

The stage took 2 minutes of extraction, 13 of ECO and 2 of final report and
GDS merge.

Before the ECO, ``signoff run --only drc`` ran on the routed database
(``-D top_results=build/rwv_top_r3/results``, a scratch folder): every
part of the kit's deck ended with no error except the latch-up part
(``extra4``), which was stopped after 1 h 58 min to free the machine for
the complete run below; ``extra0`` took 96 minutes.

.. image:: rwv_top_route_3.png
   :alt: routed top after the ECO

Sign-off
--------

``signoff run signoff/rwv_top.toml --out build/rwv_top/signoff -j 12
--record``, every check and mode, on the ECO's layout. A first start at
``-j 8`` was stopped: it failed electrical and slack only on pending rows
that nothing failed under any more (scan_en slew, shift hold), and those
rows were removed. The second start's DRC waited 17 minutes for its merged
GDS.

The run ended::

  SIGNOFF OPEN rwv_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or note
   * - lock, design, size, structure, crossings, equiv, placement, antenna,
       grid, parasitics, electrical, slack, corners, clocks, constrained,
       exceptions, sdc, routing, lvs, macros, bench, coverage, rtl, power,
       gatesim, ir
     - pass
     - crossings 8 of 8, gatesim 20 of 20, electrical 19 of 19 (scan_mode
       and the lockup latch's net now pass), slack 36 of 36
   * - mutants
     - open (pending)
     - 24 of 30 against a bar of 26, control 17 of 20 (bar 14); the same six survive as
       in route 2's run
   * - drc, levels, goals
     - pass
     - drc 3 of 3 in 11,986 s, most of it the deck's latch-up part; the
       tool notes that density was not checked and that the partition and
       the SRAM are black boxes there; levels reads the partition's
       SIGNOFF PASS on the same GDS and RTL
   * - faults, record
     - not applicable
     - 18 figures written to runs/signoff.csv

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
   * - func, slow
     - +0.072
     - +0.406
   * - func, typical
     - +0.559
     - +0.225
   * - func, fast
     - +0.680
     - +0.068
   * - shift, slow
     - +16.496
     - +0.374
   * - shift, typical
     - +17.620
     - +0.206
   * - shift, fast
     - +18.266
     - +0.105

Worst slack of each mode and corner from sign-off's ``setup.rpt`` and
``hold.rpt``.

Own checks
----------

Each on this layout with sign-off's extraction of both levels (partition
route 4):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lane report, 128 capture flops
     - pass: slow +0.039 to +0.272 ns, rck insertion 0.571 to 0.600 ns;
       fast +0.033 to +0.118 ns
   * - flat timing
     - fail: clk_core arrivals spread 0.754 ns at the slow corner (limit
       0.7): top 4.527 to 5.046 ns, partitions 4.292 to 4.875 ns;
       insertion 5.046 ns (limit 5.1) passes; setup -0.053 ns on one hclk
       port path (``ahb_haddr[10]`` to ``u_ahb_regs.count_select[3]``),
       which sign-off reads at +0.042 ns on the top alone; fast corner:
       spread 0.310 ns, hold -0.004 ns at the scan input of
       ``u_fifo0.u_rd_gray_sync.q[2]`` (rck) inside each partition
   * - scan shift, 16 chains through the partitions
     - pass: 27,289 scan flops, 1,966 scan_clk cycles, no reset pin edge
       on 5,446 nets

Route 2 had the top's flops 0.52 ns early against the partitions' middle;
this run's later aim has them late: the top's latest flop (5.046 ns) sets
the spread against the partitions' earliest (4.292 ns). The hold miss inside
the partitions is 4 ps at a flop that passes by 0.017 ns in the partition's
own run, which is the gap between a block alone and the block inside the
top.

An experiment for the next run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scratch build (``build/rwv_top_r4``, not committed) took this run's
placement through the tree, routing, GDS and the same ECO stage with the
register aim 0.2 ns earlier (``insertion_margin`` 0.3 in a copy of
``cts_repair.tcl``). The flow's clock report read 0.726 ns of flat skew
after the tree and 0.736 ns after routing, and its stage check, which would
have stopped the run, was disabled in that copy: the report's model (the
view's tree path plus 0.35 ns of lag for the partitions, the top's
registers without the SDC's derates) read 0.590 ns on this run, where flat
timing reads 0.754 ns. On the scratch layout, sign-off (``--only
parasitics,slack,electrical,clocks``) passed all four and flat timing
read:

.. list-table::
   :header-rows: 1

   * - slow corner, late (ns)
     - this run
     - aim 0.2 ns earlier
   * - top
     - 4.527 to 5.046
     - 4.214 to 4.749
   * - partitions
     - 4.292 to 4.875
     - 4.307 to 4.833
   * - spread (limit 0.7)
     - 0.754
     - 0.619
   * - insertion (limit 5.1)
     - 5.046
     - 4.833
   * - worst port path setup
     - -0.053 (hclk)
     - -0.040 (clk_core, 3 paths into ``u_rewrite_queue.held``)

The fast-corner hold miss inside the partitions stays at -0.004 ns. The
next run takes the earlier aim, with the flow's clock model corrected so
that its stage check agrees with flat timing.

A probe with a stricter copy of the kit's antenna deck ran on this GDS
(klayout, 26 minutes, one thread). The copy is made at run time from the
kit's ``antenna.drc`` by the edit in the sign-off command's closing notes
for ihp-sg13g2 (``signoff help closing``), which say that the kit's deck
passes most antenna faults at a hardened block's edge because it counts a
diode or driver that only a higher metal joins; the copy is not committed. It
reported no violation. This probe is not part of ``make signoff`` and was
not seen to fail on a bad input.

Not run or not checked
----------------------

The hand-off targets were not run on this layout. The aim change above for
flat skew was not run.
