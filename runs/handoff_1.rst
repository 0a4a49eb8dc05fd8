Hand-off views, run 1
=====================

The hand-off gives the chip's integrator both levels of the block, the
partition ``rwv_group`` (placed four times) and the top ``rwv_top``, each as
GDS, LEF abstract, Liberty at the slow, typ and fast corners, netlist, SPEF
at the same three corners and SDC for the func and shift modes, together
with the channel block's black box (LEF, Verilog stub, early and late
Liberty). This run built the views with ``make handoff`` into
``build/handoff`` and read every one of them back with ``make
handoff-readback``, both on two threads. The read-back passed 21 of 21
steps.

Sources
-------

Each level's SPEF and netlist come from a sign-off extraction (``signoff run
--only parasitics``), and its GDS from the layout folder that the extraction
read. ``same_layout.py`` compares the layout's hash with the one that the
extraction recorded, and the views and constraints it read with the files in
the build, before anything is copied.

.. list-table::
   :header-rows: 1

   * - level
     - GDS
     - SPEF and netlist (``parasitics``, ``layout/final.odb``)
     - layout hash
   * - rwv_group
     - ``build/rwv_group/eco/results``
     - ``build/rwv_group/abstract_extraction``
     - 11612b59e73d
   * - rwv_top
     - ``build/rwv_top/eco/results``
     - ``build/rwv_top/eco/final_extraction``
     - b8cbc552c19a

The partition's LEF and Liberty are those in ``build/rwv_group/abstract``,
on which the top was built (the top's extraction lists all three Liberty
files among its inputs, with the same hashes). The top's Liberty views and
LEF are written by ``top_abstract.tcl``, the channel block's views from the
top's south pins by ``channel_view.tcl`` and ``channel_model.py``.

Changes
-------

*SPEF and netlist.* The hand-off used to hold the flow's single
``6_final.spef`` for every corner, next to ORFS's ``6_final.v``. That
netlist leaves out the antenna diodes that the SPEF connects, so sta warned
on every such pin and left the nets only partly annotated. The SPEF now
comes from sign-off's extraction, one file a corner, and the netlist is
written by ``write_netlist.tcl`` from the database that sign-off extracted
(``read_db``, ``write_verilog`` without the fill, decap and tap cells). It
is identical to sign-off's own export ``final.v`` at both levels.

.. list-table::
   :header-rows: 1

   * - slow corner, read in sta
     - rwv_group
     - rwv_top
   * - ``6_final.v`` with ``6_final.spef``: reader warnings
     - 651
     - 2,153
   * - the same: partly annotated drivers
     - 16
     - 81
   * - hand-off netlist with its SPEF: warnings, partly annotated
     - 0, 0
     - 0, 0

*Top Liberty views.* ``top_abstract.tcl`` read the flow's ``6_final.spef``
in each corner's session, so every view had the nominal extraction
(``C_UNIT 1 PF``), the slow and fast ones too. Each session now reads sign-off's SPEF of its own corner
on ``final_extraction/layout/final.odb``. Over the 653 arcs of the view the
largest changes are these:

.. list-table::
   :header-rows: 1

   * - corner
     - mean change (ns)
     - largest changes (ns)
   * - fast
     - -0.009
     - -0.148 (``scan_out[0]`` from hclk), +0.069
   * - slow
     - +0.020
     - +0.365 (``scan_out[0]`` from hclk), -2.097 (``clk_core`` clock tree path, see below)

*No stage targets.* The hand-off targets depended on ``group-eco``,
``group-abstract`` and ``top-eco``, so a hand-off rebuilt every stage whose
inputs had changed, and one started during the top's rebuild would have run
the top's stages a second time. ``group-eco``'s recipe also names
``$(MAKE)``, which make runs even under ``-n``, so the old file could not be
dry-run safely. The targets now read files only and fail on a missing one.
``make -n handoff`` lists 37 lines of ``cp``, ``sed``, ``python3`` and
``openroad``.

*Partition SDC.* ``rwv_group.func.sdc`` and ``rwv_group.shift.sdc`` source
``constraints/rwv_group.common.tcl`` by a path from the project's root. The
hand-off copies have that file inline, and the read-back reads every SDC
from the level's own hand-off folder.

Read-back
---------

``readback.sh`` runs one tool session for each level, corner and mode and
keeps each log in ``build/handoff_work/readback``. A step fails on a tool
error, on any message of the SPEF reader, on a loaded net without
parasitics, on an instance without Liberty and on a view whose pins differ
from the netlist's ports. It runs in this order:

#. ``sha256sum --check`` of ``build/handoff/SHA256SUMS``.
#. The partition's slow SPEF cut by ``tests/cases/handoff/truncated_spef.sed``
   must fail the timing step with the reader's own error::

     Error: 1670 .../readback/truncated.spef line 186488, syntax error
     PASS  truncated_spef refused

#. KLayout reads each GDS. The top cell and outline match the LEF, no cell
   that our levels place is empty, and ``rwv_group`` inside the top matches
   the partition's own GDS cell by cell::

     readback rwv_top: GDS outline 9273.60 x 1674.12 um, LEF 9273.60 x 1674.12 um
     readback rwv_top: 186 cells hold the same shapes twice, e.g. RM_IHPSG13_1P_BITKIT_16x2_EDGE_LR, ...
     readback rwv_top: RM_IHPSG13_1P_COLCTRL2 holds a second definition, with shapes on 235/4 besides
     readback rwv_top: RSC_IHPSG13_CDLYX1 holds a second definition, with shapes on 235/4 besides
     readback rwv_top: rwv_group matches its own GDS in the other 24 cells

#. OpenROAD reads the technology, cell and SRAM LEFs and the three hand-off
   LEFs, and links each level's netlist::

     readback rwv_group: 45470 instances (CORE_ANTENNACELL 107 CORE 45359 BLOCK 4), blocks (RM_IHPSG13_1P_512x64_c2_bm_bist 4)
     readback rwv_top: 39129 instances (CORE_ANTENNACELL 464 CORE 38659 BLOCK 6), blocks (rwv_group 4 RM_IHPSG13_1P_512x32_c2_bm_bist 2)
     readback rwv_channel: 148 LEF pins on the stub's ports, stub ports without a pin: clk_core line_clk0 line_clk1 line_clk2 line_clk3
     readback rwv_channel: 148 pins under the top's south pins

#. sta reads the kit's Liberty, the netlist, the SPEF and the SDC of each
   level at every corner and in both modes, times it, and compares the
   level's own Liberty view with its ports. The top is timed on the
   partition's views (``rwv_group`` as a Liberty cell). Excerpt::

     readback rwv_top slow func: 39129 instances (sg13g2_stdcell_slow_1p08V_125C 39123 rwv_group_slow 4 RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C 2), 315 ports
     readback rwv_top slow func: rwv_top_slow.spef annotates every loaded net (49 drivers without load)
     readback rwv_top slow func: setup 0.038 ns at u_ahb_regs.write_threshold$_DFF_PN0_/D
     readback rwv_top slow func: hold 0.326 ns at u_rewrite_queue.step_valid$_DFF_PN0_/D
     readback rwv_top slow func: 4 unconstrained endpoints, e.g. u_group0/rst_n, u_group1/rst_n, u_group2/rst_n
     readback rwv_top slow func: rwv_top_slow.lib has the netlist's 315 ports

#. sta reads the channel block's early and late Liberty with its stub (153
   ports, 212 timing arc sets each).

The drivers without load are unconnected flop outputs and the tree's dummy
loads. The top's timing on the partition's views:

.. list-table::
   :header-rows: 1

   * - rwv_top (ns)
     - setup
     - hold
     - unconstrained endpoints
   * - slow, func
     - +0.038
     - +0.326
     - 4
   * - slow, shift
     - +16.397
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

The partition alone reads +0.242 ns setup and +0.179 ns hold at the slow
corner in func, +0.596 and +0.051 ns at the fast corner, with no
unconstrained endpoint in either mode. Its setup and hold figures at all
three corners and in both modes equal, to the picosecond, those of
sign-off's timing on the same layout, whose SPEF is identical to the
hand-off's. While the top was being rebuilt, the read-back
ran on an earlier top layout and its sign-off extraction. There it gave
sign-off's recorded figures within 3 ps in func (setup +0.072, hold
+0.068 ns) and within 0.1 ns in shift. It also failed the GDS step
(``rwv_group`` inside that top differs from the partition's current GDS),
and ``same_layout.py`` refused that extraction because the partition's
Liberty views had changed since, which is right for a top built on an
earlier partition.

Findings
--------

* The four unconstrained endpoints in func are the partitions' ``rst_n``
  pins. The partition's view has setup arcs for the rising edge alone, so
  the asserting edge is not timed, which is what an asynchronous assertion
  needs. The release is timed by the top's ``set_max_delay`` (+7.59 ns at
  the slow corner for ``u_group0``).
* The 68 in shift are each partition's 16 lane inputs and ``scan_in`` of
  its chain 0, whose arcs in the view refer to ``rck``. The views are written
  in func mode, and ``rck`` is held at 0 in shift, so these scan entries are
  not timed through the views. Flat timing must cover them.
* Every Liberty view, the partition's and the top's, gives ``VDD`` and
  ``VSS`` as plain input pins instead of ``pg_pin`` groups
  (``write_timing_model``). The read-back names them and leaves them out of
  the port comparison.
* In the top's GDS, 188 cells that the partition's GDS and the top's other
  sources both define (standard cells, vias, the SRAMs' cells) hold both
  definitions, because the merge adds the second one to the first. In 186
  the two are the same, so every shape is there twice. In
  ``RM_IHPSG13_1P_COLCTRL2`` and ``RSC_IHPSG13_CDLYX1`` the kit's two SRAMs
  differ in one boundary box (189/4 in the 512x64 macro, 235/4 in the
  512x32, a layer that the kit's layer map does not name), so the cells of
  both SRAMs carry both boxes. The read-back
  accepts both kinds and names them. A merge that keeps one definition of
  each cell would remove them.
* ``clk_core``'s clock tree path arcs in the top's views do not bound the
  top's own registers. At the slow corner the view gives 2.23 to 2.28 ns
  for the rising edge, and sta reads 2.15 to 4.72 ns of latency on the
  same netlist and SPEF. An integrator must not balance the chip's tree on
  these arcs until this is understood.
* The channel block's LEF has only the 148 north pins, so ``clk_core`` and
  ``line_clk0`` to ``line_clk3`` of its stub and Liberty have no pin yet.
* The SDCs of both levels source the sign-off command's SDC procedures for
  ``at_mean_arrival``, and their port budgets refer to the layout's clock
  latency once ``clock_tree_built`` is set. The read-back sets it, as
  sign-off does.

Not checked
-----------

Flat timing of the top with the partitions' SPEF, DRC, LVS and the GDS
against the netlist were not run here. The Liberty views were not compared
with flat timing, except through the agreement with sign-off above. The
channel block was not timed against the top, for lack of a netlist that
joins them. No power-aware netlist (``final.pg.v``) or power view is handed
off.
