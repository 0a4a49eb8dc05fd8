Release 1.3, layout and sign-off run 2
======================================

Release 1.3 with a failed and a count-only report buffer per partition at
the top (commit 80a9a20, run record release_1_3_size_1) and the error
counters' one-hot read: a new top layout (``make top-eco TOP_CORES=8`` from
synthesis, with the partition's layout of release 1.2), its ECO with the
hold cell trim of commit adaa040, the partition's sign-off with the release
bars, and the top's sign-off with ``--record`` and with the release bars.
The RTL that the final sign-off runs read is commit 0937076's, which adds
the report-port assertions described below to the arbiter; its synthesized
top netlist is the one the layout was made from.

.. image:: release_1_3_signoff_2.png

The routed top after its ECO: the four partitions along the south edge,
the top logic and the two queue banks in the north strip.

Report rule: from the bench into the arbiter
--------------------------------------------

The partition's first sign-off run with the release bars on commit 80a9a20
failed its mutants check, 25 of 30 (the bar is 26), since the RTL's new
contents draw new mutants. One survivor, mutant 0, sets ``close_added`` for
track 7 in rwv_verdict, so that clean pairs of track 7 give count-only
reports with no mismatched byte. The top adds zero to the error counters
and no port shows it. A bench monitor of the partitions' report ports
(commit d286c4c) caught it, and the partition's sign-off then caught 26 of
30, but sign-off's design check failed with ``bench/inside: 16 places where
the bench reaches inside the design`` (``dut.u_group0`` to
``dut.u_group3``), and the top's mutant bench did not build (``Can't find
definition of 'u_group0'``), since the top's mutant runs replace those
instances. A CI run of that commit failed on both. The monitor was taken
out again (commit 54aa51c) and its two rules now stand as assertions on the
report arbiter's input ports (commit cbe38dc): a report carries a failure or
a mismatched byte, and FAILED follows flag bits 0 to 4.

- Scratch copy ``/var/cache/lavender-s19/mut0``: the RTL of cbe38dc with
  mutant 0 written into rwv_verdict, sign-off's bench flags, the workload
  run: ``%Error: rwv_report_arbiter.sv:222: Assertion failed in
  rwv_tb.dut.u_report_arbiter.g_report_rule[0]`` at 44,983 ns, exit 1.
- Yosys's netlist of the top with the assertions equals the netlist that the
  layout was made from, apart from the source paths in its attributes (flow
  synthesis in a second checkout, compared after replacing the path).
- The formal flow's reader rejected the implication (``|->``) in the new
  assertions ("unsupported SVA feature"), so ``report_bound`` ended ``bmc
  ERROR`` on commit cbe38dc (found by a CI trial). Commit 0937076 writes
  them as ``!rpt_valid[p] || ...`` and the harness assumes the same two
  rules on its inputs; without the assumptions ``bmc`` fails on the
  assertions, with them ``PASS report_bound: bmc 12 cycles, k-induction at
  depth 6, grant at the limit covered, in 4 s``. The scratch copy with
  mutant 0 stops on the rewritten assertion at 44,983 ns as before, and the
  synthesized top netlist is again unchanged (``cmp`` equal).

Top layout
----------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis, floorplan
     - 46, 35
     - 29,734 cells in sign-off's size check
   * - placement
     - 1,200 (beside the partition's sign-off)
     -
   * - clock tree
     - 200
     - setup -0.14 ns, hold +0.05 ns after repair (estimate)
   * - global route
     - 233
     - no overflow (9.07% of the resources used); setup -0.063 ns after
       repair, 7 endpoints
   * - detailed route
     - 886
     - 0 violations after the ninth iteration
   * - final
     - 90
     -
   * - ECO, first
     - 635
     - -0.070 ns on sign-off's extraction before its edits
   * - ECO with the hold cell trim
     - 817
     - the same -0.070 ns before its edits; +0.039 ns setup and +0.008 ns
       hold on the placement estimate after them

The first ECO's layout failed the top's sign-off run ``s18-top-1`` on
setup alone among the checks it had reached: -0.085 ns from
``ahb_haddr[7]`` to ``u_ahb_regs.count_request``. The path passes four
``dlygate4sd3_1`` cells in series that the clock tree stage's hold repair
put on the port's net, and the ECO's setup repair had resized a cell on it
that legalisation then moved 35 um. Two of the four hold cells had 0.36 ns
and 0.68 ns of hold slack to spare. In a trial on that database, giving two
of them ``buf_1`` cells raised the path to +0.114 ns with no hold change.
The ECO now does that before its setup repair: a hold cell with less than
0.05 ns of setup slack takes the fastest of ``buf_1``, ``dlygate4sd1_1``
and ``dlygate4sd2_1`` that keeps 0.05 ns of hold slack through it
(``flow/rwv_top/eco_final.tcl``, commit adaa040). On this layout it
changed three:

::

   hold cell hold15461: sg13g2_buf_1, setup 0.024 to 0.547 ns, hold 0.685 to 0.480 ns
   hold cell hold15382: sg13g2_buf_1, setup -0.070 to 0.552 ns, hold 0.357 to 0.125 ns
   hold cell hold15299: sg13g2_buf_1, setup -0.026 to 0.537 ns, hold 0.628 to 0.425 ns

Partition sign-off
------------------

The partition's layout and views are release 1.2's (release_1_3_signoff_1).
``make group-signoff SIGNOFF_FLAGS=--release GROUP_SIGNOFF_CORES=6`` on
commit cbe38dc ended ``SIGNOFF PASS rwv_group-1.3: 30 passed``, and the same
with ``GROUP_SIGNOFF_CORES=8`` on commit 0937076 (the assertions rewritten,
below):

::

   PASS  mutants      2 of 2 items passed, 2099 s
           note: survivor 12 (all): rtl/rwv_clock_mux.sv:9: u_core_reset_sync.scan_mode stuck at 0 at pin S of u_rck_mux.u_mux
           note: survivor 22 (all): rtl/rwv_comparator.sv:193: 'compare && word_position == 2'd3 && word_lsb == 1'(lsb)' stuck at 0, in the logic of u_comparator.g_track[4].word_valid
           note: survivor 23 (all): rtl/rwv_framer.sv:433: u_framer5.u_history_gate.enable stuck at 1
           note: survivor 24 (all): rtl/rwv_framer.sv:164: u_framer0.locked stuck at 1 in 'locked && position >= 12'(HEADER_BITS - d)', in the logic of u_framer0.in_data
           note: survivor 93 (control): rtl/rwv_echo_writer.sv:376: u_echo_writer.g_owed[4].echo_due stuck at 0 as the condition of 'end else if (echo_due) begin', in the logic of u_echo_writer.g_owed[4].virtual_slot
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rwv_group-1.3: 30 passed; not applicable: frozen, rebuilt, levels, faults

Mutants 26 of 30 and 19 of 20; setup +0.192 ns, hold +0.051 ns, 50.59 mW,
IR 0.074% VDD and 0.065% VSS, coverage 99.86% of lines and 99.26% of
branches, the figures of release 1.2's layout. The four survivors of all
modules and the control survivor were not analysed.

Top sign-off with --record
--------------------------

``signoff run signoff/rwv_top.toml --record -j 13 --out build/rwv_top/signoff``
on commit cbe38dc and the layout of the ECO with the hold cell trim
(``flow/rwv_top/eco_final.tcl`` of commit adaa040)::

   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rwv_top-1.3: 30 passed; not applicable: frozen, rebuilt, faults, record

A run with both ``--record`` and ``--release`` is refused (``SIGNOFF ERROR:
CI and releases compare figures with the record; write it in a run of your
own``). An earlier run of the same layout without ``--record``
(``build/signoff/s19-top-1``) failed only drc and lvs, whose partition
report the partition's run beside it had just emptied, levels, for the same
reason, and record.

Test capture
------------

The project's own flat timing of test capture, on sign-off's extraction of
that layout, failed hold on scan_clk: -0.064 ns slow (21 endpoints) and
-0.014 ns fast (7 endpoints), at the read pointer synchronizers of the
partitions' FIFOs. Per partition (ns):

.. list-table::
   :header-rows: 1

   * - partition
     - scan leg after clk_core, fast and slow (the ECO's own figures)
     - read pointer synchronizers, fast
     - the same, slow
   * - u_group0
     - -0.061, -0.160
     - +0.036 (FIFO entries +0.023)
     - -0.002
   * - u_group1
     - -0.030, -0.109
     - +0.001
     - -0.064
   * - u_group2
     - -0.014, -0.180
     - -0.014
     - +0.040
   * - u_group3
     - -0.013, -0.152
     - -0.005
     - -0.015

The ECO aimed each leg at -0.02 ns fast and let it lie up to -0.10 ns slow.
The read pointer synchronizers want the leg early, the FIFO entries into
the framers want it late, and on this layout the fast window measured this
way lies at about -0.081 to -0.029 ns, with the slow offset below about
-0.16 ns. A second ECO aimed at -0.065 ns with a slow limit of -0.165 ns
left u_group0 at -0.098 ns fast, where its FIFO entries read -0.019 ns
fast (slow passed with +0.069 ns). The third ECO (commit 688c987) gives each
leg the cell or the pair of buffers that leaves it deepest inside both
limits:

::

   scan leg u_group0: sg13g2_buf_16 then sg13g2_buf_16 beside the pin
   scan leg u_group0 after: -0.064 ns fast, -0.181 ns slow after clk_core
   scan leg u_group1: sg13g2_buf_4 beside the pin
   scan leg u_group1 after: -0.067 ns fast, -0.203 ns slow after clk_core
   scan leg u_group2: sg13g2_buf_16 then sg13g2_buf_1 beside the pin
   scan leg u_group2 after: -0.055 ns fast, -0.277 ns slow after clk_core
   scan leg u_group3: sg13g2_buf_1 beside the pin
   scan leg u_group3 after: -0.058 ns fast, -0.264 ns slow after clk_core

Flat timing of capture on its final extraction passes: hold +0.056 ns slow
and +0.009 ns fast on scan_clk. The ECO's other edits and its setup and
hold figures on the placement estimate (+0.039 ns and +0.008 ns) were the
same as before. The ECOs ran in 817 s (the one with the hold cell trim), 836 s
and 786 s with eight threads; the third ran in a second work folder holding the same
routed database and was then put in place of the first, with the stamps of
the earlier stages recorded again without running them, since the
synthesized netlist of commit 0937076 is the one of commit 80a9a20.

Top sign-off with the release bars
----------------------------------

``signoff run signoff/rwv_top.toml --release -j 14 --out
build/rwv_top/signoff_release`` on commit 688c987 and the third ECO's
layout::

   PASS  size         2 of 2 items passed
           cells: 29734 cells (at most 30000), buffers and ties aside
   PASS  slack        36 of 36 items passed
           setup/func/slow_1p08V_125C: 0.091562 ns, ahb_htrans[1] to u_ahb_regs.hrdata[19]
           hold/func/fast_1p32V_m40C: 0.007874 ns, u_ahb_regs.hold_set_time[6] to itself
           hold/shift/fast_1p32V_m40C: 0.098252 ns
   PASS  electrical   19 of 19 items passed (worst slew 0.5214 ns at a bank input, limit 0.5952)
   PASS  clocks       13 of 13 items passed (hclk clock slew 102.79 ps, limit 150)
   PASS  ir           2 of 2 items passed (0.1335% VDD, 0.158% VSS)
   PASS  power        8 of 8 items passed (245.6 mW on the workload, typical corner)
   PASS  coverage     3 of 3 items passed (99.592% of lines, 99.074% of branches)
   PASS  mutants      2 of 2 items passed (27 of 30, 19 of 20 in control)
   PASS  levels       1 of 1 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS rwv_top-1.3: 31 passed; not applicable: frozen, rebuilt, faults

The mutant survivors are 10 and 12 (never-reset state of a syndrome track
and of a lane capture flop), 13 (a comparator's read arbiter term) and 107
in control (a framer's decision flag), the same mutants as release 1.2's 9,
11, 12 and 106 under new numbers. The bench's runs took 50 s to 60 s in all
in these runs, over the 40 s that sign-off asks for.

Own checks
----------

Partition, ``make own-checks`` on its sign-off run: ``XCHECK PASS: 428
clk_core cycles checked``, ``SCAN PASS: 4 chains, 1808 scan_clk cycles``,
``LANES PASS``.

Top: the X check on the synthesized netlists (``XCHECK PASS: 428 clk_core
and 214 hclk cycles checked``), and on the third ECO's layout with its
final extraction and the partition's sign-off extraction the scan shift
(``SCAN PASS: 16 chains, 2071 scan_clk cycles``), the lane report (128
capture flops, none out of window: +0.037 to +0.225 ns slow and +0.034 to
+0.101 ns fast, rck insertion 0.594 to 0.613 ns slow), flat timing in
functional mode (``FLAT PASS`` at both corners: clk_core insertion 4.881
ns, spread 0.611 ns late and 0.553 ns early slow; setup +0.192 ns clk_core
and +0.092 ns hclk ports slow, hold +0.052 ns clk_core and +0.008 ns hclk
fast) and in test capture (above). These ran with the script commands of
``make top-own-checks`` on those files, not through make, whose target
would first run the top's sign-off again.

The kit's extra DRC rule decks on the partition (``make extra-decks-group
EXTRA_DECK_CORES=12``, 1,563 s): ``PASS  drc  3 of 3 items passed``;
density was not checked.

Not run: the kit's extra DRC decks on the top, a rebuild from an empty
``build/``, the hand-off views and their read-back.
