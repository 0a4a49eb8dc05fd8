rwv_top placement, run 2
========================

In run 1 the top logic had only a 250 um north strip, so global placement
spread it sideways into a band 4.8 mm long and about 230 um high, between and
beside the queue banks. The flops of the allocator covered 4.2 mm of that band,
those of the rewrite queue 3.5 mm and those of the report arbiter 4.6 mm. Every
path in the allocator crossed long wires. The worst clk_core path
(``stage_row_empty`` to ``req_data``, -11.54 ns) ran 8.5 mm from pin to pin.
On it, small gates drove loads 650 to 1,500 um away and took 1.5 to 2 ns
each. The high-fanout nets were buffered, but the buffers did not help much.
Each ``stage_allowed`` bit drove about 28 gates through 5 to 12 buffers, and
those gates were spread over 1.5 to 3.0 mm. In a strip that thin most wires
run east to west on Metal3 and Metal5, and the placer saw a weighted
congestion of 1.38.

This run makes the top logic one compact block under the north pins. Timing
is at the slow corner (slow_1p08V_125C, 5% derate) with ideal clocks and
placement parasitics, as in run 1. The partition views are the same abstract
(estimated parasitics, no clock tree), so every figure that crosses a
partition edge is still an estimate.

Fix
---

The north strip grows from 250 to 500 um. Only the die height changes:

.. list-table::
   :header-rows: 1

   * - direction
     - parts
     - um
   * - width
     - 4 partitions + 3 channels of 40 + 2 side strips of 80 (unchanged)
     - 9,273.60
   * - height
     - south strip of 40 + partition 1,134 + north strip of 500
     - 1,674.00, rounded up to 1,674.12

The die is 250 um taller, and its area goes from 13.21 to 15.52 mm2 (+17.5%).
The channels, the side strips and the row of partitions are the same as in
run 1. The queue banks still sit against the north edge on either side of the
middle, pins down.

The top logic goes into a block ``TOP_LOGIC_WIDTH`` = 2,400 um wide, centred
under the north pins. It spans the strip's rows from the partition tops
(y = 1,175.58) to the core edge (1,662.78), which gives 2,400 x 487 um. After
the banks and their halos (0.18 mm2) are taken out, 0.99 mm2 of rows remain,
and the 505,000 um2 of placed top logic fills them to 51%. No region is used
for this. ``place_macros.tcl`` puts a hard keep-out over the north strip on
each side of the block. ``global_place_done.tcl`` removes the two keep-outs
after global placement, so that later buffers can sit along the wires to the
outer partitions. A keep-out and not a fence serves here because buffers added by
repair and the clock tree join no group. Legalization would then have pushed
them out of a fence.

With the keep-outs, global placement pulls the buffers of the long wires
to the outer partitions into the block as well. Timing-driven placement put
those buffers in, but in the first try of this floorplan the last of them was
left to drive 3 to 5 mm alone. ``cfg_threshold[0]`` reached ``u_group3`` with
a 4.6 ns wire and a slew of 8.8 ns, and the stock ``repair_design`` found no
fault on it because the partition pins carry no limit.
``global_place_done.tcl`` now ends with ``repair_design -max_wire_length
1000``. On this run that inserted
255 buffers on 232 nets. A 1 mm hop with ``sg13g2_buf_8`` costs about 0.45 ns
at the slow corner.

Placement density stays at 0.60, and timing-driven and routability-driven
global placement stay on. ORFS runs ``remove_buffers`` before a timing-driven
placement. Here that finds nothing to remove (RSZ-0026, 0 buffers), because
synthesis drops its buffers and the scan chains are stitched only after global
placement.

Results
-------

The RTL of the top changed during the work. The first column is run 1. The
second uses the same netlist with the new floorplan (a 2,200 um block and no
long-wire repair). The last column is the RTL as it stands now, which adds
525 flops, with the final flow. All three are ``3_place.odb``.

.. list-table::
   :header-rows: 1

   * - item
     - run 1
     - new floorplan, run 1 RTL
     - final
   * - die (um)
     - 9,273.60 x 1,424.22
     - 9,273.60 x 1,674.12
     - 9,273.60 x 1,674.12
   * - cells (flops)
     - 29,908 (3,412)
     - 28,283 (3,412)
     - 33,759 (3,937)
   * - buffers and inverters
     - 9,158
     - 7,533
     - 8,545
   * - cell area (um2)
     - 457,940
     - 432,036
     - 505,098
   * - utilization of the free core
     - 20.0% of 2.29 mm2
     - 9.4% of 4.60 mm2
     - 11.0% of 4.60 mm2
   * - top nets: total length, over 1 mm
     - 2.63 m, 598
     - 1.55 m, 160
     - 1.87 m, 63
   * - placer's weighted congestion, tiles over
     - 1.38, 2.90%
     - 1.07, 1.12%
     - 1.09, 1.33%
   * - clk_core WNS (ns)
     - -11.541
     - -1.614
     - +0.465
   * - clk_core TNS (ns), endpoints
     - -4,937, 970
     - -13.8, 32
     - 0
   * - hclk WNS (ns)
     - -2.026
     - +4.170
     - +2.854
   * - rck0 to rck3 WNS (ns)
     - -1.869 to -2.214
     - -1.909 to -2.237
     - -1.873 to -2.187
   * - all clocks TNS (ns), endpoints
     - -5,052, 1,041
     - -125.0, 100
     - -110.8, 68
   * - worst hold (ns), before hold repair
     - -0.280
     - -0.392
     - -0.487

Net length is the half perimeter of every net between standard cells, with
clocks and nets to the ports and partitions left out. The clk_core TNS counts
the recovery paths of the reset. The unit spans shrink with the block. The
final run has the allocator's flops within 1.8 mm, those of the queue within
1.8 mm and those of the arbiter within 2.0 mm.

From ``build/rwv_top/reports/placed_timing.txt`` of the final run::

  clk_core  worst setup slack    0.465 ns
  hclk      worst setup slack    2.854 ns
  rck3      worst setup slack   -2.187 ns
  wns max -2.187, tns max -110.773, hold worst slack min -0.487
  failing setup endpoints 68

  endpoints  slack   depth  worst path
         17  -2.187       5  scan_in[12] -> u_group3/scan_in[0]
         17  -1.875       1  rd_data[8] -> u_group1/rd_data[0]
         17  -1.873       1  rd_data[0] -> u_group0/rd_data[0]
         17  -1.873       1  rd_data[16] -> u_group2/rd_data[0]

The closest clk_core paths of the final run:

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - depth
     - path
   * - +0.465
     - 8
     - ``req_ready`` to ``u_request_port.req_data[0]``
   * - +0.525
     - 10
     - ``req_ready`` to ``u_rewrite_queue.flop_count[0]``
   * - +0.858
     - 7
     - ``u_error_counters.fail_count[396]`` to ``scan_out[12]``
   * - +0.869
     - 34
     - ``u_rewrite_queue.step_request[32]`` to ``u_rewrite_queue.stage_late``
   * - +1.034
     - 0
     - bank 0 ``A_DOUT[5]`` to its read register

A global route of the final placement (Metal2 to Metal5, adjustment 0.3)
has no overflow. Its usage is 8.5% on Metal2 and 14.1% on Metal3.

``repair_timing -setup`` also ran on a copy of the final placement in a
scratch session (slow corner only, ideal clocks, placement parasitics, then
``detailed_placement``). The flow itself does not run it, since ORFS's place
stage ends with ``repair_design``, so these figures are only an estimate.
clk_core stayed at +0.457 ns. The lanes came to -1.70 ns and ``scan_in[12]`` to
-2.14 ns.

Alternatives
------------

Both alternatives were placed with the run 1 RTL, the 2,200 um block and no
long-wire repair. The first column below is the second column of the results
table.

.. list-table::
   :header-rows: 1

   * - item
     - chosen
     - no timing-driven placement
     - north strip of 400 um, block of 2,760 um
   * - die height (um)
     - 1,674.12
     - 1,674.12
     - 1,574.16
   * - clk_core WNS placed (ns)
     - -1.614
     - -9.804
     - -1.582
   * - clk_core after the repair estimate (ns), endpoints
     - -0.749, 9
     - not run
     - -0.892, 11
   * - placer's weighted congestion
     - 1.07
     - 1.07
     - 1.12

Without timing-driven placement the allocator's search is back at -9.8 ns,
so it stays on. The 400 um strip would save 0.93 mm2 of die. It lost 0.14 ns
after repair, and 37 allocator endpoints missed by up to 0.08 ns at
placement, so we kept 500 um while the RTL is still changing. With the new
RTL, a 2,200 um block filled completely and met clk_core by only +0.027 ns,
and the 2,400 um block gave +0.465 ns.

Checks
------

``make top-check`` passes on the final run::

  channels (um): 39.84 39.84 39.84
  south pins under their partition pins: 148 of 148
  utilization 11.0% of 4597569 um2 free core
  scan flops 3937, on chains 3937, plain flops 0
  top logic outside its block: 0 registers, 0 of 24608 other cells
  check_targets: all targets met

The new block check requires every register in the north strip to lie within
20 um of the block. At most 1% of the other logic may lie outside, and
buffers and tie cells may sit anywhere. The tie cells of the partitions'
``group_id`` pins sit next to those pins. On the run 1 database the check
fails with ``MISS 2117 registers outside the top logic's block`` and
``MISS 12001 logic cells outside the top logic's block`` (exit status 1).

``make top-early`` passes lock, sdc, constrained and exceptions in both modes
(SIGNOFF PARTIAL), on the placed database and on the synthesized netlist as
CI runs it.

What remains
------------

clk_core is met at placement, but only by 0.47 ns, and the clock tree has
yet to take its share. The closest paths and loads in the RTL are:

- ``req_ready`` arrives 4.6 ns into the cycle and goes through 8 to 13 levels
  into the request register and the queue's flop counters (+0.47 ns).
- The queue's ``step_request`` to ``stage_late`` path is 34 levels (+0.87 ns).
- ``u_report_arbiter.grant_track[0]`` drives 524 loads through a 10-level
  buffer tree spread over 1,061 x 408 um. A copy of the register for each
  group of counters would cut that tree.

The lane paths (-1.87 ns, one level) and ``scan_in[4g]`` (-2.19 ns) are not
floorplan paths. Both end on setup arcs of the partition view. For
``scan_in[12]`` the 2.0 ns input delay alone is beyond the 1.909 ns required
time. That is the falling edge at 5.0 ns, less the 0.2 ns uncertainty, the
1.64 ns that the view subtracts as macro clock-tree delay and its 1.25 ns
setup. The scan arc is active in the functional mode only because the
view cannot hold ``scan_en`` low. These paths close only with new partition
views, or with a decision on how scan inputs are timed in the functional mode.

The Lavender-RWV specification (section Floorplan) still gives a north strip
of about 250 um and a die of about 8,120 x 1,270 um, so it needs the outline
above.

Not run
-------

Clock tree, hold repair, detailed routing, the fast corner, the shift mode
beyond the early check, and the full sign-off. Timing repair was run only as
the scratch estimate above. The 400 um strip was tried only with the run 1
RTL.

.. image:: rwv_top_place_2.png

The picture shows the partitions in grey and the queue banks in blue. The
flops are drawn by unit: the allocator in orange, the rewrite queue in dark
blue, the report arbiter in purple and the other flops in red. The other
cells are green. The block lies under the north pins with the banks in its
top edge. The allocator fills its lower middle and east side, the queue sits
around and between the banks, and the arbiter lies along the partition tops.
The error counters and the AHB registers take the west side. The green dots
along the rest of the strip are repeaters on the wires to the outer
partitions.
