rwv_top routing, run 1
======================

This run takes the top from placement through scan, clock trees, routing,
fill and GDS, and then through sign-off. The partitions are read from a
snapshot of the last routed partition (abstract LEF, one Liberty view per
corner written in its own session, GDS), since the partition was being run
again at the same time. Its outline and pins did not change, so the routed
top stays valid, but its timing has to be read again with the new views.

The placement is that of run 2 of the placement record, run again with the
snapshot's views and with the lockup latches below. Placement gives 33,717
cells on a die of 9,273.60 x 1,674.12 um. The clock trees add 905 buffers
and delay cells (35,272 cells after the tree), and routing adds 455 antenna
diodes (35,734 cells, fill aside).

Scan
----

Top chain k still runs from ``scan_in[k]`` through chain k mod 4 of
partition k/4 and then through a segment of the top's own flops to
``scan_out[k]``. The last flop of every partition chain sits at the end of
the partition's own tree, about 2.4 ns behind its ``clk_core`` pin at the
slow corner, while the top's segment is on another tree (or on hclk). So
``stitch_scan.tcl`` now puts a lockup latch (``scan_lockup_<k>``,
``sg13g2_dllrq_1`` with ``RESET_B`` tied high) at every partition
``scan_out`` pin. The latch is open while the partition's clock is low, so
it holds the bit through the high phase whatever the skew between the two
trees. After the tree is built the latch hangs on the partition's own leg of
the trunk (see below), next to its pin.

.. list-table::
   :header-rows: 1

   * - chains
     - partition part
     - top segment
     - latch clocked by
   * - 0
     - ``u_group0`` chain 0
     - 190 AHB flops
     - ``u_group0`` leg
   * - 1 to 15
     - ``u_group<k/4>`` chain k mod 4
     - 249 or 250 core flops
     - ``u_group<k/4>`` leg

No segment mixes clock domains, and the segment's ordering still keeps a
synchronizer's first stage off the end of a chain. The 16 latches are
listed under ``[[allow]]`` in the sign-off configuration.

In shift mode the partition's own shift constraints clock ``scan_clk`` into
both its ``scan_clk`` and its ``clk_core`` pins as one clock. At the top,
``clk_core`` of every partition comes through ``u_core_clock_mux`` and the
trunk, and ``scan_clk`` of every partition through a copy of the same trunk
(``scan_clk_port_buffer`` and 16 more buffers at the same places), so both
pins see the same arrival in shift.

Clock trees
-----------

The partition view gives its flops 1.80 to 2.41 ns behind its ``clk_core``
pin at the slow corner and 0.87 to 1.21 ns at the fast corner (the min and
max clock tree paths of the views). The specification allows 5.1 ns from the
top's ``clk_core`` pin to any flop or macro and 0.7 ns of skew, measured
flat. So the four partition pins must arrive together, and the top's own
flops and banks must sit inside the partitions' spread, about 2.1 to 2.4 ns
after the pins at the slow corner.

The stock tree did not come close. It cloned the clock mux next to
``u_group3``, buffered every 100 um, and put the root of the mux's own net
at x = 2,526 um between the two copies, so the path from the pin ran west
and then back east to the mux. Its latency balancing then added 53 buffers::

  [INFO CTS-0011]  Clock net "clonenet_1_core_clk" for macros has 1 sinks.
  [INFO CTS-0098] Clock net "core_clk_regs"
  [INFO CTS-0102]  Path depth 20 - 21
  [INFO CTS-0036]  inserted 53 delay buffers
  u_group3/clk_core                        arrival  4.985 ns
  clk_core registers      3763 pins  min  7.123  mean  7.349  max  7.832 ns

The partition's flops were then 7.4 ns from the pin, well over 5.1 ns.

We now build the trunks ourselves in ``clock_trunk.tcl`` (``PRE_CTS_TCL``).
From the core mux a binary trunk of ``sg13g2_buf_16`` runs to the middle of
the partition row 30 um above the partitions, splits to the middle of each
pair, and splits again to each pin. Every leg has the same length (4.8 mm)
and the same 8 buffers, one every 800 um at most, so the legs match at both
corners. A second trunk of the same shape carries ``scan_clk`` to the
partitions' ``scan_clk`` pins. The mux's other load is a root buffer for the
top's own flops (``core_clock_registers``), and the AHB mux gets one too
(``ahb_clock_registers``). The tree builder is given only these two root
nets (``-clk_nets``), so it does not buffer the trunks again.
The queue banks leave the net before the tree is built, because the tree
builder would put them on one macro tree with the partitions.

``cts_repair.tcl`` (``POST_CTS_TCL``) then delays the register roots. The
top's flops are aimed 0.15 ns inside the latest partition flop, that is at
the partition pins' mean arrival plus 2.26 ns at the slow corner. Delay
gates take the coarse part and buffers the rest, one at a time with the
timing measured again. The AHB flops follow the core flops, because in
shift both trees carry ``scan_clk`` and the scan-out ports are timed from
one mean arrival. Each bank gets a buffer of its own from the core tree net
that puts its ``A_CLK`` about 0.2 ns ahead of the top's flops. The early
clock gives the read path time and eases hold on the bank inputs, which
have over 5 ns of setup slack. Timing repair follows, with the constraints
read again once the tree exists (``SKIP_CTS_REPAIR_TIMING`` and
``POST_CTS_TCL``), at both corners with a hold margin of 0.05 ns.

The clock nets are estimated and routed on Metal4 and Metal5. The first
try estimated them with the platform's clock wire, which is about four times
as resistive, and put the partition pins at 2.9 ns. ::

  core_clock: 5 delay cells, register mean 4.657 ns against 4.695
  ahb_clock: 7 delay cells, register mean 4.624 ns against 4.657
  u_rewrite_queue.u_queue_bank0.u_sram A_CLK from clknet_5_6_0_core_clock_registers

Flat insertion from ``clock_report.tcl`` (one corner per session; a
partition's flops are its pin's arrival plus the view's clock tree path).
The routed figures use the extracted parasitics of the final layout.

.. list-table::
   :header-rows: 1

   * - slow corner (ns)
     - stock tree
     - after the tree
     - routed
   * - partition pins
     - 4.93 to 4.99
     - 2.431 to 2.442
     - 2.121 to 2.177
   * - top core flops
     - 7.12 to 7.83
     - 4.721 to 4.845
     - 4.578 to 4.730
   * - queue banks
     - 7.11 to 7.14
     - 4.514 to 4.532
     - 4.371 to 4.445
   * - AHB flops
     - not balanced
     - 4.660 to 4.753
     - 4.631 to 4.688
   * - flat insertion
     - 7.83
     - 4.851
     - 4.730
   * - flat skew
     - 3.2
     - 0.621
     - 0.810
   * - queue bank clock offset
     - none
     - -0.230
     - -0.233

At the fast corner the routed top has a flat insertion of 2.278 ns, a skew
of 0.390 ns and a bank clock offset of -0.114 ns.

Routing made the trunks 0.28 ns faster than their estimate and the register
tree only 0.11 ns faster, so the top's flops ended 0.2 ns late against the
partitions' flops, and the flat skew came to 0.81 ns. ``clock_report.tcl``
fails the final stage on that::

  MISS 6_final slow flat skew 0.810 ns over 0.7 ns

``eco_clock.tcl`` tried to mend this on the routed database. It adds
``sg13g2_buf_8`` at the root of both partition trunks until the pins are
0.2 ns later by the estimate (three on each root, 2.437 to 2.722 ns), so
that the partitions' flops would span 4.24 to 4.85 ns around the top's 4.58
to 4.73 ns. It then routes the changed nets incrementally. The router
stopped once on a pin it could no longer reach, on a net that the ECO had
not touched::

  [ERROR DRT-1231] Pin u_rewrite_queue.u_queue_bank1.u_sram/A_DIN[0] does not have access point

With that net's wires removed the route ran on, but it ended with 65
shorts on Metal3 and Metal5, just above the top edges of ``u_group2`` and
``u_group1`` where the partition pin nets crowd. Routing the nets of every
cell that legalization had moved as well (61 nets) left 82. Both ECO
databases stay in the scratch folder, and sign-off reads the flow's own
database with the 0.81 ns skew. The better fix is in the tree step itself:
balance against routed trunk delays, or aim the register roots 0.2 ns
earlier, and run the back end again.

Global and detailed route
-------------------------

Before global routing, ``route_setup.tcl`` puts an ``sg13g2_antennanp``
beside each partition input and beside each gate that a partition drives
(407 diodes), since the partition's abstract carries no antenna values. The
layer adjustments are the partition's (0.5 on Metal2, 0.4 on Metal3 and
0.15 above). Global routing has no overflow::

  Metal2          759221         79588           10.48%             0 /  0 /  0
  Metal3         1162854        168928           14.53%             0 /  0 /  0
  Metal4         1486890         36931            2.48%             0 /  0 /  0
  Metal5         1551942        102887            6.63%             0 /  0 /  0
  Total          4960907        388334            7.83%             0 /  0 /  0

Repair at global route took setup from -1.464 ns (``u_ahb_regs.hrdata[29]``)
to -0.052 ns with one failing endpoint, and left hold at +0.051 ns. The
stock antenna repair at global route then took 30 of the stage's 37 minutes
(59, 29, 3 and 2 violations, with jumpers and diodes), because each of its
checks takes about five minutes on this die.

Detailed routing reached no violations at the 8th pass. Its antenna check
found 6 violations, 13 diodes went in, and the second route and check were
clean::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  Total wire length = 2481298 um.
  Total number of vias = 268265.

The GDS is merged from the routed database, the kit's cells, the queue
bank GDS and the partition's GDS from the snapshot.

Run time
--------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis to placement
     - 7
   * - clock tree and repair
     - 2
   * - global route (30 of it antenna repair)
     - 37
   * - detailed route with antenna repair
     - 33
   * - fill, final report, GDS
     - 2

Sign-off
--------

Sign-off ran on the flow's routed database, with the snapshot's views and
GDS (``-D partition_views=build/group_snapshot/abstract -D
partition_gds=build/group_snapshot/6_final.gds``), in two runs side by side:
every check but drc and lvs with three jobs, and drc and lvs with three
more. What had finished when this record was written:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - note
   * - lock, design, size
     - pass
     - cells inside the partitions are not counted
   * - equiv
     - pass
     - compared with ``scan_en`` = 0
   * - structure
     - fail, then mended
     - ``ahb_htrans[0]`` is an unread input; it is now listed under
       ``[[allow]]``, not yet run again
   * - lvs
     - error, 11 of 12 items
     - ``inside/rwv_group``: the snapshot's GDS has no sign-off run of its
       own and no SPICE netlist
   * - drc
     - running
     - 
   * - function, timing, layout, power and project checks
     - running
     - extraction and the six timing sessions had not ended after 80
       minutes on the shared machine

The LVS line::

  ERROR lvs          11 of 12 items passed, 1230 s
          error inside/rwv_group: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

What failed or was not checked
------------------------------

- The flat clock skew is 0.81 ns at the slow corner against the
  specification's 0.7 ns, and the ECO that would mend it did not route
  clean. Insertion (4.73 ns slow, 2.28 ns fast) and the fast corner's skew
  (0.39 ns) are within the limits.
- The final stage's own clock check fails on that skew, so its stamp is not
  recorded and ``make top-final`` runs the stage again.
- Timing, electrical, clocks, power, ir, routing, antenna, crossings,
  gatesim and the function checks had no result yet. The stricter antenna
  deck of the kit was not run on the GDS.
- The partition's GDS needs a sign-off run of its own (drc and lvs) before
  lvs and levels can pass at the top.
- Setup at global route was -0.052 ns on one endpoint
  (``u_rewrite_queue.held[9]``, from ``req_ready``); the routed figure comes
  from sign-off.
- The partition views are a snapshot. The top's timing, and the clock
  balance above, must be read again with the new views.
- Shift-mode hold got no repair of its own in the flow.

.. image:: rwv_top_route_1.png

The picture shows the routed top. The partitions are grey and the queue
banks blue. Clock tree cells are drawn enlarged in magenta: the register
trees fill the top logic's block, and the two partition trunks run in a row
of buffers along the partitions' top edges. Other flops are red or by unit
as in the placement record, and the other cells green.
