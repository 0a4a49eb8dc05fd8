# Lavender-RWV

Lavender-RWV is the read-while-write verifier and rewrite scheduler of a
32-track archival tape drive controller, on IHP SG13G2 at 120 MHz. It reads
back every codeword pair a few pairs after it is written, checks its two
RS(240,234) codewords and compares it with the written copy, and schedules a
rewrite of every failed pair on another track at least one flight delay
ahead. The partition `rwv_group` handles eight tracks and is placed four
times. The top `rwv_top` holds the four partitions, the report arbiter, the
slot allocator, the rewrite queue with its two SRAM banks, the request port
to the formatter and an AHB-Lite register port.

![placed partition](runs/rwv_group_place_1.png)

The partition after placement: four 512x64 banks in two rows facing a central
logic band, the capture and FIFO logic in the west column above the lane pins.

## Status

Both levels have been routed to GDS (run records rwv_group routing 3 and
rwv_top routing 1). Neither is signed off: the complete `signoff run` of
both levels was started on those layouts and did not finish, and the open
items stand in `signoff/pending`. The partition's setup now passes at
sign-off (+0.062 ns). The top misses the specification's 0.7 ns clock skew
across the hierarchy (0.81 ns flat, slow corner), and the lanes miss their
+/-0.4 ns window at the slow corner on the older partition. The capture tree
fix for the lanes is in the flow but has been run only to placement. The
allocator's last RTL change (a row that ages out in the cycle it is marked)
came from a failing bench run. The top was routed before it, so the top's
layout must be built again from this RTL. RTL freeze is not declared.

| target | the specification's limit | measured | run |
|---|---|---|---|
| failed pair to `req_valid`, uncontended | 12 clk_core cycles | 9 | bench, `test=workload` |
| burst of failed pairs | 1.0 cycle per request | 1.0 | bench, `test=workload` |
| clk_core setup, partition, placed (slow, OCV, uncertainty) | about -0.42 ns at this stage | -0.226 ns | rwv_group_place_1 |
| clk_core setup, top, placed | about -0.42 ns at this stage | +0.465 ns | rwv_top_place_2 |
| lanes at the top, placed | met | -1.87 to -2.19 ns against the partition's pre-tree view | rwv_top_place_2 |
| clk_core setup, partition, routed (sign-off, slow) | 0 | +0.062 ns | rwv_group_route_3 |
| hold, partition, routed (sign-off, fast) | 0 | +0.038 ns func, +0.044 ns shift | rwv_group_route_3 |
| clk_core insertion, flat across both levels | 5.1 ns | 4.864 ns slow (own flat timing, older partition) | rwv_top_route_1 |
| clk_core skew across the hierarchy | 0.7 ns | 0.81 ns slow (flow's clock report), 0.622 ns spread by own flat timing | rwv_top_route_1 |
| clk_core insertion, partition | 5.1 ns flat across both levels | 2.35 ns mean, 0.53 ns spread (slow, final layout) | rwv_group_route_2 |
| rck insertion to the capture flops | 1.0 ns | 0.85 ns rising, 0.56 ns falling (slow, final layout) | rwv_group_route_2 |
| lane data minus rck at the capture flops | within +/-0.4 ns | not measured after the tree; fails before it | own lane report, pre-tree |
| partition cells at first synthesis | 16,000 estimated, 32,000 in the limits (48,000 allowed) | 42,862 (33,430 without buffers) | rwv_group_place_1 |
| top cells at synthesis | 10,000 estimated, 20,000 in the limits (30,000 allowed) | 25,164 (23,024 without buffers) before the allocator's second stage | rwv_top_place_1 |
| partition utilization at the floorplan | 52% | 50.3% (51.9% placed) | rwv_group_place_1 |
| channels between partitions | at most 40 um | 39.84 um | rwv_top_place_2 |
| static IR drop | 2% partition, 1% top | not run | |
| mutants caught | 26 of 30, 14 of 20 in control | top 20 of 30, control bar met; partition 23 of 30, control bar met | `signoff run --only mutants` at each level |

The partition's outline is 2,248.32 x 1,134.00 um and the top's die
9,273.60 x 1,674.12 um, both larger than the plan because the logic came out
at about twice its estimate. FIFO_DEPTH is 8. Figures in this table come from
the runs named, made from the commits that carry their run records.

Open, besides sign-off itself: the partition's remaining checks (the benches
on its netlists, coverage, DRC, LVS, power and IR drop), the top's
clock tree and routing, the lane report and flat timing after the tree, the
top's scan chains through the partitions with lockup latches, coverage, IR
drop and DRC/LVS, the mutant bars, and the bench's 55 s against its 40 s
budget. `make signoff` fails at the top until the top is routed.
`doc/design_review.rst` lists each review finding with its test.

## Using it

| command | what it does |
|---|---|
| `make test` | the CI test: `signoff run --only lock,design,bench` on both levels and `--only mutants` at the top (whose RTL holds the partition's), the partition's flow through placement with its stop checks and target check, and `signoff run --early` on both levels |
| `make signoff` | every level from synthesis to GDS, `signoff run` on each and the project's own checks (X check, scan shift, lane report) |
| `make group-place`, `make top-place` | a level's flow through placement (ORFS, databases under `build/`) |
| `make group-abstract` | LEF and Liberty of the placed partition for the top |
| `make model` | the Murphi protocol models (needs the Debian package rumur; outside CI) |
| `tests/unit/run*.sh DIR` | unit testbenches of single units |

Required tools: the `signoff` command (the project's sign-off; only
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts at `$FLOW_HOME`, the
IHP SG13G2 kit at `$PDK_ROOT` (cells and the SRAM views in
`$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram`), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, and rumur for `make model`. `.ci/run`
installs the Debian packages the scripts use and checks that the rest is
present. `build/` may be a link to a folder outside the checkout.

## Documents

| document | contents |
|---|---|
| doc/specification.rst | the design, latency, FIFO depth, clocks, resets, memories, floorplan, clock trees, power, sizes |
| doc/interface.rst | everything seen at the ports: tape format, lanes, write echo, verdicts, reports, requests, allocation, AHB registers, resets |
| doc/microarchitecture.rst | units, instance names and the signals between them |
| doc/design_review.rst | review findings with their fixes and the tests that cover them |
| doc/protocol_models.rst | the Murphi models, their results and counterexamples |
| doc/verification.rst | the testbench, its runs and what is not checked |
| doc/own_checks.rst | the project's own checks beside sign-off |
| doc/notes/ | design decisions of each group of units |
| runs/ | the runs table and a record of each run that decided something |
