Lavender-RWV integration notes
==============================

``rwv_top`` goes into the chip as one hard block. It holds the four
``rwv_group`` partitions in a row along its south edge and the top logic,
with the two queue banks, in a strip along its north edge. The channel block
abuts the south edge and drives the readback lanes, the forwarded clocks and
the write-echo streams. The formatter's request port, the AHB-Lite register
port, the clocks, the resets and the scan ports are on the north edge. What
the ports do is specified in the Lavender-RWV interface document, and how the
sizes and margins were derived is in the Lavender-RWV specification. These
notes give what the chip needs to place, power, clock, time and test the
block.

The layout is that of the top's routing run 3 (``rwv_top_route_3``), built
on the partition's routing run 4 (``rwv_group_route_4``). Every figure below
names the run that made it. Figures marked as measured were read from the
layout databases of these runs, and timing figures in OpenSTA from both
levels' netlists with the sign-off extraction of these runs and the SDC's 5%
derates.

Placement
---------

The block is placed with its south edge against the channel block, and the
channel block's pin order fixes the order of the south pins (below). Measured
on ``rwv_top_route_3``, the die is 9,273.60 x 1,674.12 um, the rows start
10.08 um inside the west and east edges and 11.34 um inside the south and
north edges, and the partitions are placed unrotated, group 3 at the west,
with 39.84 um channels between them.

.. list-table:: Macros inside the block, measured on ``rwv_top_route_3``
   :header-rows: 1

   * - instance
     - x (um)
     - y (um)
     - orientation
   * - ``u_group3``
     - 77.28 to 2,325.60
     - 41.58 to 1,175.58
     - R0
   * - ``u_group2``
     - 2,365.44 to 4,613.76
     - 41.58 to 1,175.58
     - R0
   * - ``u_group1``
     - 4,653.60 to 6,901.92
     - 41.58 to 1,175.58
     - R0
   * - ``u_group0``
     - 6,941.76 to 9,190.08
     - 41.58 to 1,175.58
     - R0
   * - ``u_rewrite_queue.u_queue_bank0.u_sram``
     - 3,980.16 to 4,396.80
     - 1,455.30 to 1,646.64
     - R0
   * - ``u_rewrite_queue.u_queue_bank1.u_sram``
     - 4,876.80 to 5,293.44
     - 1,455.30 to 1,646.64
     - R0

Both levels route signals on Metal1 to Metal5. The partitions carry their
supply up to TopMetal1 and the top adds TopMetal2, so every layer of the stack
is taken inside the outline and the chip routes nothing over the block. The
abstract LEF is written with ``write_abstract_lef -bloat_occupied_layers``,
which blocks each used layer over the whole outline.

Pins
----

Every signal pin is on Metal4, 0.30 um wide and 1.00 um deep, at the die edge
and on the 0.42 um Metal4 track grid (``flow/rwv_top/place_pins.tcl``).

.. list-table:: Signal pins, measured on ``rwv_top_route_3``
   :header-rows: 1

   * - edge
     - pins
     - order, west to east
     - pitch
   * - south
     - 148, 37 for each group
     - groups 3, 2, 1, 0. Within group g: ``rd_data[t]`` and ``rd_valid[t]``
       for t = 8g+7 down to 8g+4, then ``rck<g>``, then the lanes of 8g+3
       down to 8g, then ``we<g>_data[15:0]``, ``we<g>_track[2:0]`` and
       ``we<g>_valid``, each bus from its highest bit
     - 8.40 um between lane and rck pins, 4.20 um between write-echo pins
   * - north
     - 167
     - ``clk_core``, ``rst_n``, ``hclk``, ``hresetn``, ``ahb_hsel``,
       ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``,
       ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``,
       ``req_valid``, ``req_ready``, ``req_data[39:0]``, ``scan_clk``,
       ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``,
       each bus from its highest bit
     - 2.10 um, centred on the edge, from ``clk_core`` at x = 4,461.24 um to
       ``scan_out[0]`` at x = 4,809.84 um

Each south pin sits directly under the partition pin that it feeds, so the
four groups repeat at the partition pitch of 2,288.16 um. The x positions are
pin centres.

.. list-table:: South pins of each group, x in um, measured on ``rwv_top_route_3``
   :header-rows: 1

   * - group
     - first lane pin, ``rd_data[8g+7]``
     - ``rck<g>``
     - last lane pin, ``rd_valid[8g]``
     - ``we<g>_data[15]``
     - ``we<g>_valid``
   * - 3
     - 117.18
     - 184.38
     - 251.58
     - 290.22
     - 370.02
   * - 2
     - 2,405.34
     - 2,472.54
     - 2,539.74
     - 2,578.38
     - 2,658.18
   * - 1
     - 4,693.50
     - 4,760.70
     - 4,827.90
     - 4,866.54
     - 4,946.34
   * - 0
     - 6,981.66
     - 7,048.86
     - 7,116.06
     - 7,154.70
     - 7,234.50

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``. Both are pins on
horizontal straps on TopMetal2, the uppermost metal of the kit, so the chip
grid joins them on TopMetal2. Inside, the top's grid has Metal1 rails,
vertical TopMetal1 straps (2.2 um wide, 75.6 um pitch) and the TopMetal2
straps across them. The partitions bring their own grid up to TopMetal1 pins,
and the TopMetal2 straps drop vias onto them. The queue banks are reached by
Metal5 straps over their Metal4 supply pins (``flow/rwv_top/pdn.tcl``).

.. list-table:: Supply pins, measured on ``rwv_top_route_3``
   :header-rows: 1

   * - net
     - straps
     - width
     - y of the lower edges
     - x extent
   * - ``VDD``
     - 28
     - 4.0 um
     - 16.00, then 59.34 to 1,619.34 at a 60 um pitch
     - 10.08 to 9,263.52 um, except the lowest strap, 60.38 to 9,210.18 um
   * - ``VSS``
     - 28
     - 4.0 um
     - 29.34 to 1,649.34 at a 60 um pitch
     - 10.08 to 9,263.52 um

The specification's static drop of 3% is shared out as 2% inside the
partition and 1% at the top, because the drops of the two levels add. Both
levels pass sign-off's ``ir`` check against those limits
(``rwv_group_route_4``, ``rwv_top_route_3``). That uses up the whole 3%, and
the repository leaves no share of it to the chip grid. Any drop in the chip's
own grid up to the straps comes on top. The drop figures themselves are not
recorded, only the pass.

In the bench's workload a partition takes 45.9 mW (``rwv_group_route_4``)
and the top's own cells and banks 225.6 mW (``rwv_top_route_3``). The block
as a whole therefore takes about 409 mW in that workload, the sum of the top
and four partitions.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - uncertainty, setup and hold
     - mode
   * - ``clk_core``
     - north
     - 8.333 ns (120 MHz)
     - 0.25 ns, 0.05 ns
     - func
   * - ``hclk``
     - north
     - 16.667 ns (60 MHz)
     - 0.5 ns
     - func
   * - ``rck0`` to ``rck3``
     - south, one per group
     - 10.0 ns (100 MHz), both edges used
     - 0.2 ns
     - func
   * - ``scan_clk``
     - north
     - 40.0 ns
     - 0.25 ns, 0.05 ns
     - shift

The three functional clocks are asynchronous to each other. Their crossings
are bounded by ``set_max_delay`` with a hold false path, and no clock groups
are declared.

``clk_core`` enters at the north pin and passes the scan mux
``u_core_clock_mux``. From there a balanced trunk of ``sg13g2_buf_16`` on
Metal4 and Metal5 runs along the north strip to the four partitions'
``clk_core`` pins, with the same length and the same buffers on every leg
(``flow/rwv_top/clock_trunk.tcl``). A second trunk of the same shape carries
``scan_clk`` to the partitions' ``scan_clk`` pins. The top's own registers
hang on a separate root, delayed so that they meet the partitions' flops.
``hclk`` passes ``u_ahb_clock_mux`` and a tree that follows the core flops,
since in shift both trees carry ``scan_clk``.

The chip's clock tree sees each clock pin as one sink with the block's own
tree behind it. The late arrivals from the pin are:

.. list-table:: Clock arrival behind the pin (ns), measured on ``rwv_top_route_3``
   :header-rows: 1

   * - clock, sinks
     - slow corner
     - fast corner
   * - ``clk_core``, the top's 3,749 flops and banks
     - 4.527 to 5.046
     - 1.929 to 2.210
   * - ``clk_core``, the partitions' 5,142 flops and banks each
     - 4.292 to 4.875
     - 1.925 to 2.235
   * - ``hclk``, the AHB flops
     - 4.871 to 4.916
     - 2.082 to 2.106
   * - ``scan_clk`` in shift, all 27,307 scan flops and banks
     - 2.736 to 5.411
     - 1.221 to 2.363

The lockup latches are left out, as in our flat timing check
(``scripts/flat_timing``), whose slow-corner ``clk_core`` figures in the run
record are the same. In shift the 32 capture flops of each partition take
``scan_clk`` through the rck muxes beside the partition's pins, and they make
the early end of the ``scan_clk`` range. The limits across the hierarchy are
5.1 ns of insertion and 0.7 ns of spread between any two ``clk_core`` sinks.
At the slow corner the spread is 0.754 ns and misses it (see "Status"). The
mean late arrival at the top's own ``clk_core`` sinks is 4.821 ns at the slow
corner and 2.067 ns at the fast corner, and at the AHB flops 4.882 ns and
2.093 ns.

Readback lanes and the channel block
------------------------------------

The lanes are double data rate and centre-aligned on their group's rck. At our
pins, ``rd_data`` and ``rd_valid`` must be stable for 1.1 ns on either side of
each rck edge. In the SDC this is an input delay of 1.1 ns (min) to 3.9 ns
(max) after both edges of ``rck<g>``, counted from the rck pin. The channel
block must meet that window at our pins with its own skew, its wiring and the
rck duty cycle included. The SDC gives rck the default waveform, high for the
first half of the period, and no duty-cycle limit is given beyond it.

Inside the block each rck pin reaches the 32 capture flops of its group
through the partition's rck mux and one or two buffers. The rck insertion
from the partition's rck pin must be at most 1.0 ns, and at each capture flop
the data arrival minus the rck arrival, both counted from our pins, must lie
within +/-0.4 ns. That window holds the block's own lane wiring and capture
tree only, and the board's skew and the channel's eye are outside it. Our
lane report (``doc/lane_report.rst``, from ``scripts/lane_report``) gives
every lane at both corners:

.. list-table:: Lane report on ``rwv_top_route_3``, 128 capture flops
   :header-rows: 1

   * - corner
     - data minus rck (ns)
     - rck insertion (ns)
   * - slow
     - +0.039 to +0.272
     - 0.571 to 0.600
   * - fast
     - +0.033 to +0.118
     - 0.235 to 0.245

The FIFO write side hangs on a deeper branch of the same rck, 1.728 ns from
the partition pin at the slow corner and 0.756 ns at the fast corner
(``rwv_group_route_4``, partition alone). rck may stop at any time, but the
rck domain leaves reset only on rck edges (see "Resets").

For chip timing we hand over a black box of the channel block, written by
``make handoff-channel`` into ``build/handoff/channel/``
(``flow/handoff/channel_model.py`` and ``flow/handoff/channel_view.tcl``). It
states the channel block's side of the budgets above and nothing more.

.. list-table:: Channel block views
   :header-rows: 1

   * - file
     - contents
   * - ``rwv_channel.v``
     - black-box module ``rwv_channel``: inputs ``clk_core`` and
       ``line_clk0`` to ``line_clk3``, outputs ``rck0`` to ``rck3``,
       ``rd_data[31:0]``, ``rd_valid[31:0]`` and the four write-echo ports
   * - ``rwv_channel_early.lib``, ``rwv_channel_late.lib``
     - ``rck<g>`` follows ``line_clk<g>`` with zero delay. The lanes of
       group g change at the early end (early view) or the late end (late
       view) of the lane window above after each edge of ``line_clk<g>``,
       and the write-echo outputs likewise at the ends of their budget
       (below) after the rising edge of ``clk_core``
   * - ``rwv_channel.lef``
     - an outline as wide as our die with its 148 pins directly under our
       south pins, on the same layer. Only those pins are known, so the
       height (``CHANNEL_HEIGHT``, 100 um) is a placeholder and the body is
       an obstruction on Metal1

Port budgets
------------

The functional SDC gives every input a driver of ``sg13g2_buf_4`` and every
output a load of 10 fF. The write-echo, request and AHB-Lite budgets count
from the mean clock arrival at the block's registers, not from the clock pin
(Lavender-RWV design review, finding R14), so the block's insertion does not
eat into them. A chip flop that launches into these ports or captures from
them must therefore be timed against that arrival, which "Clocks" gives for
the top's registers.

.. list-table:: Functional budgets (``constraints/rwv_top.func.sdc``)
   :header-rows: 1

   * - ports
     - clock
     - input delay, min to max
     - output delay, min to max
   * - write echo, ``we<g>_data``, ``we<g>_track``, ``we<g>_valid``
     - ``clk_core``
     - 0.0 to 3.3 ns
     -
   * - request port, ``req_ready`` in, ``req_valid`` and ``req_data`` out
     - ``clk_core``
     - 0.0 to 4.6 ns
     - 0.0 to 4.6 ns
   * - AHB-Lite, ``ahb_*``
     - ``hclk``
     - 0.0 to 8.3 ns
     - 0.0 to 8.3 ns
   * - scan ports, idle
     - ``rck<g>`` for ``scan_in[4g]``, ``hclk`` for ``scan_out[0]``,
       ``clk_core`` for the others
     - 0.0 to 2.0 ns
     - 0.0 to 2.0 ns

``rst_n`` and ``hresetn`` are asynchronous. Their paths are bounded by a max
delay of one period of their clock without clock latency, and hold is not
checked on them.

Sign-off times the top with the partitions as their Liberty views. Its worst
slack on ``rwv_top_route_3``, port paths included:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow corner
     - hold, fast corner
   * - func
     - +0.072 ns
     - +0.068 ns
   * - shift
     - +16.496 ns
     - +0.105 ns

Resets
------

Both resets are active low, assert asynchronously and release through a
two-stage synchronizer in each clock domain. Each can be applied alone or
both together. No port takes a transfer while the logic behind it is in
reset. During ``rst_n`` the AHB port still takes configuration writes, which
are sent to the core after the reset, and counter reads end with ERROR.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - first transfer after release
   * - ``rst_n``
     - 32 ``clk_core`` cycles (267 ns)
     - the partitions, scheduler, queue, counters and configuration shadows
     - write-echo words in the first ``clk_core`` cycle after the
       synchronized reset ends, two cycles after ``rst_n`` rises
   * - ``hresetn``
     - 16 ``hclk`` cycles (267 ns)
     - the AHB registers and the hclk side of both handshakes
     - an AHB transfer in the first ``hclk`` cycle after the synchronized
       reset ends, two cycles after ``hresetn`` rises

Each partition synchronizes ``rst_n`` into its rck domain itself. That
domain leaves reset on the second rising rck edge after ``rst_n`` rises, so
rck must run for the capture and FIFO write sides to start. After either
reset the whole configuration is sent to the core again. ``STATUS.CORE_RESET``
follows ``rst_n`` two to three hclk cycles late, so a counter read in the
first four hclk cycles after the core's reset ends can still end with ERROR.

Scan
----

Every flop of both levels is a scan flop. There are 16 chains at the top.
Chain k enters ``u_group<k/4>`` at its ``scan_in[k mod 4]``, runs through
that partition's chain, passes the lockup latch ``scan_lockup_<k>`` next to
the partition's ``scan_out`` pin, and ends in a segment of the top's own
flops at ``scan_out[k]``. The segment of chain 0 holds the AHB flops, and
those of chains 1 to 15 hold core flops, so no segment mixes domains.

.. list-table:: Chain lengths, measured on ``rwv_top_route_3`` and ``rwv_group_route_4``
   :header-rows: 1

   * - chains
     - partition part
     - top segment
     - flops
   * - 0
     - 1,460
     - 190
     - 1,650
   * - 1, 2
     - 1,460
     - 250
     - 1,710
   * - 5, 10
     - 1,460
     - 249
     - 1,709
   * - 4, 6, 8, 9, 12, 13, 14
     - 1,460
     - 250
     - 1,710
   * - 3, 7, 11
     - 1,458
     - 250
     - 1,708
   * - 15
     - 1,458
     - 249
     - 1,707

The 16 chains hold 27,289 scan flops. There are 20 lockup latches
(``sg13g2_dllrq_1`` with ``RESET_B`` tied high): one at each of the 16
partition exits, clocked by that partition's leg of the core trunk and open
while its clock is low, and one in chain 0 of each partition
(``scan_lockup_0``), where the chain passes from the rck capture flops to the
core flops. Our scan shift check (``scripts/scan_shift``) shifts through all
16 chains on ``rwv_top_route_3`` in 1,966 ``scan_clk`` cycles without an edge
on any reset pin.

To shift, ``scan_mode`` and ``scan_en`` are 1, ``rst_n`` and ``hresetn`` are
held high and ``rck0`` to ``rck3`` are held low. Every flop then runs on the
rising edge of ``scan_clk``, through the clock muxes at the top and the rck
muxes in the partitions, and each reset synchronizer passes its input
straight through, so that a shifted 0 clears no domain. The tester's budget
is 10.0 ns each way on ``scan_in`` and ``scan_out``, a quarter of the
``scan_clk`` period, and the functional ports are held still with the same
budget.

Modes and constraints
---------------------

The block has two modes, ``func`` and ``shift``, with one SDC each:

.. list-table::
   :header-rows: 1

   * - mode
     - top
     - partition
     - held by case analysis at the top
   * - func
     - ``constraints/rwv_top.func.sdc``
     - ``constraints/rwv_group.func.sdc``
     - ``scan_mode``, ``scan_en`` and ``scan_clk`` at 0
   * - shift
     - ``constraints/rwv_top.shift.sdc``
     - ``constraints/rwv_group.shift.sdc``
     - ``scan_mode``, ``scan_en``, ``rst_n`` and ``hresetn`` at 1, ``rck0``
       to ``rck3`` at 0

The partition's files also source ``constraints/rwv_group.common.tcl``
(derates, drivers and loads). ``make handoff`` copies each level's SDC next
to its views. The top's files time the partitions through their Liberty
views, so the partition's own SDC is needed only to time a partition alone.

To apply an SDC, read it after the netlist is linked and the parasitics are
read. Once the clock tree exists, set the Tcl variable ``clock_tree_built`` to
1 and read the SDC again with propagated clocks, so that the port budgets take
the mean clock arrival at the registers as their reference. Our flow does the
same after its tree. The SDC gets ``at_mean_arrival`` from the sign-off
command's SDC procedures (``source /opt/signoff/sdc.tcl``), so a chip flow without
that file must replace those lines. Two switches serve our own flow only.
``abstract_view`` set to 1 leaves the driving cells out, for the Liberty view
of the block. The environment variable ``RWV_SCAN_EN_FREE`` set to 1 leaves
``scan_en`` free in ``func``, so that repair sees the net, while sign-off
holds it at 0. At chip level the block's board-side drivers and loads give way
to the chip's nets, and the lane and write-echo budgets become paths from the
channel block's view.

Status and known limits
-----------------------

The partition is signed off (``SIGNOFF PASS``, ``rwv_group_route_4``). The
top is not. Its recorded sign-off run ended ``SIGNOFF OPEN`` with every check
passed except the mutants, 24 of 30 caught against a bar of 26
(``rwv_top_route_3``). Beside that, these are open on ``rwv_top_route_3``:

* The ``clk_core`` spread across the hierarchy misses its limit at the slow
  corner (above). A scratch layout with the top's registers aimed 0.2 ns
  earlier read 0.619 ns, and the next run takes that aim.
* Flat, the fast corner misses hold by 0.004 ns at the scan input of
  ``u_fifo0.u_rd_gray_sync.q[2]`` inside each partition, and the slow corner
  misses setup by 0.053 ns on one hclk port path, which sign-off reads at
  +0.042 ns on the top alone.
* The hand-off targets have not been run on this layout, so none of its
  views (GDS, LEF, Liberty, netlist, SPEF, channel views) has been written
  or checked yet.
* No SDC times capture in test (``scan_mode`` at 1 with ``scan_en`` at 0).

The specification's own limits, which the chip and the formatter must live
with:

* A report's age saturates at 15 cycles, so a request whose report waited
  longer carries a deadline later than its set's commit by the excess.
* Deadlines are kept modulo 2^24 ``clk_core`` cycles, so a request held for
  more than 2^23 cycles (69.9 ms) is misjudged.
* A request left in the request register while ``req_ready`` stays low for
  about 256 set times names a live set again. The formatter must discard a
  request for a set that it has already committed.
* A track whose valid bits stop exactly at a pair boundary closes no pair by
  time-out, so its dead-track count does not start and the sets written to it
  afterwards get no verdict.
