rwv_group routing, run 4
========================

This run takes run 3's placement through the clock tree, routing, the bank
input ECO and a complete sign-off run again, with the lane capture tree held
in place. Synthesis, floorplan and placement were up to date (their stamps
matched), so the RTL and netlist are those of run 3. Every stage ran through
``make`` on eight threads.

Lane capture
------------

In run 3 the rising capture branch was 0.22 ns later than the falling one
(0.777 against 0.555 ns at the slow corner), because ``rck_fifo_buffer`` had
been moved 300 um and loaded the rising mux with 74 fF. At the top that put
every lane outside its +/-0.4 ns window at the slow corner. ``rck_capture.tcl``
now places the capture tree, the capture flops and a delay cell per lane
(``sg13g2_dlygate4sd3_1`` in place of the lane's input buffer) next to the
lane pins and sets them FIRM, and the delay cells ``dont_touch``.

The first try stopped in the tree step's repair::

  [WARNING DPL-0005] Overlap check failed (1).
   u_lane_capture.valid_rise\[6\]$_DFF_PN0_ (sg13g2_sdfrbp_2) overlaps u_lane_capture.valid_rise\[5\]$_DFF_PN0_ (sg13g2_sdfrbp_1)
  [ERROR DPL-0033] detailed placement checks failed.

The lanes of one kind are 16.8 um apart, and a capture flop is 18.24 um
wide, or 19.2 um once repair upsizes it. A held flop cannot move aside.
Setting the flops ``dont_touch`` as well failed in the next repair, since
the resizer then cannot buffer a net into their scan inputs::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_lane_capture.valid_fall\[5\]$_DFF_PN0_/SCD' is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net net16052

Each kind now takes two rows, even lanes in the first and odd lanes in the
second, so that flops in one row are 33.6 um apart. The capture buffers and
muxes moved up to rows 9 to 11.

.. list-table::
   :header-rows: 1

   * - rck branch, final layout (ns)
     - run 3 slow
     - run 4 slow
     - run 4 fast
   * - capture, rising edge
     - 0.777
     - 0.583
     - 0.246
   * - capture, falling edge
     - 0.555
     - 0.559
     - 0.238
   * - FIFO side
     - 1.828
     - 1.728
     - 0.756

The lane report on sign-off's extraction (``lane_report.sh group``) passes
at both corners::

  slow: skew -0.045 to +0.158 ns, rck insertion 0.573 to 0.602 ns
  fast: skew -0.003 to +0.071 ns, rck insertion 0.237 to 0.247 ns
  32 capture flops, 0 out of window
  LANES PASS

Clock tree and routing
----------------------

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS / TNS (ns)
     - hold WNS (ns)
   * - after the tree
     - -1.97 / -87.98
     - -1.22
   * - repair, functional SDC (112 + 88 slew buffers, 31 setup buffers,
       1,065 hold buffers)
     - -0.08 / -0.11
     - -0.20
   * - hold repair, shift SDC
     - +14.54 (shift)
     - +0.05 (shift)
   * - end of global route
     - -0.11 / -0.55
     - +0.05

Global route has no overflow (Metal2 43.7%, Metal3 39.9%, Metal4 14.3%,
Metal5 12.2%). Antenna repair put in 88 diodes for 113 violations, and one
more. Detailed route reached zero markers in its seventh pass, in 749 s, and
after 18 diodes for 7 antenna violations routed clean again.

clk_core insertion on the final layout (``reports/clocks_6_final_*.log``):
2.314 ns mean and 0.346 ns spread at the slow corner, 1.080 ns and 0.175 ns
at the fast one. The banks are 0.032 ns (slow) after the registers' mean.
The timing views give a clock tree path of 1.838 to 2.211 ns (slow).

The bank input ECO found one input within 20% of its slew limit and
buffered it. The flow's final report on the ECO database gives setup
+0.29 ns and hold -0.053 ns at a bank input (``u_bank1.u_sram/A_DIN[49]``),
with one extraction for both corners. Sign-off, one corner at a time, reads
that hold at +0.017 ns (below).

.. image:: rwv_group_route_4.png
   :alt: routed partition

Sign-off
--------

``signoff run signoff/rwv_group.toml --out build/rwv_group/signoff -j 6``
on the ECO database, every check and mode, with six jobs on a shared
machine (about 95 minutes a run).

Two complete runs were made. The first ended::

  SIGNOFF FAIL rwv_group (not signed off): 24 passed; failed: mutants, gatesim, clocks, electrical, record

Electrical, clocks and mutants failed only because their pending rows no
longer had anything under them, so the rows were removed. Gate simulation
failed in every run with a random initial state::

  fail synth/test=framing,seed=2: fails from seed3, ones: %Error: rwv_allocator.sv:588: Assertion failed in rwv_tb.dut.u_allocator

The RTL bench failed the same way with ``+verilator+rand+reset+2
+verilator+seed+3``, at the first clock edge (1 ns). A reset that starts
low from a random value has no falling edge, so the flops behind it keep
their random value until the first clock edge, where the assertions sample
it. The bench's resets now start high and fall at time zero, and every RTL
assertion is disabled during its reset (14 had no ``disable iff``). The
second run, with ``--record``, ended::

  SIGNOFF FAIL rwv_group (not signed off): 27 passed; failed: gatesim

Its gate simulation failed only from an all-ones start::

  fail synth/test=workload,seed=1: fails from ones: BENCH FAIL 0 ns cycle 0: req_valid high while the core is in reset

A clock that starts high from its initial value falls at time zero, and the
request monitor runs on that edge before the reset has reached the request
register. The bench's clocks now start low. The RTL bench then passed from
seed 1, seed 3 and all-ones starts (``test=workload``), and gate simulation
was run again on its own (``--only gatesim``, same layout):

  PASS  gatesim      10 of 10 items passed, 3017 s

Every check of sign-off has now passed on this layout, gate simulation in a
run of its own.

A third complete run, recorded, on the same layout with the fixed bench and
the RTL whose assertions carry reset qualifiers
(``signoff run signoff/rwv_group.toml --out build/rwv_group/signoff -j 6
--record``) ended::

  SIGNOFF PASS rwv_group: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its figures equal run 2's, so runs/signoff.csv did not change. The layout was
not built again for that RTL: the stages' content stamps changed with the
RTL files, and synthesis of the new RTL gave a netlist and database
byte-identical to this run's (``1_2_yosys.v``, ``1_synth.odb``), with every
other stage input unchanged, so the stamps were renewed without a rebuild.

.. list-table::
   :header-rows: 1

   * - check
     - run 2
     - figure or note
   * - lock, design, size, placement, structure, antenna, crossings, grid,
       parasitics, corners, equiv, macros, routing, exceptions,
       constrained, sdc, rtl
     - pass
     -
   * - electrical
     - pass
     - worst bank input slew 0.473 ns (0.595)
   * - slack
     - pass
     - setup +0.242 ns, hold +0.017 ns
   * - clocks
     - pass
     -
   * - bench, coverage
     - pass
     - 10 of 10 runs; line and branch coverage over 90%
   * - power, ir
     - pass
     - 45.9 mW in the workload
   * - lvs, drc
     - pass
     - GDS of the ECO database
   * - mutants
     - pass
     - 26 of 30 (one equivalent and one set aside by rule are redrawn),
       control 19 of 20
   * - gatesim
     - fail
     - all-ones start only, bench fixed since (above)
   * - record
     - written
     - 15 figures in ``runs/signoff.csv``

Timing by mode and corner (worst slack of ``setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
   * - func, slow
     - +0.242
     - +0.175
   * - func, typical
     - +0.486
     - +0.093
   * - func, fast
     - +0.596
     - +0.017
   * - shift, slow
     - +14.989
     - +0.175

The worst bank input slew is 0.473 ns (``u_bank0.u_sram/A_DIN[52]``, limit
0.595), and the worst bank output load 44.5 fF (limit 64).

Own checks on this layout: scan shift through the 4 chains (1,716 scan_clk
cycles, no reset pin edge on 1,167 nets), the four-state simulation of the
synthesized netlist (428 clk_core cycles, no unknown control output) and the
lane report above all pass.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - run 4
   * - setup WNS, func, slow (ns)
     - +0.062
     - +0.242
   * - hold WNS, func, fast (ns)
     - +0.038
     - +0.017
   * - rck capture rising minus falling, slow (ns)
     - 0.222
     - 0.024
   * - lane skew, slow (ns, limit +/-0.4)
     - not run at this level
     - -0.045 to +0.158
