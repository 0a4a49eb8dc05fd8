Release 1.3, top layout run 1
=============================

The first layout of the top with the three-entry report buffers (RTL of
commit 2e7a2ee), from synthesis in the build of release_1_2_signoff_2, with
``make top-eco NUM_CORES=8``. Synthesis gave 39,993 cells. Before the second
try the partition's ECO and views ran again, because the sign-off
configuration's name changed (1.2 to 1.3); its views came out the same, and
the top's synthesis read up to date.

.. image:: release_1_3_layout_1.png

The picture is the routed top after its ECO in the fifth try below.

Tries
-----

Placement was the same in every try (the place stage did not change). The
clock tree stage and what followed ran five times.

.. list-table::
   :header-rows: 1

   * - try
     - change
     - result
   * - 1
     - none (flow of release 1.2)
     - clock tree stage -0.56 ns after its last repair; global route
       -0.836 ns after repair (``u_rewrite_queue.held[4]``), then
       ``[ERROR GRT-0183] Net clknet_0_ahb_clock_registers: heap underflow
       during 3D maze routing`` in the incremental route after antenna
       repair
   * - 2
     - cts_repair.tcl also holds the nets of clk_core input port paths within
       2 ns of setup during hold repair (280 nets)
     - the same figures and the same crash
   * - 3
     - a port's own net looked up by name as well
     - the same (the port net was already in the list through its load pin)
   * - 4
     - hold cells on held port nets taken out after setup repair
     - none was found: the clock tree stage had put no cell on req_ready
   * - 5
     - shift_hold.tcl reads the held list and keeps its hold repair off
       those nets (268 found)
     - global route -0.763 ns after repair, no crash; detailed route 1,282 s;
       ECO -0.895 ns on extraction before its edits, -0.589 ns after its
       setup repair, -1.035 ns on the placement estimate after its
       placement

Cause
-----

The path that set the clock tree stage and global route figures starts at
``req_ready`` (input delay 4.6 ns from the mean register arrival). The first
four tries carried ``hold17303``, a ``sg13g2_dlygate4sd3_1`` of 0.67 ns on
the port net, put there by the shift-mode hold repair (shift_hold.tcl, 0.2 ns
margin on the quiet inputs), which never sees the functional setup:

::

   4.600    9.109 v input external delay
   0.010    9.119 v req_ready (in)
   0.671    9.789 v hold17303/X (sg13g2_dlygate4sd3_1)
   0.152    9.941 v input493/X (sg13g2_buf_8)
   ...
   0.924   11.622 v _35884_/Y (sg13g2_nand3_1)     1.073 ns slew, 0.078 pF
   0.468   12.090 v place10680/X (sg13g2_buf_8)
   ...
  -1.319   slack (VIOLATED)   (our slow-corner estimate on 4_cts.odb)

Release 1.2's top carried a cell there too (``hold16567``). The rest of the
path is placement. The count ``u_rewrite_queue.held`` sits at x = 4,208 um,
the head logic that decides a removal at x = 5,050 um, and the port at
x = 4,652 um, so the path runs 400 um east and 850 um back west. On release
1.2's layout the count sat at x = 5,000 um beside the head logic. Timing-
driven placement saw this path with ideal clocks, where a port path misses
about 0.4 ns of what the tree costs it (the port side at the mean arrival,
the flop early under the 5% derate), so it did not pull the count over.

On extraction before the ECO three groups failed (slow corner, functional
mode, our STA of 6_final.odb with sign-off's SPEF):

.. list-table::
   :header-rows: 1

   * - paths
     - worst (ns)
   * - ``u_allocator.prep_row_older[49]`` and ``row_tag[49]`` to
       ``stage_pick_second``, through ``_49209_`` (``sg13g2_nand4_1``
       driving 0.251 pF at 4.44 ns slew)
     - -0.895
   * - ``req_ready`` to ``u_rewrite_queue.held``
     - -0.738
   * - ``ahb_haddr[5]`` to ``u_ahb_regs.hrdata``
     - -0.679

The ECO buffered the slew violator and repaired setup to -0.589 ns
(``u_allocator.stage_pick_second[14]``), which no ECO can close.

Fixes taken into the next run: shift_hold.tcl holds the nets of the
functional port paths (try 5), and global placement times the clk_core port
paths with 0.4 ns more budget in its own session
(flow/rwv_top/global_place_start.tcl). Nothing was changed for the
allocator's long net, whose estimate was +0.02 ns after global route.

Not run: sign-off, the project's own checks.
