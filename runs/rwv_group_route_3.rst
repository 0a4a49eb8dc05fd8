rwv_group routing, run 3
========================

This run took the partition from synthesis to GDS again, after the framer
RTL changed, and through a complete sign-off run. It carries a fix for each
miss of run 2's sign-off: setup at the slow corner, the slew at a bank input,
two capacitance limits, and the fanout and clock slew of two gated trees.
Every stage ran through ``make`` on six threads.

What run 2 missed, and why
--------------------------

Setup
~~~~~

Run 2 signed off at -0.140 ns on 21 endpoints. The worst path starts at a
flop that drives the clock-gate enables of both syndrome units::

  Fanout       Cap      Slew     Delay      Time   Description
       7  147.2885    0.9316    0.9519    3.4460 ^ symbol_update[2]$_DFF_PN0_/Q (sg13g2_sdfrbp_1)
       8  145.3501    1.8498    1.5809    5.5729 ^ _47626_/Y (sg13g2_nor2_1)
       8   92.2336    1.3476    1.0627    9.7019 ^ _72847_/Y (sg13g2_xnor2_1)
                                          -0.1404   slack (VIOLATED)

The same path, timed on run 2's routed database with the flow's
placement estimate, read +0.689 ns. The capacitances differ by 4 to 25%,
but with edges of 1.3 to 1.85 ns the delays grow much faster than that: the
nets were never repaired, since Liberty allows 2.5 ns. Part of the rest is
skew, because the gated syndrome flops are clocked 0.42 ns before the launch
flop.

The estimate missed worst on nets that cross a bank. Among the 712 nets with
more than 0.1 pF of extracted capacitance, the placement estimate read 0.90
of the extracted value in the median for nets of 0.10 to 0.15 pF, 1.14 for
0.15 to 0.25 pF, and 2.69 for the 37 nets above 0.25 pF. One of them,
net12550, runs from (1157, 338) above bank 0 to (1159, 108) below it. Its
pins are 230 um apart, and it was routed with 1,406 um of wire around the
west end of the bank row (0.291 pF against 0.048 pF estimated). The first
placement of this run showed the cause: 3,518 cells in the strips between
the banks and the south and north edges, and 288 nets that cross a bank row.
In run 2 the estimate of the tree's repair met setup, and global route then
started at -3.375 ns on 240 endpoints.

Electrical limits and clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* u_bank1 A_DIN[3], 0.701 ns against 0.595 ns: the delay cells of hold
  repair drive the bank inputs, and no slew repair followed any hold repair.
* output1177/X, 318 fF against 300 fF: the placer leaves the buffer of a
  report output next to the verdict registers. In this run's first tree,
  output1146 for rpt_age[0] sat at (699, 816) with its pin at (178, 1133),
  and the report outputs reached 0.93 ns of slew, which repair left alone.
* u_bank2 A_DOUT[43], 73.5 fF against 64 fF: a bank read register placed
  away from its bank, estimated 5 to 15% low.
* fanout 16 on clkbuf_0 of two gated trees: for a net of 71 sinks the tree
  builder makes an H-tree of depth 2 and buffers only its root, which then
  drives all 16 leaf buffers. The 159 ps clock slew at the typical corner
  was on leaves of the same trees.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - miss
     - fix
     - file
   * - setup, nets around the banks
     - soft placement blockages over the strips between the banks and the
       south and north edges
     - ``macros.tcl``
   * - setup, slow edges
     - a transition limit of 0.75 ns for repair in the flow's sessions only,
       from the placement resize onwards
     - ``slew_limit.tcl``, ``cts_repair.tcl``, ``route_setup.tcl``
   * - setup, margin
     - repair after the tree to 0.3 ns, and a second pass at global route to
       0.25 ns (the stage's own repair uses 0.1 ns)
     - ``cts_repair.tcl``, ``route_repair.tcl``, ``config.mk``
   * - bank input slew
     - ``repair_design`` after each hold repair: after the tree, after shift
       hold repair and at the end of global route
     - ``cts_repair.tcl``, ``shift_hold.tcl``, ``route_repair.tcl``
   * - capacitance
     - port buffers moved into the row at their pins before repair after the
       tree, and a capacitance margin of 20% in ``repair_design``
     - ``port_buffers.tcl``, ``config.mk``
   * - clock fanout and slew
     - every clock net with more than 8 loads, or a register clock pin above
       0.2 ns at a corner behind a buffer, is split by a copy of its driver
     - ``clock_fanout.tcl``

``check_targets.tcl`` now fails a placement with more than 50 cells beside
the banks' outer edges. Against the first placement of this run it reported
``3518 cells between the banks and the south or north edge, at most 50``.

The blockages are soft, so that repair and the tree may still put cells
there. The placer honoured them:

.. list-table::
   :header-rows: 1

   * - placement
     - cells beside the banks' outer edges
     - nets across a bank row
     - utilization
   * - first of this run, no blockages
     - 3,518
     - 288
     - 53.3%
   * - with blockages
     - 3
     - 4
     - 53.6%

Scan chain and a second placement
---------------------------------

The first routed layout of this run failed sign-off's crossings check,
which it had passed in run 2::

  fail synchroniser/u_fifo*.wr_gray*: u_fifo3.rd_gray[0] to u_fifo3.u_rd_gray_sync.stage1[0]:
  stage 1 of 2 (u_fifo3.u_rd_gray_sync.stage1[0]) must feed one flip-flop of its own clock
  and nothing else, and feeds scan_lockup_0, u_fifo3.u_rd_gray_sync.q[0]

``scan_stitch.tcl`` kept the end of every chain off a synchronizer's first
stage, but not the last rck flop of chain 0, which feeds the lockup latch,
and the new placement put a first stage there. The stitch now treats that
segment end the same way, and ``check_targets.tcl`` fails a chain whose
lockup latch is fed by a first stage. Against the first placement it
reported::

  chain 0 feeds its lockup latch from a synchronizer's first stage (u_fifo3.u_rd_gray_sync.stage1\[0\]$_DFF_PN0_)

Placement, the tree and both routes were then run again. Sign-off of the
first layout was stopped once it had shown this. Up to that point it gave
setup +0.320 ns at the slow corner, hold +0.033 ns at the fast one and no
electrical miss. All figures below are from the second layout, which is the
partition's final one.

Clock tree
----------

No gated root had more than 8 loads this time. ``clock_fanout.tcl`` split
one leaf of u_echo_writer.u_write_gate.gclk twice, whose clock pins read
0.223 and then 0.210 ns at the slow corner. Against run 2's routed database
the same count finds the two roots of 16 loads that sign-off reported, and
none on this run's.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - cells added
   * - after the tree, port buffers at their pins
     - -1.97 / -87.98
     - -1.22
     - 2 clock buffers
   * - repair, functional SDC
     - -0.08 / -0.11
     - -0.20
     - 232 buffers, 1,064 hold buffers, 141 resized
   * - hold repair, shift SDC
     - +14.54 (shift)
     - -0.79 to +0.05 (shift)
     - 131 hold buffers

The repair after the tree missed its 0.3 ns by 0.38 ns, and the last slew
repair cost hold 0.25 ns, both of which global route repaired. Moving the
port buffers costs setup on the report outputs at first (the registers then
drive the whole wire), which repair recovers by buffering inside the
partition.

Insertion with the extracted parasitics of the final layout
(``reports/clocks_6_final_*.log``):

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
     - 2.313
     - 0.348
     - 1.080
     - 0.174
   * - clk_core banks (A_CLK)
     - 4
     - 2.339
     - 0.036
     - 1.095
     - 0.042
   * - rck capture, rising edge
     - 16
     - 0.777
     - 0.013
     - 0.324
     - 0.008
   * - rck capture, falling edge
     - 16
     - 0.555
     - 0.007
     - 0.237
     - 0.004
   * - rck FIFO side
     - 669
     - 1.828
     - 0.084
     - 0.796
     - 0.045

The banks are clocked 0.026 ns (slow) and 0.014 ns (fast) after the
registers' mean. The register spread at the slow corner fell from 0.534 to
0.348 ns.

Global route
------------

.. list-table::
   :header-rows: 1

   * - layer
     - resources
     - demand
     - usage
     - overflow
   * - Metal2
     - 267,843
     - 116,743
     - 43.6%
     - 0
   * - Metal3
     - 429,579
     - 171,209
     - 39.9%
     - 0
   * - Metal4
     - 529,235
     - 75,681
     - 14.3%
     - 0
   * - Metal5
     - 575,114
     - 70,198
     - 12.2%
     - 0

Metal5 demand fell from 89,796 in run 2 to 70,198, with no net round a bank
row. Repair at global route started at -0.301 ns on 97 endpoints below its
0.1 ns margin (run 2: -3.375 ns on 240 endpoints) and ended the stage at
-0.10 ns, TNS -0.42 ns, hold +0.05 ns. The worst path is an input budget
into a clock gate, which the second pass could not move::

  -0.10 cfg_threshold[3] (input port clocked by clk_core) to u_verdict.g_track[5].u_gate.u_gate

On the first layout, global route ended at +0.13 ns and sign-off gave
+0.320 ns. Antenna repair inserted 89 diodes for 112 violations, then one
more.

Detailed route
--------------

Detailed routing came down from 14,712 violations to 5 by the fifth pass,
and to none in the sixth (a stubborn-tile pass). After it, antenna repair
inserted 24 diodes for 10 violations and then one more, each followed by a
route back to zero markers. The step took 23 minutes on six threads
(``Took 893 seconds: detailed_route`` for the first route). The flow's final
report gave setup WNS and TNS of 0.00 ns (worst slack +0.25 ns at nominal
RC), and a design area of 1,438,408 um2, 58% of the core with the banks.

.. image:: rwv_group_route_3.png
   :alt: routed partition, Metal5 over the central band, empty strips under and over the banks

The strips beside the banks' outer edges are empty, and Metal5 carries less
across the band than in run 2.

Bank input ECO
--------------

Sign-off of the final layout left one slew over its limit::

  fail slew/func/slow_1p08V_125C: 1 pins over; worst u_bank3.u_sram/A_DIN[1] 0.6591 ns (at most 0.5952)

The hold delay cell in front of that input also drives the same bit to
another load 288 um away on Metal4, and global route had read the wire low
enough to pass::

   Cap     Slew    Delay     Time   Description
   0.077    0.494    0.863    4.471 ^ hold17723/X (sg13g2_dlygate4sd3_1)
            0.659    0.003    4.474 ^ u_bank3.u_sram/A_DIN[1] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                1.578   slack (MET)

``make group-eco`` (``eco_bank_slew.tcl``) times every bank input with
sign-off's slow parasitics and puts an sg13g2_buf_4 in front of the other
loads of any input above 90% of the limit. Here that was one buffer. All
other cells were locked, the two touched nets were rerouted, and the final
report and GDS were written to ``build/rwv_group/eco``, which sign-off now
reads. The ECO took 11 minutes on three threads, most of it detailed route
over the whole block (no marker left, no antenna violation). With the ECO
database and its extraction at 1.12 times the capacitance, A_DIN[1] reads
0.146 ns and the worst bank input 0.474 ns. The buffer sits on an internal
bank write path, so the partition's timing views are unchanged.

Sign-off
--------

The complete run (``signoff run signoff/rwv_group.toml``, every check) was
started on the final layout before the ECO. Once the ECO existed, the
layout, logic, timing and deck checks were started again on the patched
database in a second run. Results as far as each run had got when this
record was written:

.. list-table::
   :header-rows: 1

   * - check
     - before the ECO
     - after the ECO
     - figure or first failure
   * - lock, design, size, structure, crossings, equiv, placement, grid,
       macros, antenna, routing, parasitics, corners
     - pass
     - pass (design, lock, corners and parasitics not yet reported)
     -
   * - slack
     - pass
     - not yet reported
     - setup +0.062 ns (func, slow, cfg_threshold[8] into the gate of
       u_verdict.g_track[5]), hold +0.038 ns (func, fast, lane capture)
   * - electrical
     - fail
     - not yet reported
     - slew 0.659 ns at u_bank3 A_DIN[1] (0.595); bank outputs at most
       44.5 fF (64), no fanout over 8
   * - bench
     - pass
     - not in this run
     - 10 of 10 runs
   * - coverage
     - pass
     - not in this run
     - the pending row for branches no longer applies
   * - lvs
     - pass
     - not yet reported
     -
   * - drc, gatesim, power, ir, rtl, clocks, constrained, exceptions, sdc,
       mutants, project checks
     - not yet reported
     - not yet reported
     -

Clock pins read at most 77 ps at the typical corner with sign-off's
parasitics (our own count, since the clocks check had not reported), against
159 ps in run 2.

Against run 2's sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - setup WNS, func, slow (ns)
     - -0.140 (21 endpoints)
     - +0.062
   * - hold WNS, fast (ns)
     - pass
     - +0.038
   * - worst bank input slew (ns, limit 0.595)
     - 0.701
     - 0.659, 0.474 after the ECO (our count)
   * - worst capacitance over a limit
     - 318 fF at output1177/X (300)
     - none
   * - clock nets over a fanout of 8
     - 2
     - 0
   * - clock pin slew at typical (ps, limit 150)
     - 159
     - 77 (our count)
   * - nets across a bank row
     - not counted
     - 4
   * - repair start at global route (ns)
     - -3.375
     - -0.301
   * - design area (um2)
     - 1,426,223
     - 1,438,408

Not run or not finished
-----------------------

The first layout's sign-off was stopped after its crossings failure, and the
complete run on the final layout had not finished drc, gatesim, power, ir,
rtl, mutants and the project checks when this record was written.
The second run on the ECO database covers only the logic, layout, timing
and deck groups. The ECO's own slew figures come from the flow's extraction
scaled by 1.12, not from sign-off. The partition's timing views were written
from the routed database before the ECO (09:03), which differs from the
final one by one buffer inside the partition.
