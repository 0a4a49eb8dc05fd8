Runs
====

One row per run that decided something. Timing is at the slow corner
(slow_1p08V_125C) with 5% derates and the specification's uncertainties,
setup WNS and TNS of clk_core; hold at the fast corner once there is a tree.
Area is the placed standard-cell area without macros. A dash means the stage
did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - rwv_group_place_1
     - rwv_group
     - detailed placement, ideal clocks
     - -0.226
     - -1.83
     - -
     - -
     - -
     - 1,285,484 with banks, after placement and repair (50.3% of the core at the floorplan)
   * - rwv_top_place_1
     - rwv_top
     - detailed placement, ideal clocks
     - -11.54
     - -5,052
     - -0.28, slow corner, before repair
     - -
     - -
     - 457,940 (20.0% of the free core)
   * - rwv_top_place_2
     - rwv_top
     - detailed placement, ideal clocks
     - +0.465 (lanes -1.87 to -2.19 against the partition's pre-tree view)
     - 0
     - -0.487, slow corner, before repair
     - 0 (scratch global route)
     - -
     - 505,098 (11.0% of the free core, 51% in the logic block)
   * - rwv_group_route_1
     - rwv_group
     - detailed route clean, antennas repaired; no final report (the RTL changed)
     - -0.02 (flow, global route)
     - -0.02
     - +0.05 (flow estimate)
     - 0
     - 0 (router)
     - 1,382,739 (56% with banks)
   * - rwv_group_route_2
     - rwv_group
     - GDS; sign-off run without the benches, with drc, lvs, rtl, power and ir unfinished
     - -0.140 (sign-off)
     - -1.74
     - +0.122 func, +0.020 shift (sign-off, fast)
     - 0
     - 0 (router; deck unfinished)
     - 1,426,223 (58% with banks)
   * - rwv_group_route_3
     - rwv_group
     - GDS, then the bank input ECO; complete sign-off run started, unfinished (equiv, routing, macros, placement, bench, lvs passed; slack passed before the ECO)
     - +0.062 (sign-off)
     - 0
     - +0.038 func, +0.044 shift (sign-off, fast)
     - 0
     - 0 (router; deck unfinished)
     - 1,438,408 (58% with banks)
   * - rwv_top_route_1
     - rwv_top
     - GDS merged with the older partition; sign-off run unfinished (lock, design, size, equiv passed)
     - -0.052 (flow, global route)
     - -
     - +0.051 (flow, global route)
     - 0
     - 0 (router; deck unfinished)
     - 35,734 cells
   * - rwv_group_route_4
     - rwv_group
     - GDS and the bank input ECO from run 3's placement with the lane capture tree held in place; three complete sign-off runs, the third recorded and SIGNOFF PASS
     - +0.242 (sign-off)
     - 0
     - +0.017 func, +0.175 shift (sign-off)
     - 0
     - 0 (sign-off drc)
     - 838,680 (sign-off cell area)
   * - rwv_top_route_2
     - rwv_top
     - GDS on partition route 4's views and GDS; complete sign-off run
     - +0.209 (sign-off)
     - 0
     - +0.001 func, -0.206 shift (sign-off)
     - 0
     - 0 (router; sign-off drc unfinished)
     - 38,000 cells placed
   * - rwv_top_route_3
     - rwv_top
     - GDS from synthesis on partition route 4, then the top's ECO stage (scan_mode buffering, one load buffer, 2 hold cells); complete recorded sign-off run ended SIGNOFF OPEN, mutants the only open check
     - +0.072 (sign-off)
     - 0
     - +0.068 func, +0.105 shift (sign-off, fast)
     - 0
     - 0 (sign-off drc)
     - 39,046 cells placed (sign-off figure)
   * - rwv_group_route_5
     - rwv_group
     - route 4's routed database through a new ECO (sign-off's extraction, fast hold at 0.05 ns), views from sign-off's extraction; complete recorded sign-off run, SIGNOFF PASS
     - +0.242 (sign-off)
     - 0
     - +0.051 func, +0.039 shift (sign-off, fast)
     - 0
     - 0 (sign-off drc)
     - 838,793 (sign-off cell area)
   * - rwv_top_route_4
     - rwv_top
     - GDS from synthesis on partition route 5's views, clock model with the late derate, ECO with clock legs, setup and bank slews; partial sign-off runs (all but drc and mutants) pass, own checks pass; no complete run
     - +0.038 (sign-off, partial run)
     - 0
     - +0.066 func, +0.087 shift (sign-off, fast)
     - 0
     - not run on this layout (router: 0)
     - 39,123 cells placed (sign-off figure)
   * - handoff_1
     - both
     - hand-off views of top route 4 and partition route 5, read back as an integrator would: 21 steps passed
     - -
     - -
     - -
     - -
     - -
     - -
   * - rwv_top_route_5
     - rwv_top
     - route 4's routed database through the ECO stage again, with the scan trunk balanced for test capture; own checks pass, test capture among them; its complete recorded sign-off run's report was lost
     - +0.004 (sign-off, hclk port; figure from that run's record)
     - 0
     - +0.066 func, +0.087 shift (hand-off read-back, fast)
     - 0
     - extra decks clean but latch-up, which had not ended
     - 39,122 cells placed
   * - handoff_2
     - both
     - hand-off views of top route 5 and partition route 5, read back: 21 steps passed
     - -
     - -
     - -
     - -
     - -
     - -
   * - make_signoff_1
     - both
     - ``make signoff`` from an empty build at commit a675d68, 2 h 41 min: both levels rebuilt to route 5's layouts, SIGNOFF PASS at both (extra DRC decks not run), every own check passes, hand-off read back (21 passed); release bars on the same build: SIGNOFF PASS at both (release 1.0)
     - +0.242 partition, +0.004 top (sign-off)
     - 0
     - partition +0.051 func, +0.039 shift; top +0.066 func, +0.087 shift (sign-off, fast)
     - 0
     - 0 (sign-off drc, main deck)
     - partition 838,793, top 609,544 (sign-off cell area)
   * - ci_trial_1
     - both
     - ``.ci/run`` from a fresh clone of b0dd047 with an empty HOME and five cores on a busy machine: 6 steps passed, exit 0 in 3,099 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - release_1_1_eco_1
     - rwv_group, release 1.1
     - cone-copy ECO through global route of every net; detailed route not finished
     - -1.343 (placement estimate after repair)
     - -
     - -0.123 (same)
     - 17,223
     - -
     - -
   * - release_1_1_eco_2
     - rwv_group, release 1.1
     - cone-copy ECO of the committed RTL through global route; stopped at detailed route
     - -1.028 (the ECO's session after repair); -5.12 in a session of its own, behind a 19-buffer chain
     - -7.6
     - -0.078
     - 26,135
     - -
     - -
   * - ci_trial_2
     - both
     - ``.ci/run`` from a fresh clone of fdcf6b0 with an empty HOME and eight cores: 10 steps passed, release 1.1's top mutants failed (24 of 30, now pending), 3,244 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - release_1_1_eco_3
     - rwv_group, release 1.1
     - cone-copy ECO with timing-driven placement of the added cells, routed, two fix rounds on sign-off's extraction
     - -0.244 (sign-off extraction, slow)
     - -0.86
     - +0.050
     - 0
     - 0 (detailed router)
     - -
   * - mutants_1_1
     - rwv_top, release 1.1
     - ``--only mutants`` with the bench cases for the new survivors: 26 of 30, 20 of 20 in control
     - -
     - -
     - -
     - -
     - -
     - -
   * - release_1_1_signoff_1
     - rwv_group, release 1.1
     - full sign-off run on release_1_1_eco_3's layout, not finished: lvs, drc, routing, equiv, bench, coverage, rtl, power, ir, mutants pass; slack, electrical (clock leaf fanout), clocks (leaf slew) and frozen (one stale name) fail
     - -0.244 (sign-off)
     - -0.86
     - -0.004 shift, fast
     - -
     - 0 (sign-off drc, main deck)
     - -
   * - release_1_1_eco_4
     - rwv_group, release 1.1
     - cone-copy ECO with clock leaves taken after placement, routed, two fix rounds with useful skew and shift hold cells (a third round, -1.867 ns, dropped)
     - -0.251 (sign-off extraction, slow)
     - -
     - +0.051
     - 0
     - 0 (detailed router)
     - -
   * - release_1_1_top_eco_1
     - rwv_top, release 1.1
     - cone-copy ECO of STATUS.CONFIG_BUSY (36 cells added) on the 1.1 partition's views, routed; no fix round
     - -0.423 (sign-off extraction, slow, AHB-Lite port path into ``hrdata[1]``)
     - -
     - +0.066
     - 0
     - 0 (detailed router)
     - -
   * - release_1_1_signoff_2
     - rwv_group, release 1.1
     - full sign-off run on release_1_1_eco_4's layout, not finished: frozen, routing, antenna, grid, crossings, macros pass; slack (setup, pending), electrical (one bank input slew, two flop outputs' capacitance) and equiv (two new flops on ungated clock leaves) fail
     - -0.251 (sign-off)
     - -6.11
     - pass in both modes
     - -
     - not finished
     - -
   * - release_1_1_eco_5
     - rwv_group, release 1.1
     - cone-copy ECO with clock leaves taken after the last legalization and ECO wire capacitance in the estimates, routed, two fix rounds with slew and capacitance repair
     - -0.230 (sign-off extraction, slow)
     - -3.32
     - +0.006
     - 0
     - 0 (detailed router)
     - -
   * - release_1_1_top_eco_2
     - rwv_top, release 1.1
     - cone-copy ECO of STATUS.CONFIG_BUSY with port taps past release 1.0's hold cells, routed, one fix round on sign-off's extraction (two delay cells shortened)
     - +0.051 on flop and port paths, 0 at the lockup latches (sign-off extraction, slow)
     - 0
     - +0.066
     - 0
     - 0 (detailed router)
     - -
   * - release_1_1_signoff_3
     - both levels, release 1.1
     - sign-off of release_1_1_eco_5 and release_1_1_top_eco_2 with --record: partition SIGNOFF OPEN (28 passed; slack, electrical pending); top SIGNOFF FAIL (macros, gatesim; drc, lvs, power, ir pass in a second run, levels open); own checks pass but flat timing; hand-off read back; extra decks pass on the partition
     - -0.230 partition, 0 top (latches; +0.051 on flops)
     - -3.32 partition
     - +0.006 partition (shift), +0.066 top
     - -
     - 0 partition (main and extra decks), 0 top (main deck)
     - 969,641 partition, 609,753 top
   * - release_1_1_eco_6
     - rwv_group, release 1.1
     - third fix round on release_1_1_eco_5: sizing in place or up to 20 um away with the extraction read again after each pass, skew capped at the latest clk_core arrival, capacitance repair, routed
     - -0.219 (sign-off extraction, slow, clock gate of track 1's verdict)
     - -1.08
     - +0.044
     - 0
     - 0 (detailed router)
     - -
   * - release_1_1_eco_7
     - rwv_group, release 1.1
     - fourth fix round on release_1_1_eco_6: a buffer beside each weak driver (slew over 0.3 ns) of the paths under 0.1 ns and at the one pin over its capacitance limit, 22 nets routed again
     - +0.109 (sign-off extraction, slow)
     - 0
     - +0.051
     - 0
     - 0 (detailed router)
     - -
   * - release_1_1_top_eco_3
     - rwv_top, release 1.1
     - release_1_1_top_eco_2's ECO with the 1.1 partition abstract swapped into the top's database, on release_1_1_eco_7's views
     - +0.051 on flop and port paths, 0 at the lockup latches (sign-off extraction, slow)
     - 0
     - +0.066
     - 0
     - 0 (detailed router)
     - -
   * - release_1_1_signoff_4
     - both levels, release 1.1
     - sign-off of release_1_1_eco_7 and release_1_1_top_eco_3 with --record: SIGNOFF PASS rwv_group-1.1 (30 passed) and SIGNOFF PASS rwv_top-1.1 (31 passed); own checks pass but flat timing (spread 0.723 ns, capture hold -0.009 ns); hand-off read back; extra decks pass on the partition
     - +0.109 partition, 0 top (latches; +0.051 on flops)
     - 0
     - +0.005 partition (shift), +0.066 top
     - -
     - 0 partition (main and extra decks), 0 top (main deck)
     - 970,336 partition, 609,753 top
   * - release_1_1_top_eco_4
     - rwv_top, release 1.1
     - clock balance stage on release_1_1_top_eco_3: the queue banks' clock buffers to a delay cell (A_CLK no earlier than the top's earliest flop) and a buffer beside each partition's scan_clk pin (fast offset after clk_core nearest 0.12 ns), 12 nets routed again
     - +0.051 on flop and port paths, 0 at the lockup latches (sign-off extraction, slow)
     - 0
     - +0.066
     - 0
     - 0 (detailed router)
     - -
   * - release_1_1_signoff_5
     - both levels, release 1.1
     - sign-off of release_1_1_top_eco_4 with --record: SIGNOFF PASS rwv_top-1.1 (31 passed); own checks all pass (flat spread 0.671 ns, capture hold +0.037 ns); hand-off read back; with --release: SIGNOFF PASS rwv_group-1.1 (31 passed) and SIGNOFF PASS rwv_top-1.1 (32 passed); top extra decks pass (all six, latch-up deck 6,803 s)
     - 0 top (latches; +0.051 on flops)
     - 0
     - +0.066 top (func), +0.078 (shift)
     - -
     - 0 top (main deck)
     - 609,816 top
   * - ci_trial_3
     - CI
     - .ci/run on a fresh clone of 2620c37 with an empty HOME: 11 passed, 0 failed, 2,149 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - release_1_2_trial_1
     - rwv_group, release 1.1's RTL in the tree
     - trial layout through the ECO and views (top stopped in detailed route): flow final -0.03 ns, sign-off extraction -0.206 ns on five endpoints (framer buf_1 chain, cfg_threshold into the verdict's clock gate)
     - -0.206 (sign-off extraction, slow)
     - -
     - +0.009 before the ECO's hold repair
     - 0
     - 0 (detailed router)
     - 1,525,539 with banks (62%)
   * - release_1_2_signoff_1
     - both levels, release 1.2
     - layouts from an empty build/ (2 h 34 min); the partition's sign-off with --record had not ended (every check that ended passed, bench, gatesim, coverage, mutants, power and ir without result); the top's sign-off checks of logic, timing, layout and decks fail setup on the AHB read path, slew at three pins and hclk clock slew
     - +0.192 partition; -2.758 top (hclk; clk_core +0.085)
     - -93.13 top (hclk, 46 endpoints)
     - +0.051 partition (func), +0.071 top (func)
     - 0
     - 0 partition (detailed router and sign-off's drc)
     - 1,517,063 partition with banks (61%)
   * - ci_release_1_2_1
     - CI
     - .ci/run on a clean checkout of 331b951: 4 passed, 2 failed, 4,106 s (coverage builds past sign-off's one-hour limit on both levels, top mutants 25 of 30 against 26)
     - -
     - -
     - -
     - -
     - -
     - -
   * - release_1_2_signoff_2
     - both levels, release 1.2
     - the top laid out again from its floorplan with the queue banks 960 um apart (clock tree trials of 720 and 960 um beside it), three ECO runs for the scan clock legs; SIGNOFF PASS rwv_group-1.2 (29 passed, --record; 30 with --release) and SIGNOFF PASS rwv_top-1.2 (30 passed, --record; 31 with --release); own checks pass, test capture hold +0.005 ns (fast)
     - +0.192 partition; +0.085 top (worst of all clocks, on hclk)
     - 0
     - +0.051 partition (func), +0.053 top (func)
     - 0
     - 0 (sign-off's drc on both levels; the partition's extra decks too)
     - 637,250 top (sign-off's cell area)
   * - ci_trial_4
     - CI
     - .ci/run on a fresh clone of fa48ff3 with an empty HOME: 6 passed, 0 failed, about 22 min; top mutants 27 of 30 with the row 9 take-over
     - -
     - -
     - -
     - -
     - -
     - -
   * - release_1_3_layout_1
     - rwv_top, release 1.3
     - first top layout of the three-entry report buffers; five clock tree tries (port paths held in hold repair, a GRT-0183 crash in global route's antenna repair until shift hold kept off the port nets); ECO
     - -0.763 after global route, -0.589 after the ECO's setup repair
     - -21.7 after global route
     - +0.05 (estimate)
     - 0
     - -
     - -
   * - release_1_3_signoff_1
     - both levels, release 1.3
     - top laid out again with raised port budgets in global placement and the ECO's slew buffers ahead of its setup repair; SIGNOFF PASS rwv_group-1.3 (29 passed, --record; 30 with --release); top function checks pass (mutants 27 of 30); the top misses setup
     - +0.192 partition; -0.540 top (our STA on sign-off's extraction of the ECO's layout)
     - -6.4 top after global route
     - +0.051 partition
     - 0
     - -
     - -
   * - ci_trial_5
     - CI
     - .ci/run on a fresh clone of 58acfe8 with an empty HOME and NUM_CORES=3: 7 passed, 0 failed, about 51 min; top mutants 27 of 30
     - -
     - -
     - -
     - -
     - -
     - -
   * - release_1_3_size_1
     - rwv_top, release 1.3
     - synthesis only: the top's cell count for four report arbiters and two reads of the error counters; the split buffers with the one-hot read give 29,734 cells
     - -
     - -
     - -
     - -
     - -
     - -
   * - release_1_3_signoff_2
     - both levels, release 1.3
     - new top layout of the split report buffers; ECO with hold cell trim and scan legs set for test capture; SIGNOFF PASS rwv_group-1.3 (30 passed, --release), SIGNOFF PASS rwv_top-1.3 (30 passed, --record; 31 with --release); own checks pass
     - -0.063 top after global route; +0.092 top, +0.192 partition at sign-off
     - -13.2 top after global route
     - +0.008 top, +0.051 partition
     - 0
     - 0 (sign-off's drc on both levels)
     - 635,030 top (sign-off's cell area)
   * - ci_trial_6
     - CI
     - .ci/run on a fresh clone of bbb8b0f with an empty HOME and NUM_CORES=3: 7 passed, 0 failed, about 47 min; top mutants 27 of 30
     - -
     - -
     - -
     - -
     - -
     - -
   * - bench_headers_in_data_1
     - bench, both levels
     - framing run with whole headers inside the data of two pairs; sign-off's bench, coverage and mutants pass (top mutants 27 of 30 and 19 of 20), and a copy with the framer's search armed outside header decisions fails the framing run
     - -
     - -
     - -
     - -
     - -
     - -
   * - ci_trial_7
     - CI
     - .ci/run on a fresh clone of 6892a75 with an empty HOME and NUM_CORES=12: 7 passed, 0 failed, about 27 min; top mutants 27 of 30
     - -
     - -
     - -
     - -
     - -
     - -
