rwv_group placement, run 1
==========================

This is the first run of the partition through global and detailed placement
with the full RTL, scan inserted and the designed floorplan. It fixed the
partition outline for the top and gave the first placed timing. The RTL was
still changing during the run, so the flow was repeated on four snapshots of
it. The figures below are from the last one unless a table says otherwise.
Every run used FIFO_DEPTH = 8, ABC_AREA = 1, flat synthesis with the slang
front end, six threads, and the slow corner for all timing.

Cell count
----------

Counts are taken from the synthesis report (``synth_stat.txt``) before the
floorplan removes ABC's buffers. The first synthesis of the full RTL is the one
used to size the die.

.. list-table::
   :header-rows: 1

   * - RTL snapshot
     - cells
     - without buffers
     - buffers
     - flops
   * - first full RTL
     - 47,912
     - 37,485
     - 10,427
     - 5,721
   * - last (this record)
     - 42,862
     - 33,430
     - 9,432
     - 5,590

Both are far above the 16,000 cells that were planned for a partition, and the
FIFO depth can't close the gap. Each elastic FIFO holds 142 flops at depth 8,
of which 64 are storage, so going to 16 would add about 550 flops and their
clock gates and read muxes. Depth 8 is therefore the nearest accepted depth.
Most flops sit in the comparator (2,472 in the first snapshot), the echo writer
(1,442), the two syndrome engines (768 each, twice the planned 8 x 6 x 8 bits
per engine) and the verdict (555). The size limit of the partition (1.5 times
32,000 cells, buffers and ties aside) is met.

Floorplan
---------

The die is sized so that standard cells and banks fill 52% of the core with
the scan netlist, at an aspect ratio of 2:1. From the first synthesis:

* standard cells without ABC's buffers, about 594,000 um2
* scan replacement of 5,637 flops at 16.3 um2 each, about 92,000 um2
* four banks of 784.48 x 191.34 um, 600,410 um2
* core area (686,000 + 600,410) / 0.52 = 2,474,000 um2, which is 2,224 x 1,112 um at 2:1

On the placement grid (0.48 um sites, 3.78 um rows) this gives a core of
2,228.16 x 1,111.32 um (4,642 sites by 294 rows). With margins of 10.08 and
11.34 um the die is 2,248.32 x 1,134.00 um. That is 14% wider and taller than
the planned 1,960 x 980 um, because the logic is larger than planned.

The banks sit flush with the east edge of the core, 20 um apart, which leaves
a west column of 639 um free of macros. The lower row (u_bank0, u_bank1) is
mirrored with its pins up, 113 um above the core's south edge. The upper row
(u_bank2, u_bank3) is unmirrored with its pins down, 73 um below the north
edge. The central band between them is 542 um tall. The lanes and rck take the
south edge from x = 40 um at an 8.4 um pitch, followed by the write-echo pins
at 4.2 um. The north pins start at x = 40 um at 4.2 um, so every pin lies
above the west column.

.. list-table::
   :header-rows: 1

   * - stage
     - design area (um2)
     - utilization
   * - floorplan, before scan
     - 1,154,556
     - 46.6%
   * - floorplan, scan flops in
     - 1,245,839
     - 50.3%
   * - after placement and repair
     - 1,285,484
     - 51.9%

The last RTL snapshot lands at 50.3% instead of 52%. At 52% it would need a
core of 2,189 x 1,095 um. The outline stays, because the top is being
floorplanned around it; it is to be sized once more at RTL freeze.

.. image:: rwv_group_place_1.png
   :alt: placed partition, banks in two rows, cells in the west column and the central band

Scan
----

All 5,590 flops are sg13g2_sdfrbp_1 after the floorplan. The four chains hold
1,398, 1,398, 1,398 and 1,396 flops. Chain 0 starts with the rck flops and
passes to the core flops through one lockup latch (scan_lockup_0). No chain
ends on a synchronizer's first stage.

Placed timing
-------------

Timing was read with the committed functional SDC (scan_en at 0) at the slow
corner, with ideal clocks, 5% derates and the uncertainties, and placement
parasitics.

.. list-table::
   :header-rows: 1

   * - clock
     - after global placement WNS / TNS (ns)
     - after repair and detailed placement WNS / TNS (ns)
   * - clk_core
     - -0.324 / -3.04
     - -0.226 / -1.83
   * - rck
     - +0.050 / 0
     - +0.044 / 0
   * - scan_clk (shift)
     - +12.65 / 0
     - +13.51 / 0

The worst clk_core path runs from the framer's byte counter into the verdict's
age register, through the last-byte-pair compare, 23 cells deep::

  Startpoint: u_framer4.byte_index[1]$_DFF_PN0_
  Endpoint: u_verdict.g_track[4].age[1]$_DFFE_PN0P_
       5    0.874    0.874 ^ u_framer4.byte_index[1]$_DFF_PN0_/Q (sg13g2_sdfrbp_1)
       1    1.154    4.801 v _59883_/Y (sg13g2_nand4_1)
       1    0.233    7.941 v _78400_/X (sg13g2_a21o_1)
                    -0.368    7.715   library setup time
                    -0.226   slack (VIOLATED)

The earlier snapshots had other worst paths, which are worth a look by the RTL
authors too:

.. list-table::
   :header-rows: 1

   * - snapshot
     - start
     - end
     - depth
     - slack (ns)
   * - first
     - u_framer7.byte_index[0]
     - u_syndrome_a.state[324]
     - 37
     - -0.262
   * - second
     - u_framer3.bit_valid[0]
     - symbol_waiting[6]
     - 25
     - +0.050
   * - third
     - cfg_threshold[4]
     - u_verdict.older[11]
     - 12
     - -0.058

The rck paths are the lane inputs straight into the capture flops. With ideal
clocks they keep 0.04 ns, and the rck tree's insertion will be added to the
capture side after clock tree synthesis.

In the first run group_id had an ordinary 3.5 ns input budget, and its paths
into the framers' header checks set the worst slack. group_id is tied at the
top, so it is now bounded as a static input instead.

.. list-table::
   :header-rows: 1

   * - first snapshot, after placement
     - clk_core WNS (ns)
     - clk_core TNS (ns)
     - failing endpoints
   * - group_id with a 3.5 ns input budget
     - -2.430
     - -966
     - 1,091
   * - group_id bounded as static
     - -0.262
     - -22.9
     - 212

Checks
------

``make group-place`` ends with the placement checks in both modes and the
target checks. Both passed on the final database. Each check was also run once
on a damaged copy and failed as it should:

.. list-table::
   :header-rows: 1

   * - damage
     - reported
   * - a port name that matches nothing in the SDC
     - ``[WARNING STA-0366] port 'rpt_redy' not found``
   * - report outputs without output delays
     - ``There are 31 unconstrained endpoints``
   * - u_bank3 moved onto u_bank2
     - ``macros u_bank2.u_sram and u_bank3.u_sram overlap``
   * - one cell's VDD pin disconnected
     - ``supply pin _43816_/VDD is unconnected``
   * - u_bank0 turned to R0
     - ``macro u_bank0.u_sram in the lower row is R0, expected MX``
   * - MAX_ROUTING_LAYER set to TopMetal1
     - ``MAX_ROUTING_LAYER is not Metal5``
   * - a small test netlist in the full-size die
     - ``utilization at the floorplan is 36.1%, target 52%``

The first placement of that test netlist also showed that the cells added by
placement repair had no supply connections, so the flow now runs
``global_connect`` after detailed placement. The early sign-off run
(``make group-early``, on ``3_place.odb``) passed lock, sdc, constrained and
exceptions, with SIGNOFF PARTIAL. The top's testbench, run with the
partition's design description (``--only bench``), passed all six items with
the partition tested in place as u_group0 to u_group3.

The picture shows cell outlines in blue, the banks with their Metal4 supply
pins and Metal5 straps, and the TopMetal1 straps. The east end of the central
band stays nearly empty, since the logic gathers toward the west column and
the pins.

Run times on six threads were 40 s for synthesis, 30 s for the floorplan and
about 7 minutes for placement, of which 4 minutes is timing-driven global
placement.

Not run
-------

Clock tree synthesis, routing, hold repair and the fast corner were not run.
The crossings, equivalence and layout checks of sign-off need the final
database and were not run, so the names in the ``[[crossing]]`` entries are not
yet proved to match. The abstract views are written from the placed database
with ideal clocks, so their figures are estimates until the partition has a
clock tree.
