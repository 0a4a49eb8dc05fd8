Lavender-RWV own sign-off checks
================================

The sign-off command does not judge four of the targets that this design
depends on: that every control output is defined after reset, that the scan
chains shift end to end without touching a reset, that the readback lanes
meet their skew window at the capture flops, and that the chip meets timing
and its core clock tree targets when the top and its partitions are timed as
one netlist. One short script runs for each as part of ``make signoff``.
Each takes its inputs as arguments, so that it can be pointed at any level's
files, and exits non-zero when anything is missed or when it cannot run (a
missing tool, file or report line, a crash or a time-out). Results go to
``build/own_checks/`` unless ``OWN_CHECKS_DIR`` names another folder. The
timing scripts run OpenSTA with two threads.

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
     - ``scripts/scan_shift/scan_shift.sh TOP.odb GROUP.odb`` (or netlists)
   * - lane report, partition
     - ``scripts/lane_report/lane_report.sh group GROUP.odb GROUP_SLOW.spef GROUP_FAST.spef``
   * - lane report, top
     - ``scripts/lane_report/lane_report.sh top TOP.odb TOP_SLOW.spef TOP_FAST.spef GROUP.odb GROUP_SLOW.spef GROUP_FAST.spef``
   * - flat timing
     - ``scripts/flat_timing/flat_timing.sh TOP.odb TOP_SLOW.spef TOP_FAST.spef GROUP.odb GROUP_SLOW.spef GROUP_FAST.spef``
   * - flat timing, test capture
     - ``FLAT_MODE=capture scripts/flat_timing/flat_timing.sh`` with the same arguments

Wherever a SPEF is given, a netlist (``.v``) can stand in for the database.
The netlist and the SPEF of a level must come from the same layout, and the
sign-off run renames a few instances when it exports the layout that it
extracts. So each check takes the database that the sign-off run of each level wrote
beside its SPEF:

.. list-table::
   :header-rows: 1

   * - input
     - file
   * - layout
     - ``build/rwv_group/signoff/layout/final.odb``, and likewise under
       ``build/rwv_top/signoff``
   * - SPEF, slow corner
     - ``parasitics/slow_1p08V_125C.spef`` in the same folder
   * - SPEF, fast corner
     - ``parasitics/fast_1p32V_m40C.spef`` in the same folder
   * - scan shift
     - ``results/6_final.odb`` of each level's build
   * - X check
     - ``results/1_2_yosys.v`` of each level's build

The top's files exist only after the top's sign-off run, so the top's
checks run after it.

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
shift mode. A database is written out as a netlist with OpenROAD first. A top
and its partitions are flattened into one netlist with Yosys (the cells read
from Liberty as black boxes). ``chains.py`` then traces each chain from
``scan_in[k]`` through ``SCD`` and ``Q`` of each scan flop, through buffers,
inverters and lockup latches (``D`` to ``Q``), to ``scan_out[k]``. It fails
when a chain branches, loops or ends elsewhere, when any flop is on no chain,
and when no scan flop has its scan input connected, which it reports as chains
not stitched yet. The lengths traced here are the ones the simulation must
see. A lockup latch adds no bit, because it is open while its clock is low
and passes the new value of the flop before it within the same cycle.

At the top, chain k runs through partition k/4's chain k mod 4, then a lockup
latch (``scan_lockup_k``, sg13g2_dllrq_1, its gate on the partition's
clk_core branch and its reset tied high), then the top's own segment. The
partition's chain 0 holds one more lockup latch of its own, where it leaves
the rck domain.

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
chains are not simulated. The kit's latch model has no timing, so a lockup
latch on the wrong clock phase shows only if it holds the bit for a whole
cycle. Whether the latch really closes the hold race is left to the shift
mode's timing.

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
that does not reach exactly two capture flops fails.

At the top the partition's rck pin has no timing node of its own, so the
insertion is counted from the first pin behind it on the flop's clock path,
the input of ``rck_port_buffer``. The short wire from the pin to that buffer
is left out. Both arrivals are late ones. The falling-edge flops are on an
inverted branch, so of the two edges at the entry pin the check takes the one that
lies less than half an rck period before the flop's clock. ``LANE_WINDOW``
and ``LANE_INSERTION`` change the limits.

Given a database alone, the script reads it in OpenROAD with placement
estimates of the wires in place of SPEF. The output then starts with
``PRE-TREE ESTIMATE`` and the figures are estimates only.

Limit: the 0.4 ns window holds the capture tree and the lane wiring inside
the block. The board's own skew and the channel's eye are not in it.

Flat timing
-----------

The sign-off command times the top through the partition's Liberty view, so
its slack leaves out the paths inside the partitions, and its clock figures
count only the top's own flops. The core tree targets, though, hold across the
hierarchy: at most 5.1 ns of insertion from the top's ``clk_core`` pin to any
flop or SRAM, and at most 0.7 ns of skew between any two of them.
``scripts/flat_timing/`` checks both, and the slack of the whole chip, in
OpenSTA with everything flat.

Each corner gets its own session, slow and then fast, with the cell and SRAM
views of that corner that the flow and the sign-off read: the platform's
standard-cell Liberty and partition SRAM, and the kit's queue bank, which the
platform lacks. The kit's own standard-cell Liberty in ``libs.ref`` is a later
revision whose delays differ by a few per cent. Read with it, route 3 lost
0.125 ns on an hclk port path (``ahb_haddr[10]`` to
``u_ahb_regs.count_select[3]``, -0.053 ns against the sign-off's +0.072 ns)
and 0.021 ns of hold inside each partition (-0.004 ns against the partition's
own +0.017 ns). With the platform's views both equal the sign-off's figures. The script links the top's netlist to the
partition's netlist, reads the top's SPEF and then the partition's SPEF once
for each ``rwv_group`` instance with ``read_spef -path``. A net that has
loads but no parasitics fails the run, since it means that a SPEF does not
belong to its netlist. Floating outputs (unused ``Q_N`` pins and the tree's
dummy loads) are listed by OpenSTA as unannotated and are skipped.

The constraints are the top's functional SDC with ``clock_tree_built`` set,
so that clocks are propagated and the port delays count from the mean
arrival of each clock's registers. Flat, the clk_core mean takes in the
partitions' 20,568 flops beside the top's 3,749, while the sign-off, which
sees each partition as a Liberty cell, takes the top's registers alone. The
flow aims the top's registers at the middle of the partitions' flops, so the
two references stay close (route 4: a mean of 4.356 ns over every sink
against 4.346 ns over the top's own, slow corner), and port paths are judged
like the others. They are listed in rows of their own (``clk_core ports``),
so that a port budget shows apart. The lanes are covered by the lane report.
The hclk registers are all in the top, so the hclk port rows have the
sign-off's reference exactly. The top's SDC sees the partitions through
their abstract and holds none of their internal exceptions. The check adds the one that matters flat: the FIFO crossings between
each rck and clk_core get the partition's bound (``crossing_max`` read from
the partition's functional SDC, 8.0 ns, as a max delay without clock latency
and a hold false path, both ways). Without it the Gray pointers are timed as
synchronous paths and fail by tens of nanoseconds.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured on
   * - setup and hold slack, by capture clock
     - no negative slack
     - the worst path to every endpoint, recovery, removal and max delay
       paths included, port paths aside
   * - clk_core insertion
     - at most 5.1 ns
     - the late arrival at every flop and SRAM clock pin on clk_core
   * - arrival spread
     - at most 0.7 ns
     - the latest minus the earliest arrival over the same pins
   * - pair skew
     - at most 0.7 ns
     - the launch and capture pins of the worst setup and the worst hold
       path to each flop and SRAM on clk_core

Arrivals carry the SDC's 5% derates. The spread and the pair skew are taken
once from the late arrivals and once from the early ones, never mixed, and
the larger counts. A pair skew is therefore what a CTS report shows for those
two pins (a launch flop at 4.80 ns and a capture flop at 5.30 ns give
0.50 ns), and the on-chip variation between them is left to the slack.
Clock gates and the scan lockup latches are not sinks here. The latches sit
early on the tree on purpose, and only the shift uses their paths. The report
lists the arrival range of the top's own sinks and of each partition apart,
which shows at once whether the top's tree is balanced against the
partitions' insertion. ``FLAT_INSERTION`` and ``FLAT_SKEW`` change the
limits.

Test capture
~~~~~~~~~~~~

``FLAT_MODE=capture`` times a capture cycle of scan test flat, with
``constraints/rwv_top.capture.sdc``: the shift constraints with ``scan_en``
at 0, so that every flop takes its D input on ``scan_clk``. It is not one of
the sign-off's two modes, and only this check reads it. In capture both
sides of each partition's FIFOs run on ``scan_clk``: the rck side from the
partition's ``scan_clk`` pin and the core side from its ``clk_core`` pin,
which ``scan_clk`` reaches through the top's core clock mux. Paths that are
crossings in ``func`` (the FIFO entries into the framers, the read pointer
into its synchronizer) are then paths of one clock across two trunks of the
top. The partition alone sees both pins at the same time and cannot show
them, and the sign-off sees the partition as a Liberty cell. The check
judges setup and hold slack by capture clock, port rows apart, as in
``func``; the clock tree figures above are not taken in this mode. Its
output goes to ``flat_timing_capture/``.

The scan inputs are timed in the same run, since OpenSTA checks each scan
flop's scan input whatever ``scan_en`` holds (its hold report on route 5
lists scan input endpoints), so the run covers shift too.

Limit: the typical corner is not timed flat, and the hclk and rck trees in
``func`` are left to each level's sign-off and the lane report.

Last runs
---------

The table below is of release 1.0's layouts. The own checks of later
releases are given in their run records; for release 1.3 in
release_1_3_signoff_2. Release 1.0's runs took the partition's route 5
(the ``layout/final.odb`` and SPEF of its complete sign-off run) and the top's route 4 (those of its
partial sign-off run ``build/rwv_top/signoff_a``, which extracted the
ECO layout), with the X checks on both levels' synthesized netlists.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - X check, partition
     - ``rwv_group`` ``1_2_yosys.v``
     - pass, 428 clk_core cycles
   * - X check, top
     - ``rwv_top`` ``1_2_yosys.v`` with the partition's
     - pass, 428 clk_core and 214 hclk cycles
   * - scan shift, partition
     - partition route 5, ECO layout
     - pass, 4 chains, 1,716 scan_clk cycles, no reset edge
   * - scan shift, top
     - top route 4 with partition route 5
     - pass, 16 chains, 27,289 scan flops, 1,966 scan_clk cycles, no edge on
       any of the 5,451 reset nets
   * - lane report, partition
     - partition route 5
     - pass, -0.036 to +0.150 ns slow, +0.002 to +0.067 ns fast, rck
       insertion 0.567 to 0.596 ns
   * - lane report, top
     - top route 4 with partition route 5
     - pass, +0.058 to +0.257 ns slow, +0.041 to +0.111 ns fast, rck
       insertion 0.565 to 0.593 ns (``doc/lane_report.rst``)
   * - flat timing
     - top route 4 with partition route 5
     - pass at both corners

Flat timing, by level (late arrivals, ns):

.. list-table::
   :header-rows: 1

   * - corner
     - top sinks
     - partition sinks
     - insertion
     - spread, late and early
     - least slack
   * - slow
     - 4.374 to 4.718
     - 4.376 to 4.792
     - 4.792
     - 0.418, 0.378
     - setup +0.038 (hclk port), +0.203 (clk_core)
   * - fast
     - 1.850 to 2.036
     - 1.975 to 2.169
     - 2.169
     - 0.319, 0.289
     - hold +0.051 (clk_core), +0.052 (rck, inside the partitions)

On the top's route 3 the flat check failed on the spread (0.754 ns), and,
with the kit's later Liberty, on an hclk port path and a partition hold
path. The route 4 record gives the causes.

Each script was also seen to fail on a bad input. The two bad top netlists
were derived from the top after its clock tree, in the build folder, with the
``sed`` scripts in ``tests/cases/own_checks/`` (for example
``sed -f tests/cases/own_checks/scan_top_reset_bypass.sed rwv_top.v``).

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
   * - scan shift, top
     - ``scan_top_reset_bypass.sed``, the top's core reset synchronizer
       bypass held on its synchronized input
     - fail, 1,785 reset edges during the shift, the first bit out after
       1,541 or 1,542 cycles on the 15 chains that end in core flops
   * - scan shift, top
     - ``scan_top_lockup_closed.sed``, the lockup latch of chain 5 held
       closed
     - fail, chain 5 never gives a bit (256 of 256 wrong), the other 15
       chains pass
   * - lane report, partition
     - limits of +/-5 ns and 5 ns, then the real ones
     - pass with 0 of 32 out of window, then fail as above
   * - flat timing
     - the partition's ``6_final.v`` from the flow in place of the sign-off
       database that its SPEF was extracted from
     - fail, 88 driven nets without parasitics
   * - flat timing
     - the routed top with limits of 4.5 ns and 0.3 ns, against its run
       with the real ones
     - the insertion (4.86 ns), the spread (0.62 ns) and both pair skews
       (0.37 ns) added to the misses at the slow corner, the spread
       (0.35 ns) at the fast corner
   * - flat timing
     - ``flat_ahb_budget.sed`` on the top's functional SDC (AHB input
       budget 8.5 ns in place of 8.3), route 4
     - fail, hclk port setup -0.155 ns on 3 endpoints at the slow corner;
       the same layout passes with the real SDC
   * - flat timing, test capture
     - top route 4, whose scan trunk reaches the partitions' ``scan_clk``
       pins 0.33 to 0.35 ns (fast) before the core trunk reaches their
       ``clk_core`` pins
     - fail, hold -0.465 ns on 314 endpoints (slow) and -0.326 ns on 384
       (fast), the framers' inputs from the FIFO entries; route 5, with the
       trunk balanced, passes
   * - lane report, top
     - ``lane_top_slow_data5.sed``, a delay cell in place of the input
       buffer of ``rd_data[5]``, route 3
     - fail, ``rd_data[5]`` at +0.503 to +0.800 ns at the slow corner (2 of
       128 out of window), table not copied

A single flop in the partition's report path with its reset tied high does
not fail the X check. The verdict and report registers clear within the
first clock cycles of reset while ``cfg_enable`` is 0, so the X never reaches
``rpt_valid``.

The top's checks read the extraction of a partial sign-off run of route 4,
since no complete run of route 4 has been made. A complete run extracts the
same layout with the same command.
