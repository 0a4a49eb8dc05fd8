Release 1.2, layout and sign-off run 1
======================================

The first layout of release 1.2 (release 1.1's functional changes with the
five mends, RTL in the tree) from an empty ``build/``: ``make
group-abstract`` and then ``make top-eco`` at commit 646443e, with the
flow's own thread counts (six), then ``make group-signoff own-checks
GROUP_SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` at commit f3e5df2, whose RTL,
constraints and flow are those of 646443e and whose bench is the mended
one. The machine ran bench builds of the verification work beside the
flow, so the wall times are long.

.. image:: release_1_2_signoff_1.png

.. image:: release_1_2_signoff_1_group.png

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - rwv_group (s)
     - rwv_top (s)
   * - synthesis
     - 67
     - 51
   * - floorplan
     - 54
     - 34
   * - placement
     - 610
     - 232
   * - clock tree
     - 269
     - 223
   * - global route
     - 493
     - 227
   * - detailed route
     - 2,634
     - 1,818
   * - final report and GDS
     - 179
     - 138
   * - ECO on sign-off's extraction
     - 767
     - 1,261
   * - views for the top
     - 157
     - -

The layouts took 2 h 34 min (04:36 to 07:10 UTC).

Partition
---------

The flow's target check read 54.4% utilization at the floorplan (target
52% +/- 3%) and 56.8% after placement; the chains hold 1,552, 1,552, 1,552
and 1,550 flops. The flow's global route read -0.00 ns of setup (the trial
on release 1.1's RTL read -0.50 ns, release_1_2_trial_1) and its final
report +0.23 ns. The ECO's session read sign-off's extraction of the
routed database at +0.192 ns setup and +0.014 ns hold, so its setup sizing
found nothing to do; it put buffers at five bank inputs and 18 hold
buffers, routed 46 nets again with no violation, and ended at +0.192 ns
and +0.051 ns::

  worst slack max 0.192
  worst slack min 0.014
  sizing: 0 cells in place, 0 moved up to 20 um, 0 back to their own size
  nets routed again: 46
  antenna round 1: 0 violating nets
  eco: 5 buffers at bank inputs, 18 hold buffers

Clock tree at the slow corner (flow's report on the routed database)::

  clk_core registers  5506 pins  min 2.019  mean 2.217  max 2.467  spread 0.448 ns
  rck capture, rise     16 pins  min 0.600  mean 0.601  max 0.602  spread 0.002 ns

Partition sign-off
~~~~~~~~~~~~~~~~~~

``make group-signoff own-checks GROUP_SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``
started at 06:28 UTC. It had not ended when this record was written
(08:35): the bench builds of this design took 45 to 55 minutes each on
this machine under load (Verilator writes 129 MB of C++ for the bench), and
the bench, gate-level, coverage and mutant builds ran one after another on
single compiler processes. Checks that had ended::

  PASS  lock         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  placement    3 of 3 items passed
  PASS  structure    7 of 7 items passed
  PASS  antenna      1 of 1 items passed
  PASS  grid         7 of 7 items passed
  PASS  crossings    6 of 6 items passed
  PASS  macros       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   19 of 19 items passed
  PASS  corners      12 of 12 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  constrained  19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          22 of 22 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed

An earlier run of the logic, timing, layout and deck groups on the same
layout (build/signoff/group_screen, stopped once these had ended) also
passed ``drc 3 of 3`` and ``rtl 6 of 6``. Setup +0.192 ns at the slow
corner, hold +0.051 ns (func) and +0.052 ns (shift) at the fast corner.
The bench, gatesim, coverage, mutants, power and ir checks, the partition's
own checks that follow the run, and the record of its figures in
runs/signoff.csv have no result. The sign-off bench of the same RTL and
bench passed all six partition runs in ``build/so_group_1`` (verification
document, "Results").

Top
---

The top's ECO put two clock leg buffers, two scan leg buffers, ten bank
input buffers, four scan_mode buffers and three hold buffers in, and routed
126 nets again. Sign-off's extraction of its result, read by a run of
sign-off's logic, timing, layout and deck checks (``--only
logic,timing,layout,decks``, build/signoff/top_screen), misses two::

  FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 3 pins over; worst _60093_/A1 2.597 ns (at most 2.507)
  FAIL  slack        35 of 36 items passed
        fail setup/func/slow_1p08V_125C: -2.7579 ns (at least 0), ahb_htrans[1] to
        u_ahb_regs.hrdata[11]$_DFF_PN0_/D; 46 of 8383 endpoints miss, by 93.13 ns in all

It also failed the hclk tree's clock slew at the typical corner (171.93 ps
against 150 ps at ``u_ahb_regs.count_select[2]/CLK``, 5 of 4,050 pins).
Size, structure, crossings, placement, equivalence, antenna, grid,
parasitics, corners, macros, constrained, exceptions, sdc, rtl and routing
passed; drc, lvs, power and ir ended in an error (``macro.report: there is
no file build/rwv_group/signoff/report.json``), since they read the
partition's sign-off report, which its running sign-off had not yet written.
The run ended ``SIGNOFF FAIL rwv_top-1.2 (not signed off): 15 passed``. Setup by clock
at the slow corner: clk_core +0.085 ns, rck0 to rck3 +0.388 ns, hclk
-2.758 ns; hold +0.071 ns (func) and +0.156 ns (shift) at the fast corner.

Our own checks on the top, on the screen run's extraction and the
partition's sign-off extraction:

* X check: ``XCHECK PASS: 428 clk_core and 214 hclk cycles checked``.
* Scan shift: ``SCAN PASS: 16 chains, 2065 scan_clk cycles``, 28,858 scan
  flops, chains of 1,743 to 1,809 flops.
* Lane report: ``LANES PASS`` at both corners, data minus rck +0.037 to
  +0.225 ns slow and +0.034 to +0.101 ns fast, rck insertion at most
  0.613 ns.
* Flat timing, functional mode: fails at the slow corner on the hclk port
  paths only (-2.758 ns, 46 endpoints); clk_core +0.151 ns setup, insertion
  4.869 ns, spread 0.531 ns late. The fast corner passes (hold +0.052 ns,
  spread 0.319 ns).
* Flat timing, test capture: hold fails at the partitions' FIFO read
  pointer synchronizers, -0.049 ns on 22 endpoints slow and -0.068 ns on
  103 fast (``u_group0/u_fifo2.u_rd_gray_sync.stage1[1]``). The top's ECO
  sets each partition's scan_clk leg for release 1.0's partition; release
  1.1 needed a clock balance stage of its own for the same paths.

The path starts at ``ahb_htrans[1]`` with its 8.3 ns input budget after
the hclk tree's latency (4.89 ns, of which 3.6 ns is the tree's delay
chain), passes two ``sg13g2_dlygate4sd3_1`` hold cells that the tree's
hold repair put on the port (0.96 and 0.83 ns), and then drives nets of 145
to 324 fF from two-input gates (``_33856_``, a ``nand2_2``, takes 1.70 ns
into 324 fF). The cells sit within about 200 um of the AHB pins at the
middle of the north edge, but the read multiplexer gathers from registers
that ``u_ahb_regs`` spreads over 1.75 mm of the north strip. The top's
ECO repaired this path on placement estimates and read +0.036 ns, so it
stopped. A trial repair session on the extraction (repair_design and
repair_timing with buffering, reading the SPEF again after each pass, no
routing) reached -1.237 ns and then made no progress, so the fix needs
the hold cells off the port path, or the read registers closer together,
before routing. The top's full sign-off run was not started: the partition's
run had not ended, and the top's levels and power checks read its report.
