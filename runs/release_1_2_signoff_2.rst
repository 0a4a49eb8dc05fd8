Release 1.2, layout and sign-off run 2
======================================

The top's second layout of release 1.2, on the partition layout of
release_1_2_signoff_1 (unchanged: its stages read up to date), with the
partition's full sign-off runs. Commits 69fe999 (floorplan and clock tree
stage), 683abda and a8110d3 and the ECO commits after them; the machine ran
the partition's sign-off runs beside the top's flow.

.. image:: release_1_2_signoff_2.png

Partition
---------

``make group-signoff GROUP_SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record`` at
commit 663cd09 (the bench with the model's functions out of line), 2,123 s
of sign-off::

  PASS  bench        11 of 11 items passed, 1791 s
  PASS  power        4 of 4 items passed, 1801 s
  PASS  coverage     3 of 3 items passed, 1804 s
  PASS  gatesim      12 of 12 items passed, 1896 s
  PASS  ir           2 of 2 items passed, 1967 s
  PASS  lvs          10 of 10 items passed, 2019 s
  PASS  drc          3 of 3 items passed, 2031 s
  PASS  mutants      2 of 2 items passed, 2123 s
  SIGNOFF PASS rwv_group-1.2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed too (lock, design, size, placement, structure,
antenna, crossings, grid, macros, equiv, parasitics, electrical, slack,
corners, routing, constrained, clocks, exceptions, sdc, rtl, goals).
Figures: setup +0.192 ns (slow), hold +0.051 ns (fast), 50.59 mW on the
workload at the typical corner, IR drop 0.074% VDD and 0.065% VSS, lines
99.86% and branches 99.26% covered, mutants 26 of 30 (bar 85%) and 19 of 20
in control, 51,417 cells from synthesis. The fifteen figures went to
runs/signoff.csv.

``signoff run signoff/rwv_group.toml --release -j 5`` at commit 69fe999
(the partition's inputs as above), 2,706 s: ``PASS  record  17 of 17 items
passed`` and ``SIGNOFF PASS rwv_group-1.2: 30 passed; not applicable:
frozen, rebuilt, levels, faults``.

The partition's own checks (``make own-checks``): ``XCHECK PASS: 428
clk_core cycles checked``, ``SCAN PASS: 4 chains, 1808 scan_clk cycles``
(1,552, 1,552, 1,552 and 1,550 flops), ``LANES PASS`` at both corners.

The kit's extra DRC rule decks (``make extra-decks-group
EXTRA_DECK_CORES=3``, 1,925 s): ``PASS  drc  3 of 3 items passed``; density
was not checked.

Top: the cause of release_1_2_signoff_1's misses
------------------------------------------------

The AHB read path of release_1_2_signoff_1 (-2.758 ns) runs through the
rows between the two queue banks, which sit against the north edge with a
480 um gap under the AHB and request pins. Cell area in 40 um windows of
those rows, read from the clock tree stage's database of that layout, was
0.7 to 0.9 after placement and 0.9 to 1.05 after the stage's repair: 571 of
its 663 hold delay cells (``sg13g2_dlygate4sd3_1``) sit in the gap. They
serve the 0.5 ns hold uncertainty of hclk on the AHB inputs (minimum input
delay 0), on the paths from the AHB registers to the hrdata ports, and on
the register-to-register paths of the AHB registers and the configuration
holding register that release 1.2 added (``reg_track_enable``,
``hold_track_enable``, ``hold_set_time`` and the like). Legalisation then
moved input and output buffers and gates of the read path up to 134 um out
of the gap (``input386``, ``_33837_``, ``output665``), and the path missed.

Clock tree stage trials, each in a build folder of its own from synthesis,
four threads each:

.. list-table::
   :header-rows: 1

   * - trial
     - bank gap
     - setup after the stage's hold repair and legalisation (estimate)
     - after global route
   * - h_top (release 1.2's first layout, nets of hclk paths held during hold repair)
     - 480 um
     - -1.82 ns, cells moved up to 197 um
     - not run
   * - A
     - 720 um
     - -1.20 ns and still repairing when stopped
     - not run
   * - B
     - 960 um
     - -1.79 ns after the first legalisation (moves up to 132 um), 0.00 ns
       after a second setup repair and legalisation; hold +0.05 ns
     - clk_core +0.052 ns, hclk +0.410 ns (placement estimate of the
       global-routed database)

With 960 um no hclk path was within 2 ns of setup when hold was repaired,
so the held-net rule held no net, and the hold repair put in 330 delay cells
against 663. The hclk tree's longest leaf net reached 248 um (0.065 ns of
slew on the estimate, slow) against 672 um (0.186 ns) on the first layout.

The flow took B: ``place_macros.tcl`` sets the gap to 960 um and
``cts_repair.tcl`` repairs setup once more after legalising the hold
cells (69fe999).

Top layout
----------

``make top-eco TOP_CORES=8`` at 69fe999: floorplan 31 s, placement 193 s,
clock tree 235 s, global route 201 s, detailed route 1,277 s, final 119 s.
The clock tree stage ended at 0.00 ns setup and +0.05 ns hold on the
estimate, the same as trial B. The flow's clock report on the routed
database (slow): clk_core flat insertion 4.779 ns, spread 0.536 ns.

The ECO stopped on its first run: the new buffer beside a violating net's
driver was looked for among the loads of the net (``invalid command name
"NULL"``); 683abda finds it on the driver's net and leaves nets into the
queue banks to the bank input buffers. The ECO then read sign-off's
extraction at -0.072 ns setup and +0.053 ns hold before its edits, sized
two cells, and put in one clock leg buffer, one scan leg buffer, six bank
input buffers and four scan_mode buffers (616 s).

Sign-off of that ECO (``make top-signoff TOP_SIGNOFF_CORES=10
SIGNOFF_FLAGS=--record``, 2,147 s) passed every check and failed only on
the three pending rows, whose checks now pass::

  FAIL  electrical   19 of 20 items passed, 140 s
        fail pending/slew/*/slow_1p08V_125C: nothing fails under the pending row rwv_top-1.2:electrical:slew/*/slow_1p08V_125C: remove the row
  FAIL  slack        36 of 37 items passed, 142 s
        fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row rwv_top-1.2:slack:setup/func/slow_1p08V_125C: remove the row
  FAIL  clocks       13 of 14 items passed, 752 s
        fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row rwv_top-1.2:clocks:slew/*/typ_1p20V_25C: remove the row
  SIGNOFF FAIL rwv_top-1.2 (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record

Setup +0.084 ns (``ahb_haddr[11]`` to ``u_ahb_regs.hrdata[27]``), hold
+0.053 ns, 245 mW, IR drop 0.129% VSS and 0.106% VDD, coverage 99.59% lines
and 98.89% branches, mutants 26 of 30 and 19 of 20. The figures that this
failed run wrote to runs/signoff.csv were taken out again, and the rows
left signoff/pending (a8110d3).

Our own checks on that ECO: flat timing in functional mode passes at both
corners (slow: clk_core +0.192 ns setup, hclk ports +0.084 ns; insertion
4.813 ns, spread 0.533 ns), lane report, X check and scan shift
(``SCAN PASS: 16 chains, 2065 scan_clk cycles``) pass. Flat timing of test
capture missed hold at the fast corner by 0.079 ns on 63 endpoints, now on
the other side of the window: the FIFO entries into the framers
(``u_group3/u_fifo3.g_entry[6].entry_word[6]`` to
``u_group3/u_framer3.bit_data[1]``), with the legs 0.11 to 0.14 ns before
clk_core. Per partition at the fast corner the entries read -0.050 to
-0.079 ns and the read pointer synchronizers +0.120 to +0.153 ns, so each
window is about 0.07 ns wide with its middle 0.085 to 0.115 ns later than
the legs stood. The ECO's aim is now -0.02 ns (a8110d3). Its next run chose
``sg13g2_dlygate4sd2_1`` at the scan root and put legs at -0.022 to
-0.046 ns, but u_group3's at -0.070 ns, since a buffer beside the pin adds
too little; the legs may now take delay gates too.

Final ECO and sign-off
----------------------

The third ECO run (``make top-eco TOP_CORES=12``, 545 s) chose
``sg13g2_dlygate4sd2_1`` at the scan root and put a cell beside each
partition's ``scan_clk`` pin::

  scan leg u_group0: sg13g2_buf_4 beside the pin
  scan leg u_group0 after: -0.036 ns fast, -0.202 ns slow after clk_core
  scan leg u_group1: sg13g2_buf_1 beside the pin
  scan leg u_group1 after: -0.022 ns fast, -0.180 ns slow after clk_core
  scan leg u_group2: sg13g2_dlygate4sd1_1 beside the pin
  scan leg u_group2 after: -0.009 ns fast, -0.124 ns slow after clk_core
  scan leg u_group3: sg13g2_dlygate4sd1_1 beside the pin
  scan leg u_group3 after: -0.033 ns fast, -0.192 ns slow after clk_core
  eco: 1 clock leg buffers, 4 scan leg buffers, 0 driver buffers, 6 bank input buffers, 4 scan_mode buffers, 0 repair buffers, 0 hold buffers

``make top-signoff TOP_SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record``, 2,132 s::

  PASS  electrical   19 of 19 items passed, 154 s
  PASS  slack        36 of 36 items passed, 156 s
  PASS  clocks       13 of 13 items passed, 789 s
  PASS  bench        21 of 21 items passed, 1058 s
  PASS  coverage     3 of 3 items passed, 1272 s
  PASS  power        8 of 8 items passed, 1343 s
  PASS  gatesim      24 of 24 items passed, 1361 s
  PASS  ir           2 of 2 items passed, 1471 s
  PASS  lvs          11 of 11 items passed, 1744 s
  PASS  drc          3 of 3 items passed, 1832 s
  PASS  mutants      2 of 2 items passed, 2132 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS rwv_top-1.2: 30 passed; not applicable: frozen, rebuilt, faults, record

Lock, design, size, structure, crossings, placement, antenna, equiv,
parasitics, corners, constrained, exceptions, sdc, grid, routing, macros,
rtl and goals passed as well. Figures: setup +0.085 ns (``ahb_haddr[11]`` to
``u_ahb_regs.hrdata[27]``, slow), hold +0.053 ns func and +0.135 ns shift
(fast), no pin over its slew or load limit (worst slew 0.505 ns at a queue
bank input against 0.595 ns), hclk clock slew 71.1 ps at the typical corner
against 150 ps, 245 mW on the workload (typical), IR drop 0.106% VDD and
0.129% VSS, lines 99.59% and branches 98.89% covered, mutants 26 of 30
and 19 of 20 in control. Survivors: 7 (the allocator's ``grant_written``
test), 9 and 11 (lost resets of a syndrome state and a falling-edge capture
flop), 12 (the read arbiter's pointer bit) and, in control, 106 (the
framer's decision flag). The 18 figures went to runs/signoff.csv.

Our own checks on this layout and sign-off's extraction of it and of the
partition:

* Flat timing, functional mode: ``FLAT PASS`` at both corners. Slow:
  clk_core +0.192 ns setup, hclk ports +0.085 ns; insertion 4.813 ns,
  spread 0.533 ns late and 0.482 ns early. Fast: clk_core hold +0.052 ns,
  insertion 2.128 ns, spread 0.304 ns.
* Flat timing, test capture: ``FLAT PASS`` at both corners, hold +0.012 ns
  (slow) and +0.005 ns (fast) on scan_clk, +0.408 and +0.187 ns at the
  ports.
* Lane report: ``LANES PASS`` at both corners, data minus rck +0.037 to
  +0.225 ns slow and +0.034 to +0.101 ns fast, rck insertion at most
  0.613 ns (doc/lane_report.rst, regenerated from this run).
* X check: ``XCHECK PASS: 428 clk_core and 214 hclk cycles checked``.
* Scan shift: ``SCAN PASS: 16 chains, 2065 scan_clk cycles``, chains of
  1,743 to 1,809 flops as on release_1_2_signoff_1.
* The flow's target check (``make top-check``) failed all 16 chains and
  counted the lockup latches as flops without scan (17 misses): it had not
  been taught the lockup latches. It now walks through each chain's latch
  and passes (``check_targets: all targets met``), and a copy of the placed
  database whose chain 5 bypasses its latch fails it with ``MISS chain 5
  passes 0 lockup latches, expected 1``.

signoff/pending is empty.

The release bars on the top: ``signoff run signoff/rwv_top.toml --release
--out build/rwv_top/release -j 8`` on this layout, beside the top's extra
decks, 2,934 s::

  PASS  drc          3 of 3 items passed, 2501 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  lvs          11 of 11 items passed, 2602 s
  PASS  mutants      2 of 2 items passed, 2925 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rwv_top-1.2: 31 passed; not applicable: frozen, rebuilt, faults

The kit's extra DRC decks on the top (``make extra-decks-top
EXTRA_DECK_CORES=7``, started at 18:57 UTC beside the release run): when
this record was written (21:25 UTC) five of the six decks had ended, each
log closing with ``Number of DRC errors for maximum rule set: 0``, and the
sixth had run for 2 h 6 min; sign-off gave no verdict, so the top's extra
decks have no result on this layout.

Open after this run: test capture passes by +0.005 ns only; DRC density is
not checked; the top's extra decks have no verdict; no rebuild of this
commit from an empty ``build/``.

Hand-off views
--------------

``make handoff`` and ``make handoff-readback`` on these layouts (about
7 minutes): ``readback: 21 passed, 0 failed``.

After the sign-off runs: survivor 7
-----------------------------------

Sign-off's mutant 7 on the top (bit 1 of the failed set stuck at 1 in the
allocator's ``grant_written`` wrap test) survived both top runs, though the
allocation run's take-over at FLIGHT 1 had failed on a hand-mutated copy.
Its mutant netlist unrolls the test once per row, and the mutation sits in
row 9's copy alone; the case's take-over is on row 2, and with
``+signoff_mutant=7 +verbose`` the run still gave ``target 162/24 failed
161/23``. The allocation run gained the same take-over on row 9 (set 152 of
track 20 books 153/21, then set 168 of track 21 must get 169/22). Sign-off's
mutant bench of this run, rebuilt with the new bench from its own build
command::

  mutant 7:   BENCH FAIL 143691085 ns cycle 17243: target 171/22 failed 168/21 mismatches 0 flags 11, reference target 169/22 (age 8)
  no mutant:  request cycle 17243 (presented 17243): target 169/22 failed 168/21 mismatches 0 flags 11
              BENCH PASS

``signoff run signoff/rwv_top.toml --only bench -j 2`` with the new bench
on the RTL: ``PASS  bench  21 of 21 items passed`` (51 s of runs). The
sign-off runs above were made with the bench before this case. A CI run
of sign-off's mutants check with it (ci_trial_4) caught 27 of 30 on the
top, mutant 7 among them.
