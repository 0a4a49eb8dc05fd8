rwv_group routing, run 2
========================

This run took the partition from synthesis to GDS and through its first full
sign-off run. The framer RTL had changed after run 1, so synthesis,
floorplan and placement ran again (``make group-place``, passed). It carries
the changes that sign-off's timing on run 1 asked for: wire capacitance fitted
to extraction, hold margin at the banks' inputs, hold repair in shift mode, a
buffer at the rck and scan_clk pins, and smaller capture buffers
(sg13g2_buf_4) to lighten the rising mux.

Clock tree
----------

Insertion from the clock pin to the registers' clock pins after the tree,
with placement parasitics (``reports/clocks_4_cts_*.log``):

.. list-table::
   :header-rows: 1

   * - branch
     - pins
     - slow mean (ns)
     - slow spread (ns)
     - fast mean (ns)
     - fast spread (ns)
   * - clk_core registers
     - 5,138
     - 2.667
     - 0.472
     - 1.399
     - 0.304
   * - clk_core banks (A_CLK)
     - 4
     - 2.720
     - 0.151
     - 1.427
     - 0.076
   * - rck capture, rising edge
     - 16
     - 0.903
     - 0.010
     - 0.357
     - 0.010
   * - rck capture, falling edge
     - 16
     - 0.571
     - 0.001
     - 0.245
     - 0.001
   * - rck FIFO side
     - 669
     - 2.351
     - 0.144
     - 1.079
     - 0.104

The banks are clocked 0.053 ns (slow) and 0.028 ns (fast) after the
registers' mean, so the stated bank clock offset is zero within 0.06 ns, and
none of the 0.3 ns that the specification allows is used. The pin buffer
added 0.07 ns to the rising capture branch, and the smaller capture buffers
gave back nothing, so the rising capture flops sit at 0.90 ns, within the
1.0 ns limit but with little to spare. Returning to sg13g2_buf_8 capture
buffers is the first step if the extracted figure comes closer.

With the fitted capacitance the tree's timing showed what run 1 had hidden:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - cells added
   * - after the tree
     - -1.29 / -197.5
     - -1.03
     -
   * - repair, functional SDC
     - +0.01 / 0
     - +0.05
     - 17 buffers, 821 hold buffers, 98 resized
   * - hold repair, shift SDC
     - +12.73 (shift)
     - -1.32 to +0.05 (shift)
     - 71 hold buffers

Global route
------------

The first global route used the adjustments of run 1 (0.65 on Metal2, 0.5 on
Metal3). It had no overflow, but timing repair then found 339 setup misses
(worst -2.844 ns, u_framer5.pair_close), added 196 buffers and resized 331
cells, and the reroute of the moved cells stopped::

  global_route -end_incremental -congestion_report_file .../congestion_post_repair_timing.rpt
  [ERROR GRT-0116] Global routing finished with congestion.

With 0.5 on Metal2 and 0.4 on Metal3 the same step passed:

.. list-table::
   :header-rows: 1

   * - layer
     - resources
     - demand
     - usage
     - overflow
   * - Metal2
     - 267,843
     - 115,565
     - 43.2%
     - 0
   * - Metal3
     - 429,579
     - 179,726
     - 41.8%
     - 0
   * - Metal4
     - 529,235
     - 77,278
     - 14.6%
     - 0
   * - Metal5
     - 575,114
     - 89,796
     - 15.6%
     - 0

Repair at global route started from -3.375 ns (240 endpoints, TNS -151.9 ns)
and added 144 buffers, 252 resized cells and 38 hold buffers. The stage ended
at -0.19 ns (TNS -0.46 ns) with hold at +0.04 ns. Antenna repair before
detailed routing inserted 109 diodes for 107 violations.

Detailed route
--------------

The first detailed route came down from 15,531 violations to 3 by the
seventh pass and then stayed there. Each stubborn-tile pass took about four
minutes without moving them, so it was stopped in the eleventh pass. All
three markers sit at one place on Metal2, between a clock root net and two
signal nets::

  violation type: Metal Spacing
      srcs: net:_03151_ net:clknet_0_u_syndrome_b.g_track\[6\].track_clk
      bbox = (1223.6200, 481.7200) - (1223.9000, 481.7800) on Layer Metal2
  violation type: Short
      srcs: net:_21862_ net:clknet_0_u_syndrome_b.g_track\[6\].track_clk
      bbox = (1223.9000, 480.7550) - (1224.1000, 481.0450) on Layer Metal2

The tree builder gives its root nets double spacing, which the router could
not meet next to those pins. ``detail_route_setup.tcl`` now clears the
non-default rule on all clock nets (306) before detailed routing, and the
route stops after ten passes (``DETAILED_ROUTE_END_ITERATION``), so that a
marker that doesn't move costs no more than that.

The second detailed route came down from 14,342 violations to none in the
seventh pass. Three antenna rounds followed (14 violations and 18 diodes,
then one diode twice), each rerouted to zero markers, and the final
``check_antennas`` found nothing. Detailed routing took 34 minutes on six
threads. Fill placed plain sg13g2_fill cells only. The flow's final report,
with the extracted SPEF at nominal RC and the slow corner, gave setup WNS
0.00 and TNS 0.00 ns (worst slack +0.36 ns), and a design area of
1,426,223 um2, 58% of the core with the banks.

.. image:: rwv_group_route_2.png
   :alt: routed partition, Metal5 over the central band, TopMetal1 straps, banks in two rows

The picture uses the colours of run 1. The wiring is denser in the west
column, where the FIFO read sides and the framers sit, and Metal5 carries
the long wires across the band.

Insertion with the extracted parasitics of the final layout:

.. list-table::
   :header-rows: 1

   * - branch
     - slow mean (ns)
     - slow spread (ns)
     - fast mean (ns)
     - fast spread (ns)
   * - clk_core registers
     - 2.354
     - 0.534
     - 1.097
     - 0.317
   * - clk_core banks (A_CLK)
     - 2.398
     - 0.149
     - 1.125
     - 0.071
   * - rck capture, rising edge
     - 0.853
     - 0.007
     - 0.350
     - 0.006
   * - rck capture, falling edge
     - 0.564
     - 0.001
     - 0.240
     - 0.002
   * - rck FIFO side
     - 2.191
     - 0.209
     - 0.961
     - 0.086

The bank clock offset is +0.044 ns (slow) and +0.028 ns (fast), that is, the
banks are clocked with the registers. The abstract for the top was written
again from ``6_final.odb`` with its SPEF, one corner per session, into
``build/rwv_group/abstract/``. ``abstract.tcl`` now takes the routed
database by default once it exists (``ABSTRACT_SOURCE=3_place`` gives the
placed estimate).

Sign-off
--------

Sign-off ran on ``6_final.odb`` and ``6_final.gds`` with every group except
the benches (``--only design,project,logic,layout,decks,timing``). The bench,
coverage and mutant runs had been made earlier the same day on the RTL before
the last framer change, and gatesim was not run, because each takes 20 to 50
minutes.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or first failure
   * - lock, design, size, structure, crossings, equiv, placement, grid,
       macros, antenna, routing, parasitics, corners, constrained,
       exceptions, sdc
     - pass
     -
   * - slack
     - fail
     - setup/func/slow -0.140 ns, 21 endpoints, TNS -1.74 ns; hold passes in
       both modes at every corner
   * - electrical
     - fail
     - slew 0.701 ns at u_bank1 A_DIN[3] (limit 0.595); 318 fF at
       output1177/X (300); 73.5 fF at u_bank2 A_DOUT[43] (64); fanout 16 at
       two gated-tree roots (8)
   * - clocks
     - fail
     - clock-pin slew 159 ps at typical on 2 pins (150); port skew passes,
       with the 32 capture flops listed as offset
   * - bench, coverage, mutants (earlier run, older RTL)
     - pass, fail, fail
     - branches 88.94% (90); mutants 70% (85) and 55% (70)

Against run 1's sign-off timing, the fitted capacitance and the extra repair
moved setup from -1.633 to -0.140 ns and the failing endpoints from 53 to 21,
removed every hold miss (from 161 in shift and 13 at the banks), and cleared
port_buffers and the offset entry. Every failure is listed in
``signoff/pending`` with its figure.

Where the fixes lie:

* setup: the last misses start at flops that drive 150 fF of Metal5. A
  setup margin at global route above the 0.05 ns used here, or registers
  placed nearer their loads in the band, is the next step.
* bank input slew: ``repair_design`` after the hold repair in
  ``cts_repair.tcl``, or delay buffers with a stronger output on those pins.
* fanout and clock slew at the gated roots: split the two root nets after
  the tree (``insert_buffer -load_pins`` with half the loads each).
* A_DOUT[43] and the output buffer: a capacitance margin in repair at global
  route.

Not run or not finished
-----------------------

The bench's description (``designs/rwv_group.json``) gained new runs while
this route was running. Its synthesis stamp hashed the whole file, so every
stage became stale, and detailed route, fill, final report and GDS were run
with the ORFS targets directly on the existing global route rather than
through ``make group-final``. The stamp now hashes only the top, the files
and the include folders of the description. The next ``make group-final``
rebuilds everything once from synthesis.

drc, lvs, rtl, power, ir and the project checks (levels, goals, faults,
record) were still running when this record was written, and gatesim was not
run. The routed insertion figures rest on the final SPEF, read at both
corners without the 1.12 and 0.88 factors that sign-off applies.
