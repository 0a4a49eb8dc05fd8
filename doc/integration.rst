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

The layout is the ECO layout of the top's routing run 5
(``rwv_top_route_5``), built on the partition's routing run 5
(``rwv_group_route_5``). ``make signoff`` from an empty build at commit
a675d68 (``make_signoff_1``) rebuilt both layouts unchanged and signed
them off; its figures equal route 5's. Route 5 is route 4's routed database with the ECO
stage run again, which now also balances the scan trunk for test capture
(see "Clocks"): the same placed cells, two cells more at the scan trunk's
root, and 29 nets routed again against route 4's 24. See "Status and known
limits" for what is signed off. Every figure below names the run that made
it. Figures that were measured on route 4 are marked so. The ECO that made
route 5 differs from route 4's only at the scan trunk, and route 5's figures
that were measured again equal route 4's (flat ``clk_core`` timing) or are
named. ``handoff_1`` is the run that wrote and read back the hand-off views,
on route 4. Figures marked as measured were read from the layout databases
of these runs. Timing figures were taken in OpenSTA from both levels'
netlists with sign-off's extraction of these layouts, the platform's cell
Liberty and the SDC's 5% derates.

Placement
---------

The block is placed with its south edge against the channel block, and the
channel block's pin order fixes the order of the south pins (below). Measured
on ``rwv_top_route_4``, the die is 9,273.60 x 1,674.12 um. The rows start
10.08 um inside the west and east edges, 11.34 um above the south edge and
14.70 um below the north edge. The partitions are placed unrotated, group 3
at the west, with 39.84 um channels between them.

.. list-table:: Macros inside the block, measured on ``rwv_top_route_4``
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

Signals are routed on Metal2 to Metal5 at both levels, and TopMetal1 and
TopMetal2 carry no signal wire (sign-off's wire lengths by layer,
``rwv_group_route_5`` and ``rwv_top_route_4``). The partitions carry their
supply up to TopMetal1 and the top adds TopMetal2, so every layer of the stack
is taken inside the outline and the chip routes nothing over the block. The
top's abstract LEF, written with ``write_abstract_lef -bloat_occupied_layers``,
blocks all seven layers from x = 10.08 um to 9,263.52 um over the full height
(``handoff_1``). The 10.08 um strips along the west and east edges are left
open in the LEF, and the GDS has no metal in them, only NWell and pSD shapes
(measured on ``rwv_top_route_4``).

Pins
----

Every signal pin is on Metal4, 0.30 um wide and 1.00 um deep, at the die edge
and with its centre on the 0.42 um Metal4 track grid
(``flow/rwv_top/place_pins.tcl``). Pin count, order and positions were
measured on ``rwv_top_route_4`` and are the same as on route 3.

.. list-table:: Signal pins, measured on ``rwv_top_route_4``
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

Each south pin sits directly under the partition pin that it feeds (the
partition's ``rd_data[7]`` is at x = 39.90 um in its own frame, and 77.28 um
further east in the top's), so the four groups repeat at the partition pitch
of 2,288.16 um. The x positions are pin centres.

.. list-table:: South pins of each group, x in um, measured on ``rwv_top_route_4``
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
vertical TopMetal1 straps (2.2 um wide, 75.6 um pitch for each net, measured
on ``rwv_top_route_4``) and the TopMetal2 straps across them. The
partitions bring their own grid up to TopMetal1 pins (4.0 um wide, 75.6 um
pitch, measured on ``rwv_group_route_5``), and the TopMetal2 straps drop vias
onto them. The queue banks are reached by Metal5
straps over their Metal4 supply pins (``flow/rwv_top/pdn.tcl``).

.. list-table:: Supply pins, measured on ``rwv_top_route_4``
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
partition and 1% at the top, because the drops of the two levels add. The
limits use up the whole 3% and leave no share to the chip grid, so any drop
in the chip's own grid up to the straps comes on top of them. The drops
that sign-off's ``ir`` check reads are far below the limits:

.. list-table:: Static drop from sign-off's ``ir`` check
   :header-rows: 1

   * - level, run
     - ``VDD``
     - ``VSS``
     - limit
   * - partition, ``rwv_group_route_5``
     - 0.076% (0.92 mV)
     - 0.049% (0.58 mV)
     - 2%
   * - top, ``rwv_top_route_4`` (partial run)
     - 0.181% (2.18 mV)
     - 0.148% (1.78 mV)
     - 1%

Added up, the block drops 0.26% on ``VDD`` and 0.20% on ``VSS``. If the
chip's budget is set on these figures rather than on the limits, its grid
can take about 2.7% of the 3%.

In the bench's workload a partition takes 45.93 mW (``rwv_group_route_5``)
and the top's own cells and banks 225.5 mW (``rwv_top_route_4``), both from
sign-off's ``power`` check at the typical corner. The block as a whole
therefore takes about 409 mW in that workload, the sum of the top and four
partitions.

Clocks
------

.. list-table:: Clocks of the top's SDCs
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
``u_core_clock_mux``. From there a balanced trunk of ``sg13g2_buf_16`` runs
along the north strip to the four partitions' ``clk_core`` pins, with the
same length and the same buffers on every leg
(``flow/rwv_top/clock_trunk.tcl``). At the first buffer behind the
partitions' ``clk_core`` pins, groups 0 to 3 read 2.390, 2.447, 2.412 and
2.417 ns at the slow corner and 1.072 to 1.100 ns at the fast corner (late
arrivals, measured on ``rwv_top_route_4``). A second trunk of the same
shape carries ``scan_clk`` from a port buffer to the partitions' ``scan_clk``
pins. Since that trunk passes no clock mux, the ECO puts a copy of the core
clock mux (``eco_scan_clock_mux``, both data inputs on the scan clock, so
that it passes it in either mode) and a delay cell
(``eco_scan_clock_delay``) at its root. In a capture cycle of scan test the
partitions' ``scan_clk`` pins then see ``scan_clk`` at the same time as
their ``clk_core`` pins, +0.005 to +0.023 ns later at the fast corner and
-0.027 to +0.018 ns at the slow corner, where route 4 had them 0.33 to
0.35 ns and 0.87 to 0.91 ns early (ECO log of ``rwv_top_route_5``, on the
extraction of the routed database before the ECO). The top's own registers hang on a separate root,
delayed so that their mean meets the middle of the partitions' flops.
``hclk`` passes ``u_ahb_clock_mux`` and a tree whose root is delayed the
same way, since in shift both trees carry ``scan_clk``.

The chip's clock tree sees each clock pin as one sink with the block's own
tree behind it. The late arrivals from the pin are:

.. list-table:: Late clock arrival behind the pin (ns), measured on ``rwv_top_route_4``
   :header-rows: 1

   * - clock, sinks
     - slow corner
     - fast corner
   * - ``clk_core``, the top's 3,749 flops and banks
     - 4.374 to 4.718
     - 1.850 to 2.036
   * - ``clk_core``, the partitions' 5,142 flops and banks each
     - 4.376 to 4.792
     - 1.975 to 2.169
   * - ``hclk``, the 190 AHB flops
     - 4.606 to 4.654
     - 1.965 to 1.994
   * - ``scan_clk`` in shift, all 27,307 scan flops and banks
     - 2.667 to 5.151
     - 1.161 to 2.297

The lockup latches and clock gates are left out, as in our flat timing check
(``scripts/flat_timing``), and the ``clk_core`` figures are the same as that
check's in the run record. In shift the rck side of each partition (the
lane capture flops and the FIFO write sides, 700 flops) takes ``scan_clk``
through the rck mux beside the partition's pins. Those flops make the early
end of the ``scan_clk`` range.

The limits across the hierarchy are 5.1 ns of insertion and 0.7 ns of spread
between any two ``clk_core`` sinks. At the slow corner the insertion is
4.792 ns and the spread 0.418 ns late and 0.378 ns early, and at the fast
corner 2.169 ns and 0.319 ns, so both limits are met (``rwv_top_route_4``).

For the chip's clock balancing, the latency that matters is the mean arrival
at the block's registers. The top's own registers are aimed at the middle of
the partitions' flops, so their mean stands for the whole block. Midway
between early and late, it is 4.346 ns over the top's sinks and 4.356 ns
over every sink at the slow corner (measured on ``rwv_top_route_4``). The
port budgets (below) count from the same reference, which sign-off takes
midway between the early and late arrival and over the top's flops without
the banks.

.. list-table:: Mean clock arrival at the top's own registers (ns), ``rwv_top_route_4``
   :header-rows: 1

   * - clock
     - mean late arrival, slow
     - mean late arrival, fast
     - port reference, slow
     - port reference, fast
   * - ``clk_core``
     - 4.564
     - 1.951
     - 4.338
     - 1.854
   * - ``hclk``
     - 4.621
     - 1.981
     - 4.400
     - 1.886
   * - ``scan_clk``, shift
     - 4.925
     - 2.079
     - 4.682
     - 1.977

The mean late arrivals were measured over the top's flops and banks. The
port references are sign-off's figures from the partial run.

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

.. list-table:: Lane report on ``rwv_top_route_4``, 128 capture flops
   :header-rows: 1

   * - corner
     - data minus rck (ns)
     - rck insertion (ns)
   * - slow
     - +0.058 to +0.257
     - 0.565 to 0.593
   * - fast
     - +0.041 to +0.111
     - 0.231 to 0.241

The FIFO write sides hang on a deeper branch of the same rck. Their 632
flops sit 1.713 to 1.833 ns behind the partition's rck pin at the slow corner
and 0.718 to 0.770 ns at the fast corner (measured on ``rwv_group_route_5``,
partition alone, rising edge).
rck may stop at any time, but the rck domain leaves reset only on rck edges
(see "Resets").

For chip timing the hand-off has a black box of the channel block, written by
``make handoff-channel`` into ``build/handoff/channel/``
(``flow/handoff/channel_model.py`` and ``flow/handoff/channel_view.tcl``). It
states the channel block's side of the budgets above and nothing more.

.. list-table:: Channel block views (``handoff_1``)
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
     - an outline 9,273.60 um wide, as wide as our die, with its 148 pins on
       Metal4 directly under our south pins. Only those pins are known, so
       the height (``CHANNEL_HEIGHT``, 100 um) is a placeholder and the body
       is an obstruction on Metal1. The inputs ``clk_core`` and
       ``line_clk0`` to ``line_clk3`` have no pin

Port budgets
------------

The functional SDC gives every input a driver of ``sg13g2_buf_4`` and every
output a load of 10 fF. The write-echo, request and AHB-Lite budgets count
from the mean clock arrival at the block's registers, not from the clock pin
(Lavender-RWV design review, finding R14), so the block's insertion does not
eat into them. A chip flop that launches into these ports or captures from
them must therefore be timed against that arrival, the port reference that
"Clocks" gives for the top's registers.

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
slack on ``rwv_top_route_4``, port paths included, from the partial run:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow corner
     - hold, fast corner
   * - func
     - +0.038 ns
     - +0.066 ns
   * - shift
     - +16.397 ns
     - +0.087 ns

The least setup slack is on an AHB-Lite port path. Flat timing of both
levels in ``func`` passes at both corners (``rwv_top_route_4``). It reads
+0.038 ns of setup on the hclk port paths and +0.203 ns on ``clk_core`` at
the slow corner, and at the fast corner +0.051 ns of hold on ``clk_core`` and
+0.052 ns on rck inside the partitions.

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

.. list-table:: Chain lengths, measured on ``rwv_top_route_4`` and ``rwv_group_route_5``
   :header-rows: 1

   * - chains
     - partition part
     - top segment
     - flops
   * - 0
     - 1,460
     - 190
     - 1,650
   * - 1, 2, 4, 6, 8, 9, 12, 13, 14
     - 1,460
     - 250
     - 1,710
   * - 5, 10
     - 1,460
     - 249
     - 1,709
   * - 3, 7, 11
     - 1,458
     - 250
     - 1,708
   * - 15
     - 1,458
     - 249
     - 1,707

The 16 chains hold 27,289 scan flops, 5,838 in each partition and 3,937 in
the top. There are 20 lockup latches (``sg13g2_dllrq_1`` with ``RESET_B``
tied high). One sits at each of the 16 partition exits, clocked by that
partition's leg of the core trunk and open while its clock is low. The
other four are ``scan_lockup_0`` in chain 0 of each partition, where the
chain passes from the rck side to the core flops. Our scan shift check
(``scripts/scan_shift``) shifts through all 16 chains on ``rwv_top_route_4``
in 1,966 ``scan_clk`` cycles, with the first bit out of each chain after
exactly its length and no edge on any of the 5,451 reset nets.

To shift, ``scan_mode`` and ``scan_en`` are 1, ``rst_n`` and ``hresetn`` are
held high and ``rck0`` to ``rck3`` are held low. Every flop then runs on the
rising edge of ``scan_clk``, through the clock muxes at the top and the rck
muxes in the partitions, and each reset synchronizer passes its input
straight through, so that a shifted 0 clears no domain. The tester's budget
is 10.0 ns each way on ``scan_in`` and ``scan_out``, a quarter of the
``scan_clk`` period, and the functional ports are held still with the same
budget.

Flat timing of both levels under the shift SDC (measured on
``rwv_top_route_4`` with ``rwv_group_route_5``) reaches every scan flop,
the lane inputs and ``scan_in[4g]`` among them, and leaves no endpoint
unconstrained at the slow corner.

A capture cycle keeps ``scan_mode`` at 1 and drops ``scan_en`` to 0, so
that each flop takes its D input on ``scan_clk``. Paths that are crossings
in ``func`` are then live: the FIFO entries into the framers and the read
pointer into its synchronizer, between the rck side of each partition, on
its ``scan_clk`` pin, and the core side, on its ``clk_core`` pin.
``constraints/rwv_top.capture.sdc`` (the shift SDC with ``scan_en`` at 0)
times them, in our flat timing check alone, since the specification's modes
are ``func`` and ``shift``. On ``rwv_top_route_4`` capture missed hold by
0.465 ns (slow) and 0.326 ns (fast) on the framers' inputs, with the scan
trunk 0.87 to 0.91 ns early. On ``rwv_top_route_5``, with the scan trunk
balanced, it passes: no setup miss (+16.394 ns slow, +18.313 ns fast) and
hold +0.166 ns (slow) and +0.027 ns (fast) beyond the 0.05 ns hold
uncertainty. At the fast corner the least is from a FIFO entry into
``u_group2/u_framer7``, and the other way, read pointer into its
synchronizer, holds more than +0.05 ns. A tester that applies capture
cycles must hold ``scan_mode`` at 1 and ``rck0`` to ``rck3`` low, as in a
shift.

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

The partition's files source ``constraints/rwv_group.common.tcl`` (derates,
drivers and loads), and the hand-off copies of them carry that file inline.
The top's files time the partitions through their Liberty views, so the
partition's own SDC is needed only to time a partition alone.

To apply an SDC, read it after the netlist is linked and the parasitics are
read. Once the clock tree exists, set the Tcl variable ``clock_tree_built`` to
1 and read the SDC again with propagated clocks, so that the port budgets take
the mean clock arrival at the registers as their reference. Our flow and the
hand-off read-back do the same. Both levels' SDCs get ``at_mean_arrival``
from the sign-off command's SDC procedures (``source /opt/signoff/sdc.tcl``),
so a chip flow without that file must replace those lines by an input or
output delay against the port reference given in "Clocks". Two switches serve
our own flow only. ``abstract_view`` set to 1 leaves the driving cells out,
for the Liberty view of the block. The environment variable
``RWV_SCAN_EN_FREE`` set to 1 leaves ``scan_en`` free in ``func``, so that
repair sees the net, while sign-off holds it at 0. At chip level the block's
board-side drivers and loads give way to the chip's nets, and the lane and
write-echo budgets become paths from the channel block's view.

Hand-off views
--------------

``make handoff`` writes both levels and the channel block's black box into
``build/handoff``, with a ``SHA256SUMS`` over every file, and ``make
handoff-readback`` reads each file back in the tools. On these layouts the
read-back passed 21 of 21 steps (``handoff_2``; ``handoff_1`` did the same
on top route 4).

.. list-table:: Hand-off views, ``handoff_2``
   :header-rows: 1

   * - view
     - ``rwv_group``
     - ``rwv_top``
   * - layout
     - GDS of ``rwv_group_route_5``
     - GDS of ``rwv_top_route_5``, the partitions merged in
   * - abstract
     - LEF
     - LEF, 315 signal pins on Metal4, ``VDD`` and ``VSS`` on TopMetal2
   * - timing
     - Liberty at the slow, typ and fast corners
     - Liberty at the slow, typ and fast corners
   * - netlist and parasitics
     - Verilog, SPEF at the slow, typ and fast corners
     - Verilog, SPEF at the slow, typ and fast corners
   * - constraints
     - ``rwv_group.func.sdc``, ``rwv_group.shift.sdc``
     - ``rwv_top.func.sdc``, ``rwv_top.shift.sdc``

Each level's netlist and SPEF come from a sign-off extraction of its ECO
layout, one SPEF per corner, and read together they leave no loaded net
without parasitics. The netlist holds the antenna diodes that the SPEF
connects and leaves out the fill, decap and tap cells. The
hand-off files were compared with the sign-off runs that these notes quote. The
partition's netlist is byte for byte the export of its complete sign-off
run, and its slow and fast SPEF differ from that run's only in the date
line. The same holds for the top's netlist and its SPEF at all three
corners against its complete sign-off run on ``rwv_top_route_5``.

The read-back timed the top on the partition's views at every corner and in
both modes (``handoff_2``):

.. list-table:: ``rwv_top`` on the hand-off views (ns), ``handoff_2``
   :header-rows: 1

   * - corner and mode
     - setup
     - hold
     - unconstrained endpoints
   * - slow, func
     - +0.004
     - +0.326
     - 4
   * - slow, shift
     - +16.396
     - +0.293
     - 68
   * - fast, func
     - +0.678
     - +0.066
     - 4
   * - fast, shift
     - +18.308
     - +0.086
     - 68

The four in ``func`` are the partitions' ``rst_n`` pins, whose view has a
setup arc for the rising edge only, and their release is bounded by the
top's ``set_max_delay``. The 68 in ``shift`` are each partition's 16 lane
inputs and the ``scan_in`` of its chain 0. Their arcs in the view refer to
rck, which is held at 0 in ``shift``, so only flat timing reaches them.

The views have these known limits (``handoff_1``, and again in
``handoff_2``):

* The ``clk_core`` clock tree path arcs in the top's Liberty views do not
  bound the top's own registers. At the slow corner the view gives 2.23 to
  2.28 ns for the rising edge, while the registers sit 2.15 to 4.72 ns behind
  the pin on the same netlist and SPEF. The chip's tree must not be balanced
  on these arcs. Use the arrivals in "Clocks" instead.
* Every Liberty view, the partition's and the top's, gives ``VDD`` and
  ``VSS`` as plain input pins, not as ``pg_pin`` groups. A chip flow that
  checks pins against the netlist must leave them out.
* The channel block's LEF has pins for its 148 outputs only. Its clock
  inputs ``clk_core`` and ``line_clk0`` to ``line_clk3`` are in the stub and
  in the Liberty views but have no pin.
* The SDCs of both levels source the sign-off command's SDC procedures for
  ``at_mean_arrival`` (see "Modes and constraints").
* In the top's GDS, 188 cells that both the partition's GDS and the top's
  other sources define hold both definitions. In 186 of them the two are
  equal, so every shape is there twice. In ``RM_IHPSG13_1P_COLCTRL2`` and
  ``RSC_IHPSG13_CDLYX1`` the two SRAMs of the kit differ in one boundary box
  on a layer that the kit's layer map does not name.
* No power-aware netlist and no power view is handed off.

DRC, LVS and a check of the GDS against the netlist were not part of the
read-back, and the channel block's views have not been timed against the top.

Status and known limits
-----------------------

Both levels are signed off by ``make signoff`` from an empty build at
commit a675d68 (``make_signoff_1``): ``SIGNOFF PASS rwv_group: 29 passed``
and ``SIGNOFF PASS rwv_top: 30 passed``, each with its mutant bar and DRC
of the kit's main deck, and the project's own checks passed on the same
build. Neither run had the kit's extra DRC rule decks
(``decks.extra_rules = false``, as the release bars leave them out above
10,000 cells). On these layouts the partition passed them in its route 5
run; the top's latch-up deck has no result (see the README's status).
Runs of the same build with the release bars ended ``SIGNOFF PASS
rwv_group: 30 passed`` and ``SIGNOFF PASS rwv_top: 31 passed``; that build
is release 1.0 (Lavender-RWV release notes).

Release 1.2 is a new layout of the whole design from release 1.1's
functional changes with five mends (Lavender-RWV release notes). Release
1.3, the RTL in the tree, changes only the top's report buffers and has no
signed-off top layout yet, so the views and figures below are release
1.2's. Its pins, pin order, outlines and report format are release 1.0's,
so the integration figures of this document stay as they are but for the
scan chains and the clock figures of its views. The partition's four chains
hold 1,552, 1,552, 1,552 and 1,550 flops, and our scan shift check shifts
the 16 chains of the 1.2 top (release_1_2_signoff_2) in 2,065 ``scan_clk``
cycles, with the first bit out of each chain after exactly its length.

.. list-table:: Release 1.2 chain lengths, from our scan shift check on release_1_2_signoff_2
   :header-rows: 1

   * - chains
     - flops
   * - 0
     - 1,743
   * - 1, 6
     - 1,809
   * - 2, 4, 5, 8, 9, 10, 12, 13, 14
     - 1,808
   * - 11
     - 1,807
   * - 3, 7, 15
     - 1,806

The 16 chains of release 1.2 hold 28,858 scan flops. Our flat timing of the
1.2 layouts (release_1_2_signoff_2) reads a ``clk_core`` insertion of
4.813 ns and a spread of 0.533 ns late at the slow corner. Release 1.2's
limits differ from release 1.0's, listed below, in these points:

* The least setup slack of the 1.2 top is +0.085 ns at the slow corner, on
  the AHB-Lite port path from ``ahb_haddr[11]`` into
  ``u_ahb_regs.hrdata[27]``.
* Test capture holds +0.005 ns at the fast corner beyond the 0.05 ns
  uncertainty and +0.012 ns at the slow corner. The 1.2 partition's window
  for its ``scan_clk`` pin against its ``clk_core`` pin is about 0.07 ns
  wide at the fast corner, between its FIFO entries into the framers and
  its FIFO read pointer synchronizers; the top's ECO puts the four pins
  0.009 to 0.036 ns before their ``clk_core`` pins (fast). A chip that
  drives ``scan_clk`` to the partitions by another tree must keep each pin
  within that window.
* The partition's least hold slack is +0.051 ns in ``func`` and +0.052 ns
  in ``shift`` at the fast corner.

The known limits below are release 1.0's.

* The least setup slack of the top is +0.004 ns at the slow corner, on the
  AHB-Lite port path from ``ahb_haddr[10]`` into
  ``u_ahb_regs.write_threshold``, which carries six hold delay cells from
  the flow. It read +0.038 ns on route 4; the 0.034 ns went to the wiring
  that the ECO's detailed route left around that path and to the hclk
  reference register's arrival.
* Test capture is timed only by our flat check (see "Scan"). Its least hold
  slack is +0.027 ns at the fast corner beyond the 0.05 ns uncertainty, on
  the FIFO entries into ``u_group2/u_framer7``.
* The partition's least hold slack is in ``shift`` at the fast corner,
  +0.039 ns (``rwv_group_route_5``). Its ECO repaired hold in ``func`` with
  ``scan_en`` free, not at the shift mode's own clock arrivals.
* A stricter copy of the kit's antenna deck, which sign-off does not run,
  flags two gates next to queue bank 1's ``A_CLK`` pin at a cumulative
  ratio of 210.3 against 200, with no diode, on route 4 and on route 5
  alike. The sign-off command's guide "closing" (section ihp-sg13g2) gives
  that deck and lets a ratio of up to 220 stand.
* The hand-off views have the limits listed in "Hand-off views". Above all,
  the chip's clock tree must not be balanced on the ``clk_core`` arcs of the
  top's Liberty views.

The specification's own limits, which the chip and the formatter must live
with:

* A report's age saturates at 15 cycles, so a request whose report waited
  longer carries a deadline later than its set's commit by the excess.
* Deadlines are kept modulo 2^24 ``clk_core`` cycles, so a request held for
  more than 2^23 cycles (69.9 ms) is misjudged.
* A request left in the request register while ``req_ready`` stays low for
  about 256 set times names a live set again. The formatter must discard a
  request for a set that it has already committed.
* Two slot retirements of one track within a few cycles lose one missed
  pair. This needs an echo that skips set numbers just as its echo period
  runs out, and an assertion in the echo writer flags it.
