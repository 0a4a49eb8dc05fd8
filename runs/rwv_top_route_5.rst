rwv_top routing, run 5
======================

This run takes route 4's routed database through the ECO stage again, with
the scan trunk balanced for test capture, and takes the ECO layout through a
complete, recorded sign-off run and the project's own checks, test capture
among them. The partition is route 5 (signed off). The ECO ran on six
threads, from a worktree of commit 735bed6 with the recipe of
``make top-eco`` written out (``-D`` and environment paths to the build of
route 4); its inputs were route 4's ``results/6_final.odb`` and sign-off's
extraction of it.

Cause
-----

Flat timing of both levels under the shift SDC missed hold on the D inputs
of the partitions' FIFO read sides on route 4 (-0.465 ns slow, -0.326 ns
fast). In a capture cycle of scan test (``scan_mode`` 1, ``scan_en`` 0) the
rck side of each partition runs on ``scan_clk`` from its ``scan_clk`` pin
and the core side from its ``clk_core`` pin. The scan trunk reached the
``scan_clk`` pins before the core trunk reached the ``clk_core`` pins,
since only the core trunk passes the clock mux. Measured in the ECO session
on sign-off's extraction of route 4 (late arrivals, scan pin minus
``clk_core`` pin)::

  scan leg u_group0 before: -0.332 ns fast, -0.869 ns slow after clk_core
  scan leg u_group1 before: -0.340 ns fast, -0.888 ns slow after clk_core
  scan leg u_group2 before: -0.349 ns fast, -0.913 ns slow after clk_core
  scan leg u_group3 before: -0.337 ns fast, -0.895 ns slow after clk_core

Nothing timed a capture cycle. The partition alone sees both pins at the
same time, and sign-off times the top through the partition's views.

Changes from run 4
------------------

* ``constraints/rwv_top.capture.sdc``: the shift SDC with ``scan_en`` at 0.
  It is read by the flat timing check alone (``FLAT_MODE=capture``), which
  judges slack by capture clock in this mode. ``make signoff`` runs it
  after the functional flat check.
* The ECO stage puts a copy of the core clock mux (``sg13g2_mux2_2``, both
  data inputs on the scan clock, the select on the core mux's select) and
  a ``sg13g2_dlygate4sd3_1`` at the scan trunk's root, then gives a leg a
  buffer beside its pin only where that brings the pin nearer to 0.03 ns
  after its ``clk_core`` pin at the fast corner without passing 0.05 ns
  after it at the slow corner.

A first trial of the stage aimed at 0.07 ns (fast) with a slow limit of
0.10 ns and gave three legs a buffer. Flat capture then passed at
+0.042 ns (slow) and +0.013 ns (fast), both on the read pointer into its
synchronizer (core side to rck side) of the latest leg. The other way, the
FIFO entries into the framers held +0.040 ns (fast) on the earliest leg.
So the window's middle lay near 0.03 ns at the fast corner, and the slow
corner wanted the scan pins no later. The aim and limit were set there;
the second trial is this run.

ECO
---

The ECO's log::

  scan leg u_group0 with the root mux and delay: 0.024 ns fast, 0.020 ns slow after clk_core
  scan leg u_group0: no buffer
  scan leg u_group1 with the root mux and delay: 0.016 ns fast, 0.000 ns slow after clk_core
  scan leg u_group1: no buffer
  scan leg u_group2 with the root mux and delay: 0.006 ns fast, -0.025 ns slow after clk_core
  scan leg u_group2: no buffer
  scan leg u_group3 with the root mux and delay: 0.019 ns fast, -0.006 ns slow after clk_core
  scan leg u_group3: no buffer
  bank input u_rewrite_queue.u_queue_bank1.u_sram/A_DIN[18]: 0.610 ns, a buffer beside it
  routed again for its pin access: u_rewrite_queue.u_queue_bank1.u_sram/A_DIN[1]
  nets routed again: 29
  antenna round 1: 3 violating nets
  antenna round 2: 0 violating nets
  eco: 0 clock leg buffers, 0 scan leg buffers, 3 bank input buffers, 4 scan_mode buffers, 0 repair buffers, 0 hold buffers

The arrivals of the new cells' nets are read without wires there (they have
no extraction yet), and the flat check below reads the routed result. The
first attempt stopped at DRT-1231 on ``A_DIN[1]`` of bank 1, as on route 4,
and the second was clean. The stage took 12 minutes.

Own checks
----------

Read from sign-off's extraction of the ECO layout (``signoff run ...
--only parasitics``, the same command that the complete run uses) and
partition route 5's sign-off files:

.. list-table::
   :header-rows: 1

   * - check
     - route 4
     - route 5
   * - flat timing, capture, slow
     - fail: hold -0.465 ns on 314 endpoints
       (``u_group2/u_framer7.bit_data[1]``)
     - pass: setup +16.394 ns, hold +0.166 ns (read pointer into its
       synchronizer, ``u_group0/u_fifo7``)
   * - flat timing, capture, fast
     - fail: hold -0.326 ns on 384 endpoints
     - pass: setup +18.313 ns, hold +0.027 ns (FIFO entry into
       ``u_group2/u_framer7``); read pointer into its synchronizer more
       than +0.05 ns
   * - flat timing, func, slow
     - pass: spread 0.418 ns, insertion 4.792 ns, least setup +0.038 ns
       (hclk port)
     - pass: spread 0.417 ns late and 0.377 ns early, insertion 4.791 ns,
       least setup +0.004 ns (hclk port, ``ahb_haddr[10]`` into
       ``u_ahb_regs.write_threshold``)
   * - flat timing, func, fast
     - pass: spread 0.319 ns, hold +0.051 ns (clk_core), +0.052 ns (rck)
     - pass: spread 0.319 ns, hold +0.051 ns (clk_core), +0.052 ns (rck)
   * - lane report
     - pass: +0.058 to +0.257 ns slow, +0.041 to +0.111 ns fast, rck
       insertion 0.565 to 0.593 ns
     - pass: the same figures
   * - scan shift
     - pass, 16 chains, 27,289 flops, no edge on 5,451 reset nets
     - pass, 16 chains, 1,966 ``scan_clk`` cycles, no edge on 5,451 reset
       nets

The capture hold figures include the shift SDC's 0.05 ns hold uncertainty.
The hclk port path lost 0.034 ns against route 4: its launch reference (the
mean hclk register arrival) moved 0.008 ns later and a NOR2 on it,
``_52208_``, drives 0.016 pF where route 4 read 0.014 pF (+0.015 ns). The
cells on the path and their places are the same in both layouts, so the
difference is in the wiring that the ECO's detailed route left around them.
The path carries six hold delay cells from the flow.

Sign-off
--------

``signoff run signoff/rwv_top.toml --record -j 11`` on this layout, from a
worktree of commit 735bed6, passed every check that had ended when it was
last looked at (slack, lvs, power, ir with VDD 0.18% and VSS 0.15%,
coverage, mutants after 4,808 s, and every DRC deck but the latch-up deck
of the kit's extra rules, which was still running). Its figures reached
that worktree's runs/signoff.csv, which the command writes at the end of a
run, but the build folder was lost with its report and verdict. The clean
run ``make_signoff_1`` rebuilt this layout and signed it off, with the same
figures.
