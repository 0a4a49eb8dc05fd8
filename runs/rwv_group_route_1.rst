rwv_group routing, run 1
========================

This run took the placed partition of run rwv_group placement 1 through the
clock tree, timing repair at both corners, global and detailed routing,
antenna repair and fill. It reached a clean detailed route. It did not reach
the final report or the GDS, because the framer RTL changed while the route
was finishing, and the whole flow was started again from synthesis as run 2.
Every step used six threads, CORNERS = slow fast with the banks' views at both
corners, a hold margin of 0.05 ns and a setup margin of 0.05 ns.

Clock tree
----------

The stock tree builder was tried first, with only the FIFO write sides moved
behind a buffer of their own. It traced rck from the port through both muxes
and balanced the capture flops against the deeper FIFO branch, so the rising
capture flops got 3.0 ns of insertion at the slow corner and the falling ones
a chain of 16 delay buffers from the south edge up to the fall mux. The lane
inputs then missed hold by 2.1 ns::

  u_lane_capture.data_fall[2]$_DFF_PN0_:
    u_rck_fall_mux.u_mux:sg13g2_mux2_2 @ (224, 653)
    u_rck_inv.u_inv:sg13g2_inv_2 @ (219, 646)
    ...
    delaybuf_29_rck:sg13g2_buf_16 @ (114, 45)
    rck (port)

  final | 0 | 875 | 0 | +1.0% | -2.108 | -60.486 | u_lane_capture.valid_fall[3]$_DFF_PN0_/D

The trace also showed the cause behind the balancing: the placer had put the
32 capture flops and both muxes in the west column, 360 to 650 um above the
rck pin, because their outputs feed the FIFO write sides.

The capture tree is therefore built by hand before the tree builder runs
(``flow/rwv_group/rck_capture.tcl``). The capture flops move to four rows
under their lanes at the south edge, with the lane input buffers below them
and the muxes above. Each mux drives two sg13g2_buf_8 of eight flops, and the
rest of rck_clk (221 pins) hangs behind rck_fifo_buffer. For the tree builder's
session only, rck is declared at that buffer's output, so it builds the FIFO
branch and leaves the capture nets alone. The SDC read after the tree puts rck
back on its port.

Insertion from the clock pin to the registers' clock pins, with placement
parasitics:

.. list-table::
   :header-rows: 1

   * - branch
     - pins
     - slow mean (ns)
     - slow spread (ns)
     - fast mean (ns)
     - fast spread (ns)
   * - clk_core registers
     - 4,890
     - 2.601
     - 0.357
     - 1.395
     - 0.260
   * - clk_core banks (A_CLK)
     - 4
     - 2.638
     - 0.147
     - 1.413
     - 0.073
   * - rck capture, rising edge
     - 16
     - 0.762
     - 0.011
     - 0.296
     - 0.011
   * - rck capture, falling edge
     - 16
     - 0.449
     - 0.001
     - 0.194
     - 0.002
   * - rck FIFO side
     - 669
     - 2.345
     - 0.144
     - 1.092
     - 0.111

The banks are clocked 0.037 ns after the registers' mean at the slow corner
and 0.018 ns after it at the fast one, so the read path gets no early clock.
It met setup without one, and the 0.3 ns that the specification allows is
kept in reserve. OpenROAD's ``report_clock_skew`` gives 1.29 ns for clk_core,
because it pairs a clock gate's pin with a flop. The spread over the
registers is the figure that counts here.

Timing repair after the tree, in ``POST_CTS_TCL`` with the SDC read again,
inserted 891 hold buffers and left setup at -0.02 ns (TNS -0.03 ns) and hold
at +0.05 ns.

Global and detailed route
-------------------------

Tracks follow the cell grid (0.48 um across, 0.42 um up) on Metal1 to Metal5,
except Metal4 across, which keeps 0.42 um for the partition's pins. The layer
adjustments are 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5.

.. list-table::
   :header-rows: 1

   * - layer
     - resources
     - demand
     - usage
     - overflow
   * - Metal2
     - 173,438
     - 80,191
     - 46.2%
     - 0
   * - Metal3
     - 340,479
     - 149,204
     - 43.8%
     - 0
   * - Metal4
     - 529,235
     - 103,100
     - 19.5%
     - 0
   * - Metal5
     - 575,114
     - 109,807
     - 19.1%
     - 0

Global-route parasitics showed 69 setup misses, the worst at -1.114 ns
(u_framer7.pair_set[2]). Repair resized 28 cells, added 3 buffers and 19 hold
buffers, and reached +0.052 ns against its 0.05 ns margin. After the
incremental reroute of the moved cells the stage ended at -0.02 ns (TNS
-0.02 ns) with hold at +0.05 ns. The 5% derates and the 0.25 ns uncertainty
are included.

Detailed routing went from 12,338 violations after the first pass to none in
the eighth, in 32 minutes with the two antenna rounds (9 diodes, then 1).
Fill placed 92,345 cells of sg13g2_fill_1 to _8, without decap. The design
area was 1,382,739 um2, 56% of the core with the banks.

.. image:: rwv_group_route_1.png
   :alt: routed partition, Metal5 over the central band, TopMetal1 straps, banks in two rows

The picture shows Metal2 in blue, Metal3 in red, Metal4 in green, Metal5 in
olive and the TopMetal1 straps in orange. Metal5 carries most of the long
east-west wiring across the band between the bank rows.

Sign-off timing on the routed database
--------------------------------------

Sign-off's timing checks (``--only timing``) were run on ``5_route.odb`` of
this run, before the final report. They disagreed with the flow by far more
than the usual margin::

  fail setup/func/slow_1p08V_125C: -1.6326 ns, u_echo_writer.tag_set[246]$_DFFE_PN0P_/Q
       to u_framer7.last_set[5]$_DFFE_PN0P_/D; 53 of 11618 endpoints miss, by 26.74 ns in all
  fail hold/func/slow_1p08V_125C: -0.25272 ns, u_echo_writer.write_data[62]$_DFF_PN0_/Q
       to u_bank1.u_sram/A_DIN[62]; 6 of 11546 endpoints miss
  fail hold/shift/slow_1p08V_125C: -1.2587 ns, u_lane_capture.valid_fall[5]$_DFF_PN0_/Q
       to u_lane_capture.valid_fall_held[5]$_DFF_PN0_/D; 161 of 11612 endpoints miss
  fail capacitance/func/fast_1p32V_m40C: u_bank2.u_sram/A_DOUT[38] 69.79 fF (at most 64)
  fail slew/func/slow_1p08V_125C: 9 pins over; worst _74352_/A 3.131 ns (at most 2.507)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
  error run: [[timing.offset]] u_lane_capture.data_rise matches no register

The setup path ends in a nand2_1 that drives 256 fF into one flop. Its net
has 823 um of Metal5 and 327 um of Metal4, and extraction gives it 230 fF at
the typical corner, where the platform's layer values give 126 fF. A fit over
2,990 routed nets gives 0.186 fF/um on Metal5 against the platform's 0.086,
while Metal2 to Metal4 agree within about 10%. The band's long wires run on
Metal5, so the flow under-estimated exactly the nets that set the worst
paths, and repair never saw their slew and capacitance.

The causes and the changes that went into the next run:

.. list-table::
   :header-rows: 1

   * - finding
     - cause
     - change
   * - setup, slew and capacitance
     - Metal5 capacitance half of extraction in the flow's estimates
     - ``layer_rc.tcl`` sets Metal5 to 0.186 fF/um and scales every layer by
       1.12 at the slow corner and 0.88 at the fast one, as sign-off's
       extraction does; sourced after the tree and before global route
   * - hold on the banks' inputs
     - the flow met it at +0.05 ns with its estimates; the 0.3 ns
       difference to extraction was not traced further
     - 0.4 ns of hold uncertainty on the banks' A_CLK pins for repair only
   * - hold in shift mode
     - in shift both rck muxes pass scan_clk, so the falling-edge capture flops
       launch on the FIFO side's edge, 1.6 ns ahead of it on the tree
     - ``shift_hold.tcl`` repairs hold with the shift SDC after the tree
   * - port_buffers
     - scan_clk and rck meet the muxes and the inverter directly
     - a buffer at each of the two pins
   * - the offset entry
     - register names carry the bit and a suffix
     - names written as ``u_lane_capture.data_rise[*`` and so on; the clocks
       check then found the 32 capture flops and passed port skew

The same check also found one clock pin at 152.84 ps of slew at the typical
corner (u_framer7.idle_cycles[0], limit 150 ps).

Not run
-------

The final report, the GDS, the abstract and the rest of sign-off were not run
on this database. The figures in the sections before the sign-off timing are
the flow's own estimates.
