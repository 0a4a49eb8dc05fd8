release_1_1_eco_5: clock leaves after the last legalization, ECO wire capacitance, top fix round
===============================================================================================

``make release-group-eco RELEASE_CORES=8`` with the flow of commit
a255789, on release 1.0's routed partition, with the same patch as
``release_1_1_eco_4``: 608 changed endpoints, 362 new flops. The stages
took 28 minutes (ECO), 12 (antennas, report, GDS), 48 and 45 (fix rounds)
and 2 (report). The top's ECO on this partition is
runs/release_1_1_top_eco_2.rst.

.. image:: release_1_1_eco_5.png

Placement of the result: release 1.0's cells grey, added cells red, removed
cells blue, banks dark grey.

What changed from release_1_1_eco_4
-----------------------------------

Clock leaves. On the ECO rebuilt with commit f4f13cd, sign-off's clock
check (``--only clocks``) failed the clock slew at the typical corner::

    fail slew/func/typ_1p20V_25C: 508.81 ps (at most 150), u_echo_writer.g_owed[6].echo_idle[2]$_DFF_PN0_/CLK; 6 of 6199 pins over

The twin leaf ``eco11_clock_leaf_35`` (a ``buf_16``) drove eight new flops
spread over 470 by 260 um. They had been within 80 um of it when the
leaves were chosen after global placement, and the legalization that
followed moved new cells by up to 288 um (``max displacement 288.3 u``).
cone_eco.tcl now chooses the leaves again after the repair's last
legalization and legalizes the new leaf buffers with every other cell
fixed (62 leaf buffers, 51 before). The clock check then passed on the
ECO's layout, as did equivalence (scratch ``--only clocks,equiv`` run).
Stopping global placement at 5% overflow instead, to shrink the
displacement, diverged (``GPL-0305``) at 8%, so that was dropped.

Wire capacitance of the ECO's routes. The first fix round of that rebuild
read +0.021 ns before routing and -0.320 ns on sign-off's extraction of its
layout. Over 651 nets that the ECO routed, the extraction gives 1.15 times
the wire capacitance of ``estimate_parasitics -placement`` (median 1.14),
while release 1.0's own nets match the estimate (1.00). On the worst path,
the 33 nets carried 0.437 pF against 0.362 pF estimated.
flow/release_1_1/eco_rc.tcl now scales the slow corner's wire capacitance
by 1.15 in the partition ECO and its fix rounds.

Slew and capacitance. Each fix round now runs ``repair_design`` with 10%
margins on the extraction before its setup repair, for the electrical
misses of release_1_1_signoff_2 (found 246 slew and 2 fanout misses in
round 1, 136 slew misses in round 2).

Results
-------

::

    Cells
      added     16713  (3165 buffers and delay cells, 136 diodes, 426 flops, 12986 logic)
      removed    4961  (300 buffers and delay cells, 1 diodes, 66 flops, 4594 logic)
      resized     210
      moved        84
    Timing fixes on the routed ECO, on sign-off's extraction of the layout before each
      round 1: 8 single-load buffers removed, 86 kept cells sized in place, 4 bank input buffers,
               9 clock skew buffers, 40 shift hold delay cells, 36 hold buffers, 1601 nets routed again
      round 2: 0 single-load buffers removed, 12 kept cells sized in place, 1 bank input buffers,
               18 clock skew buffers, 12 shift hold delay cells, 8 hold buffers, 1370 nets routed again
    Scan chains (flops), 362 new flops stitched in
      1460 1460 1460 1458 -> 1550 1550 1549 1549
    Global route: 30.92% usage, no overflow, 4.66 M um
    Detailed route: 0 violations after 8 passes (18 min on 8 threads), 3.59 M um
    Antennas: 109 nets in the ECO, 10 and 9 in the rounds; 0 after repair

On sign-off's extraction (``signoff run --only slack,electrical,clocks,frozen``
on the result, scratch run ``quick_eco5``)::

    PASS  frozen       7 of 7 items passed, 96 s
    FAIL  electrical   17 of 20 items passed, 118 s
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst eco11__76120_/Y 321.9 fF (at most 300), fanout27438/X 319.5 fF (at most 300)
    OPEN  slack        35 of 36 items passed, 118 s
            fail setup/func/slow_1p08V_125C: -0.22979 ns (at least 0), cfg_threshold[2] to u_verdict.older[38]$_DFFE_PN0P_/D; 31 of 12831 endpoints miss, by 3.315 ns in all
    PASS  clocks       10 of 10 items passed, 194 s
    figures: period_ns=8.333 setup_slack_ns=-0.22979 hold_slack_ns=0.006428

.. list-table::
   :header-rows: 1

   * - figure
     - release_1_1_eco_4
     - release_1_1_eco_5
   * - setup on sign-off's extraction of the routed ECO (slow)
     - -0.926 ns
     - -0.440 ns (read by round 1)
   * - round 1: read before routing, then sign-off's extraction of its layout
     - -0.310, -0.558 ns
     - -0.203, -1.106 ns
   * - round 2: the same
     - +0.058, -0.251 ns
     - -0.008, -0.230 ns
   * - hold on the result (fast, func)
     - +0.051 ns
     - +0.006 ns
   * - clock slew at the typical corner (sign-off's clocks check)
     - 398 ps, 17 pins over (release_1_1_signoff_2)
     - passes
   * - bank input slew (sign-off's electrical check)
     - 0.6325 ns against 0.5952 ns
     - passes
   * - capacitance (sign-off's electrical check)
     - 328.3 fF against 300 fF
     - 321.9 fF

Round 1 sized 174 kept cells and gave 88 of them their own size back,
because the new size didn't fit in place, which undid much of its
``repair_design`` and is why it read -0.203 ns before routing. Its route
then gave the new cell ``eco11__76105_`` a 0.430 pF net to the new flop
``u_echo_writer.g_owed[6].echo_idle[7]`` 238 um away (2.04 ns), and its
layout read -1.106 ns. The second round, which moves kept cells that it
grows, took that back to -0.230 ns.

The worst path left starts at ``cfg_threshold[2]`` (3.5 ns input delay)
and crosses release 1.0's repeaters and the new verdict cone into
``u_verdict.older[38]``, whose clock arrives 0.24 ns before the tree's
mean. Round 2's estimate read it above its 0.08 ns skew margin, so it got
no skew buffer::

     2  267.4846    0.0916    0.1881    6.3779 v place17108/X (sg13g2_buf_16)
     ...
     1   29.5123    0.5743    0.5091    9.2398 v eco11__54619_/Y (sg13g2_nand4_1)
     ...
                              0.0000   10.3778   clock reconvergence pessimism
                                       -0.2298   slack (VIOLATED)

This is the fourth ECO to miss slow-corner setup, so signoff/pending
keeps the row with this figure, and the capacitance row with the two new
cells. Each round's timing reads the extraction of the layout before it,
and its own detailed route (1,370 to 1,601 nets, 17 passes in round 1)
moves the wires that it timed.

A third round that only adds clock skew buffers, whose delay the estimate
reads well, was tried in a scratch folder on this layout and its
extraction: it read -0.273 ns in OpenROAD, put 44 skew buffers in and
still read -0.219 ns before routing, because the registers' room (the
paths they start, their hold, 0.2 ns past the latest arrival) ran out. It
was stopped before routing. The flat timing of the 1.1 top
(release_1_1_signoff_3) then showed that the skew buffers of the two
rounds already take ``clk_core`` to 5.104 ns of insertion and 0.728 ns of
spread across the hierarchy, so a skew round needs a budget from the top's
insertion, not the partition's own latest arrival.
