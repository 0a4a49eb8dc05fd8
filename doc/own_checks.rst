Lavender-RWV own sign-off checks
================================

The sign-off command does not judge three of the targets that this design
depends on: that every control output is defined after reset, that the scan
chains shift end to end without touching a reset, and that the readback lanes
meet their skew window at the capture flops. We run one short script for each
as part of ``make signoff``. Each takes its inputs as arguments, so that it can
be pointed at any level's files, and exits non-zero when anything is missed or
when it cannot run (a missing tool, file or report line, a crash or a
time-out). Results go to ``build/own_checks/`` unless ``OWN_CHECKS_DIR`` names
another folder.

Both simulations use the kit's cell and SRAM models
(``sg13g2_stdcell.v``, ``sg13g2_udp.v`` and the SRAM models with
``FUNCTIONAL`` defined) in Icarus, four-state, and every flop and every SRAM
word starts at X. The kit's models switch Q in zero time, so a flop behind a
few more zero-delay cells on its clock (a clock gate, a clock mux, a tree
buffer) can take its neighbour's new value and a bit is lost. To avoid this,
the scripts copy the netlist and name wrappers from
``scripts/xcheck/delayed_cells.v`` in place of every sequential cell and SRAM.
A wrapper holds the kit cell unchanged and delays its outputs by 0.1 ns.
Clock gates and combinational cells keep zero delay. A sequential cell type
without a wrapper stops the run.

Commands
--------

.. list-table::
   :header-rows: 1

   * - check
     - command
   * - X check, partition
     - ``scripts/xcheck/xcheck.sh group GROUP_NETLIST``
   * - X check, top
     - ``scripts/xcheck/xcheck.sh top TOP_NETLIST GROUP_NETLIST``
   * - scan shift, partition
     - ``scripts/scan_shift/scan_shift.sh GROUP.odb`` (or ``GROUP.v``)
   * - scan shift, top
     - ``scripts/scan_shift/scan_shift.sh TOP.v GROUP.v``
   * - lane report, partition
     - ``scripts/lane_report/lane_report.sh group GROUP.odb GROUP_SLOW.spef GROUP_FAST.spef``
   * - lane report, top
     - ``scripts/lane_report/lane_report.sh top TOP.odb TOP_SLOW.spef TOP_FAST.spef GROUP.odb GROUP_SLOW.spef GROUP_FAST.spef``

For the final files these are the synthesized netlists
``build/rwv_group/results/1_2_yosys.v`` and
``build/rwv_top/results/1_2_yosys.v`` for the X check, the routed databases
``6_final.odb`` of both levels for the others, and the SPEF of each corner
that the sign-off run extracts (``build/signoff/NAME/parasitics/slow.spef``
and ``fast.spef``). The X check can equally be given netlists written from
the routed databases.

Four-state X check
------------------

``scripts/xcheck/`` simulates one level's gate-level netlist from power-up.
Both resets are low from time zero for their minimum lengths (``rst_n`` for 32
clk_core cycles, ``hresetn`` for 16 hclk cycles), all functional clocks run
(clk_core at 8.333 ns, hclk at 16.667 ns, each rck at 10 ns with its own
phase), and the data inputs stay at 0 or their idle values. The run then goes
on for 400 clk_core cycles with no traffic.

The idle values are ``req_ready`` and ``rpt_ready`` high, ``ahb_hready``
high with ``ahb_hsel`` and ``ahb_htrans`` low, ``cfg_enable`` and
``cfg_threshold`` at their register reset values (0) and ``group_id`` at 0.
``scan_mode`` and ``scan_en`` are 0, and ``scan_clk`` is held low as the
functional constraints assume.

The control outputs are those that a neighbour acts on without a qualifier:

.. list-table::
   :header-rows: 1

   * - level
     - output
     - judged on
   * - rwv_group
     - ``rpt_valid``
     - never X or Z, and low (no report without readback)
   * - rwv_group
     - ``scan_out[3:0]``
     - never X or Z
   * - rwv_top
     - ``req_valid``
     - never X or Z, and low (no request without reports)
   * - rwv_top
     - ``ahb_hreadyout``, ``ahb_hresp``
     - never X or Z, ready and OKAY on an idle bus
   * - rwv_top
     - ``scan_out[15:0]``
     - never X or Z

They are sampled on every falling edge of their clock from the fourth cycle of
reset to the end, since the registers behind them clear asynchronously. The
data outputs (``rpt_set`` and the other report fields, ``req_data``,
``ahb_hrdata``) are only qualified by the outputs above, so X there is counted
and printed but does not fail the check.

At the top the partitions are black boxes in the top's netlist, so the
partition's own netlist is given as the second argument and its module
``rwv_group`` is used for all four instances. The script fails if the top's
netlist defines ``rwv_group`` itself, because the partition netlist would
then be ignored.

Limit: the check proves only that reset reaches every state that the control
outputs see while the inputs are idle. A state that becomes visible only with
traffic (for example an SRAM word that was never written) is left to the
testbench.

Scan shift
----------

``scripts/scan_shift/`` checks the stitched chains of the scan netlist in
shift mode. Given a database, it writes the netlist with OpenROAD. Given a top
and its partition netlists, it flattens them with Yosys (the cells read from
Liberty as black boxes). ``chains.py`` then traces each chain from
``scan_in[k]`` through ``SCD`` and ``Q`` of each scan flop, through buffers,
inverters and lockup latches, to ``scan_out[k]``. It fails when a chain
branches, loops or ends elsewhere, when any flop is on no chain, and when no
scan flop has its scan input connected, which it reports as chains not
stitched yet. The lengths traced here are the ones the simulation must see.

The simulation holds ``scan_mode``, ``scan_en``, ``rst_n`` and ``hresetn``
high and runs ``scan_clk`` at 40 ns. A partition gets ``scan_clk`` on its
``clk_core`` pin, as the top's clock mux gives it in shift. The other
functional clocks keep running, so the clock muxes are tested too. Each chain
is given 256 bits from an LFSR and then zeros. Since no flop is ever reset,
``scan_out`` stays X until the first bit arrives, and it must arrive after
exactly the traced length and be followed by the whole pattern. Every net
on a ``RESET_B`` or ``SET_B`` pin of a flop or latch is watched: all must be 1
before the shift starts and none may change during it (design review finding
R5, reset synchronizers pass their input through in shift).

Limit: the check covers shift only. Capture and the test coverage of the
chains are not simulated. At the top it has not been run on a stitched
netlist yet.

Lane report
-----------

``scripts/lane_report/`` measures each readback lane at its two capture flops
(one on ``rck_clk`` for the rising edge, one on ``rck_fall_clk`` for the
falling edge) in one OpenSTA session per corner, slow and fast. The committed
functional SDC is read for clocks, case analysis, drivers and derates, clocks
are propagated, and each lane gets a zero input delay on both rck edges, so
that a data arrival is the path delay from the pin. The setup path of a lane
pairs late data with an early clock and its hold path early data with a late
clock, which gives both ends of the lane's skew (data arrival minus rck
arrival at the flop).

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - counted from
   * - skew, both ends
     - within +/-0.4 ns
     - the lane pin and the rck pin of the same level
   * - rck insertion
     - at most 1.0 ns
     - the partition's rck pin

The partition has 16 lanes (32 capture flops) and the top 64 (128). A lane
that does not reach exactly two capture flops fails. At the top the insertion
is counted from the first cell inside the partition on the clock path, whose
arrival is read for both edges, and the edge that lies less than half an rck
period before the flop's clock is taken. ``LANE_WINDOW`` and
``LANE_INSERTION`` change the limits.

Given a database alone, the script reads it in OpenROAD with placement
estimates of the wires in place of SPEF. The output then starts with
``PRE-TREE ESTIMATE`` and the figures are estimates only.

Limit: the 0.4 ns window holds the capture tree and the lane wiring inside
the block. The board's own skew and the channel's eye are not in it.

Last runs
---------

The last runs were made on the partition placed through scan stitching
(``build/rwv_group/results/3_place.odb``) and on the synthesized netlists of
both levels. No clock tree and no SPEF exist yet.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - X check, partition
     - ``rwv_group`` ``1_2_yosys.v``
     - pass, 428 clk_core cycles, no X on ``rpt_valid`` or ``scan_out``
   * - X check, top
     - ``rwv_top`` ``1_2_yosys.v`` with the partition's ``1_2_yosys.v``
     - pass, 428 clk_core and 214 hclk cycles, no X on any control output
   * - scan shift, partition
     - ``3_place.odb``
     - pass, chains of 1,398, 1,398, 1,398 and 1,396 flops (5,590), one
       lockup latch in chain 0, no edge on any of the 1,117 reset nets
   * - scan shift, top
     - ``rwv_top`` and ``rwv_group`` ``1_2_yosys.v``
     - fail as expected: chains not stitched (25,772 plain flops)
   * - lane report, partition
     - ``3_place.odb``, pre-tree estimate
     - fail, 32 of 32 flops out of window at the slow corner and 28 of 32 at
       the fast corner

The lane report shows what the capture tree has to fix. Before the tree the
whole rck domain hangs on the placed ``rck_clk`` net, and the lanes have no
delay yet:

.. list-table::
   :header-rows: 1

   * - corner
     - flops
     - skew (ns)
     - insertion (ns)
   * - slow
     - rising edge
     - -4.37 to -2.49
     - 3.45 to 4.57
   * - slow
     - falling edge
     - -0.93 to -0.37
     - 0.89 to 1.04
   * - fast
     - rising edge
     - -2.39 to -0.90
     - 1.35 to 2.51
   * - fast
     - falling edge
     - -0.51 to -0.15
     - 0.40 to 0.56

Each script was also seen to fail on a bad input, made as a copy in the build
folder:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - X check, top
     - ``u_ahb_regs.hreadyout`` with its ``RESET_B`` tied high
     - fail, ``ahb_hreadyout`` X in 214 and ``ahb_hresp`` X in 197 hclk
       cycles
   * - X check, partition
     - the buffer to ``scan_out[1]`` disconnected
     - fail, ``scan_out`` reads ``00z0`` in all 428 cycles
   * - scan shift, partition
     - the core reset synchronizer's bypass mux held on its synchronized
       input
     - fail, 748 reset edges during the shift, the first bit out after 778
       cycles on every chain
   * - scan shift, partition
     - ``2_floorplan.odb`` (scan flops placed, not stitched)
     - fail, chains not stitched (5,590 scan flops with an open scan input)
   * - lane report, partition
     - limits of +/-5 ns and 5 ns, then the real ones
     - pass with 0 of 32 out of window, then fail as above

A single flop in the partition's report path with its reset tied high does
not fail the X check. The verdict and report registers clear within the
first clock cycles of reset while ``cfg_enable`` is 0, so the X never reaches
``rpt_valid``.

The final runs, on the routed databases of both levels with their slow and
fast SPEF, are still to be made. The top's lane report and the top's scan
shift have not run on real inputs yet. The lane report's SPEF path was only
exercised once, on a SPEF that OpenROAD wrote from its placement estimate.
It ran through and found the same 32 flops, but its rck insertion came out
lower than the estimate's own session (0.32 against 0.89 ns on the falling
edge at the slow corner), and the cause was not found. The figures of the
first run with extracted SPEF should be compared with the sign-off timing
report before they are trusted.
