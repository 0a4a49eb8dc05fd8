rwv_top placement, run 1
========================

This is the first run of the top through synthesis, floorplan and placement,
with the four partitions as hardened macros. The partitions are taken from the
abstract of the placed partition (``make group-abstract``, estimated
parasitics and no clock tree), so every figure that crosses a partition edge is
an estimate. The RTL of the top changed several times during the work, and the
figures below are from the last snapshot that was placed. All timing is at the
slow corner (slow_1p08V_125C, 5% derate) with ideal clocks. The flow used four
threads, ABC_AREA = 1 and flat synthesis with the slang front end.

Die
---

The die follows from the partition outline, 2,248.32 x 1,134.00 um, and is
computed in ``flow/rwv_top/config.mk`` from the partition LEF:

.. list-table::
   :header-rows: 1

   * - direction
     - parts
     - um
   * - width
     - 4 partitions + 3 channels of 40 + 2 side strips of 80
     - 9,273.28, rounded up to 9,273.60
   * - height
     - south strip of 40 + partition 1,134 + north strip of 250
     - 1,424.00, rounded up to 1,424.22

The Lavender-RWV specification (section Floorplan) gives about 8,120 x 1,270 um
from a partition of 1,960 x 980 um. The partition came out about 15% larger in
both directions, and the top grows with it. The
partitions sit at multiples of 3.36 um, which lies on both the 0.48 um cell grid
and the 0.42 um grid of their Metal4 pins, so the channels are 39.84 um wide.

.. list-table::
   :header-rows: 1

   * - instance
     - lower left (um)
     - orientation
   * - u_group3, u_group2, u_group1, u_group0
     - 77.28, 2,365.44, 4,653.60, 6,941.76 at y = 41.58
     - R0
   * - u_rewrite_queue.u_queue_bank0.u_sram
     - 3,980.16, 1,205.82
     - R0, pins down
   * - u_rewrite_queue.u_queue_bank1.u_sram
     - 4,876.80, 1,205.82
     - R0, pins down

.. image:: rwv_top_place_1.png

The picture shows the partitions in grey, the queue banks in blue, the
keep-outs in the channels and side strips in tan, scan flops in red and other
cells in green. The top logic lies in the middle 4.8 mm of the north strip,
between and beside the banks, and the port buffers of the lanes and the
write-echo inputs sit in the south strip under the partition pins.

Size and utilization
--------------------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - buffers and inverters
     - flops
     - cell area (um2)
   * - synthesis (``1_2_yosys.v``, top logic only)
     - 25,164
     - 2,140 buffers
     - 3,412
     -
   * - placed (``3_place.odb``)
     - 29,908
     - 9,158
     - 3,412 scan flops
     - 457,940

Without buffers the synthesized top logic is 23,024 cells, within 1.5 times
the specification's 20,000, but more than twice the 10,000 estimated in the
Lavender-RWV specification (section Scan and size). The
placed cells fill 20.0% of the free core (core less macros and keep-outs,
2.29 mm2). Placement ran at a density of 0.60.

Timing
------

.. list-table::
   :header-rows: 1

   * - clock
     - worst setup slack (ns)
   * - clk_core
     - -11.541
   * - hclk
     - -2.026
   * - rck0 to rck3
     - -1.869 to -2.214

TNS is -5,052 ns over 1,041 failing endpoints. The worst hold slack is -0.280 ns,
before any hold repair. The stage target for clk_core was about -0.42 ns. It is
missed by the RTL, not by the floorplan. The worst path of each pair of units
(``build/rwv_top/reports/placed_timing.txt``):

::

  endpoints  slack   depth  worst path
         41 -11.541      25  u_allocator.stage_row_empty[7]$_DFF_PN1_/Q -> u_request_port.req_data[28]$_DFFE_PN0P_/D
         25 -11.399      35  u_ahb_regs.u_config_shadow.cfg_flight[3]$_DFFE_PN0P_/Q -> u_allocator.stage_row_empty[4]$_DFF_PN1_/D
        108 -11.387      25  u_allocator.stage_row_empty[7]$_DFF_PN1_/Q -> u_rewrite_queue.step_request[28]$_DFFE_PN0P_/D
        658 -11.175      33  u_allocator.stage_allowed[27]$_DFF_PN0_/Q -> u_allocator.slot_busy[104]$_DFFE_PN0P_/D
         26  -4.223      33  u_report_arbiter.count[0]$_DFF_PN0_/Q -> _43450_/D
         41  -3.629      33  u_report_arbiter.count[0]$_DFF_PN0_/Q -> u_report_arbiter.grant_age[0]$_DFFE_PN0P_/D
          9  -2.239      11  u_report_arbiter.grant_track[3]$_DFFE_PN0P_/Q -> u_error_counters.stage_fail[0]$_DFF_PN0_/D
         17  -2.214       5  scan_in[12] -> u_group3/scan_in[0]
          3  -2.026      16  ahb_haddr[0] -> u_ahb_regs.hrdata[5]$_DFF_PN0_/D
         17  -1.869       1  rd_data[16] -> u_group2/rd_data[0]
          9  -1.200      12  u_core_reset_sync.u_sync.q$_DFF_PN0_/Q -> u_allocator.stage_after_track[18]$_DFF_PN0_/RESET_B
         34  -0.493      19  u_rewrite_queue.bank_count[4]$_DFF_PN0_/Q -> u_rewrite_queue.u_queue_bank0.u_sram/A_ADDR[7]
          3  -0.057      11  req_ready -> u_rewrite_queue.flop_count[3]$_DFFE_PN0P_/D

The allocator's search and mark takes about 19.5 ns at the slow corner, more
than two core periods. The path runs from the staged row state through the
per-row first-free search, the earliest-row select and the mark of slot_busy,
and the same search result goes on combinationally through the queue bypass
into the request register (about 20 ns). The first allocator stage, which
adds the flight offset from the configuration shadow and compares the row
tags, is nearly as long (35 levels). Logic depth counts cells from the start
register to the end point, wire buffers included. The report arbiter (-4.2 ns,
33 levels) is an RTL path as well. These go back to the RTL, since sizing
cannot close them.

The AHB read (-2.0 ns) decodes the address from the port, which arrives 8.3 ns
into the 16.7 ns cycle, and goes through 16 levels to hrdata. It may close
with repair, since those cells lie right under the AHB pins. The lane paths
(-1.9 ns) end at the partition's setup arcs, which come from a partition
without a clock tree, so they will move once the partition has one.
scan_in[4g] is timed on rck<g> because chain 0 of each partition starts in its
capture flops, and the partition's view keeps that scan arc in the functional
mode. The reset recovery paths wait for the reset tree that timing repair
builds.

What changed on the way
-----------------------

The first placements ran on a stub outline of the partition (1,960 x 980 um,
pins from the interface document) and an earlier RTL, so the first column is
not from the same netlist:

.. list-table::
   :header-rows: 1

   * - item
     - first placement
     - this run
     - fix
   * - detailed placement
     - DPL-0036 on a flop left in a channel 385 um from the nearest row; 58
       cells left over the partitions by global placement
     - legal, largest move 206 um
     - ``-max_displacement {600 600}``, since the middle of a partition is
       570 um from the nearest row
   * - cells other than buffers under the partitions
     - 1,619 (allocator logic split 1.1 mm from its other half)
     - 0 (160 port buffers only)
     - the south strip is blocked for global placement, then opened, and each
       port buffer is put under its pin (``port_buffers.tcl``)
   * - width of the top logic
     - the whole 9 mm north strip at density 0.40
     - 4.8 mm in the middle at density 0.60
     - PLACE_DENSITY = 0.60
   * - bank read path (A_DOUT to read register)
     - -1.303 ns through eight wire buffers
     - +1.034 ns
     - read registers fixed under the A_DOUT pins (``place_read_registers.tcl``)
   * - channel width
     - 40.32 um (the check failed)
     - 39.84 um
     - partition x rounded down, not up

Checks
------

``make top-check`` (``flow/rwv_top/check_targets.tcl``) passes on this run::

  channels (um): 39.84 39.84 39.84
  south pins under their partition pins: 148 of 148
  utilization 20.0% of 2289020 um2 free core
  scan flops 3412, on chains 3412, plain flops 0
  check_targets: all targets met

It was seen to fail on the 40.32 um channels above, and on a copy of the placed
database with one partition moved 30 um, two lane pins swapped, a bank
mirrored and one scan input cut (46 misses, exit status 1).

``signoff run signoff/rwv_top.toml --early build/rwv_top/results/3_place.odb``
passes lock, sdc, constrained and exceptions in both modes (SIGNOFF PARTIAL).
The first early run failed sdc and constrained (no driver, load or port limits
for the scan and functional ports in shift, 5% derate on a partition view that
looked typical-only, scan_clk with no delay in the functional mode, rck with no
delay in shift). The SDC and ``signoff/rwv_top.toml`` were changed to the form
they have now.

Scan
----

All 3,412 top flops are scan flops (sg13g2_sdfrbpq). Chain k leaves partition
k/4 at its scan_out[k mod 4] and runs through 190 to 215 top flops, ordered by
location, to scan_out[k]. The AHB flops fill chain 0 and the core flops chains
1 to 15, so no top segment mixes clock branches. Still open: lockup latches
where a chain passes from the partition into the top segment and from one clock
branch to another, a flush simulation through every chain, the shift-mode view
of the partition (its view has no arcs on scan_clk), and hold repair of the
shift paths.

Not run
-------

Clock tree, timing repair, hold repair, global and detailed routing, the
shift mode beyond the early check, crossings, IR drop, antenna and the full
sign-off. The top grid (Metal1 rails, TopMetal1 up, TopMetal2 across, Metal5
over the banks, TopMetal2 vias onto the partitions' TopMetal1 pins) was built
but check_power_grid was not run on it.
