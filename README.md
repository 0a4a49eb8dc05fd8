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

RTL freeze is declared at the commit that carries the partition's route 4
and the top's route 2 records. The last RTL changes were the allocator's
prepared answer for a row that ages out in the cycle it is marked (a failing
bench run) and reset qualifiers on the assertions (sign-off's gate
simulation failed on them at the first clock edge from a random initial
state). Later RTL changes need a failing test or report of their own.

The outlines that the 52% starting utilization and the 40 um channels give:

| level | width (um) | height (um) | area (mm2) |
|---|---|---|---|
| partition `rwv_group` | 2,248.32 | 1,134.00 | 2.550 |
| top `rwv_top` (die) | 9,273.60 | 1,674.12 | 15.525 |

Both levels have been routed to GDS and taken through complete, recorded
`signoff run`s with every check in both modes (run records
rwv_group_route_4 and rwv_top_route_3). The partition is signed off:
`SIGNOFF PASS rwv_group: 28 passed`. The top's complete recorded run (route 3, after its ECO) ended
`SIGNOFF OPEN rwv_top (not signed off): 29 passed; open: mutants`: every
check passed, drc, lvs and levels included, but the mutant bar (24 of 30
against 26), which stands in `signoff/pending`. So the top is not signed
off. Flat timing, the project's own check, misses the hierarchy skew
(0.754 ns against 0.7) and is pending too; an earlier register aim read
0.619 ns on a scratch layout (route 3 record).

| target | the specification's limit | measured | run |
|---|---|---|---|
| failed pair to `req_valid`, uncontended | 12 clk_core cycles | 9 | bench, `test=workload` |
| burst of failed pairs | 1.0 cycle per request | 1.0 | bench, `test=workload` |
| clk_core setup, partition (sign-off, slow) | 0 | +0.242 ns | rwv_group_route_4 |
| hold, partition (sign-off, fast) | 0 | +0.017 ns func, +0.175 ns shift (slow) | rwv_group_route_4 |
| clk_core setup, top (sign-off, slow) | 0 | +0.072 ns | rwv_top_route_3 |
| hold, top (sign-off) | 0 | +0.068 ns func, +0.105 ns shift (fast) | rwv_top_route_3 |
| clk_core insertion, flat across both levels | 5.1 ns | 5.046 ns slow (own flat timing) | rwv_top_route_3 |
| clk_core skew across the hierarchy | 0.7 ns | 0.754 ns slow (own flat timing), pending; 0.619 ns on a scratch layout with an earlier aim, not yet a run of record | rwv_top_route_3 |
| clk_core insertion, partition alone | 5.1 ns flat | 2.314 ns mean, 0.346 ns spread (slow) | rwv_group_route_4 |
| rck insertion to the capture flops | 1.0 ns | 0.600 ns at the top, 0.602 ns in the partition (slow) | own lane report, rwv_top_route_3 |
| lane data minus rck at the capture flops | within +/-0.4 ns | +0.039 to +0.272 ns slow, +0.033 to +0.118 ns fast, all 128 | own lane report, rwv_top_route_3 |
| partition cells, synthesis | 32,000 in the limits (48,000 allowed) | 44,946 | rwv_group_route_4 (sign-off figure) |
| partition utilization at the floorplan | 52% | 50.3% | rwv_group_place_1 |
| channels between partitions | at most 40 um | 39.84 um | rwv_top_place_2 |
| static IR drop | 2% partition, 1% top | pass at both levels (sign-off ir) | rwv_group_route_4, rwv_top_route_3 |
| partition power, workload | | 45.9 mW | rwv_group_route_4 |
| top power, workload (its own cells and banks; the partitions by their own runs) | | 225.6 mW | rwv_top_route_3 (sign-off figure) |
| line and branch coverage | 90% | pass at both levels (sign-off coverage) | rwv_group_route_4, rwv_top_route_3 |
| mutants caught | 26 of 30, 14 of 20 in control | partition 26 of 30 and 19 of 20; top 24 of 30 (pending) and 17 of 20 | rwv_group_route_4, rwv_top_route_3 |

FIFO_DEPTH is 8. Figures in this table come from the runs named, made from
the commits that carry their run records.

Sign-off's checks are the project's sign-off. Beside them the project runs
its own checks (doc/own_checks.rst) for what the command does not measure:
the lane report, flat timing across the hierarchy, scan shift through every
chain, a four-state simulation after reset, and the floorplan and scan
target checks in the flow. `doc/design_review.rst` lists each review
finding with its test.

## Using it

| command | what it does |
|---|---|
| `make test` | the CI test: `signoff run --only lock,design,bench,coverage` on both levels and `--only mutants` at the top (whose RTL holds the partition's), the partition's flow through placement with its stop checks and target check, and `signoff run --early` on both levels |
| `make signoff` | every level from synthesis to GDS, `signoff run` on each and the project's own checks (X check, scan shift, lane report, flat timing) |
| `make handoff` | hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode) and the channel block's black box |
| `make group-place`, `make top-place` | a level's flow through placement (ORFS, databases under `build/`) |
| `make group-abstract` | LEF and one Liberty view per corner of the partition for the top, from its latest layout |
| `make group-eco`, `make top-eco` | a level's scripted ECO on its routed database (bank input slews; scan_mode buffering, load and hold repair on sign-off's own extraction), whose layout sign-off reads |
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
