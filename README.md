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

![routed top](runs/make_signoff_1.png)

The routed top of `make_signoff_1` (route 5's layout): the four
partitions along the south edge, the top logic and the two queue banks in
the north strip.

## Status

RTL freeze is declared at the commit that carries the partition's route 4
and the top's route 2 records. Later RTL changes need a failing test or
report of their own; there has been none since.

The outlines that the 52% starting utilization and the 40 um channels give,
which the specification's limits now hold as area goals:

| level | width (um) | height (um) | area (mm2) |
|---|---|---|---|
| partition `rwv_group` | 2,248.32 | 1,134.00 | 2.550 |
| top `rwv_top` (die) | 9,273.60 | 1,674.12 | 15.525 |

Both levels are signed off by one `make signoff` from a fresh clone of
commit a675d68 with an empty `build/`, which took 2 hours 41 minutes on
this machine's 15 cores (run `make_signoff_1`, runs/make_signoff_1.rst):
`SIGNOFF PASS rwv_group: 29 passed` and `SIGNOFF PASS rwv_top: 30 passed`,
with every own check passing and both runs' figures in runs/signoff.csv.
It rebuilt the layouts of the partition's route 5 and the top's route 5
(the partition's database by SHA-256, the top's by its ECO log, its
sign-off figures and its picture). `signoff/pending` has no row for
release 1.0's configurations.

Release 1.0 is the commit that carries this paragraph, whose design,
constraints, flow and sign-off configuration are those of a675d68. Runs
with the release bars (`signoff run --release`) on the build of
`make_signoff_1` ended `SIGNOFF PASS rwv_group: 30 passed` and
`SIGNOFF PASS rwv_top: 31 passed`, each comparing its figures with
runs/signoff.csv. What stays open is listed below and in
doc/release_notes.rst.

Release 1.1, a functional ECO on release 1.0, gives `SIGNOFF PASS` at
both levels, with the release bars too, our own checks pass on it, flat
timing included, and the kit's extra DRC decks pass on both final
layouts: see "Release 1.1" below.

Not run: the kit's extra DRC rule decks. Both levels' sign-off
configurations leave them out (`decks.extra_rules = false`), as the
command's release bars do above 10,000 cells, because on the top the
latch-up deck alone took about three hours and `make signoff` has to fit
in six. On these layouts the partition passed them (route 5); the top
passed every extra deck but the latch-up deck, which has no result
(route 5, whose report was lost). DRC density is not checked either.

Known weaknesses (doc/integration.rst, "Status and known limits"): the
top's least setup slack is +0.004 ns, on an AHB-Lite port path; test
capture is timed only by the project's flat check (+0.027 ns of hold at the
fast corner); a stricter antenna deck than sign-off's flags two gates by
queue bank 1 at a ratio of 210.3 against 200.

| target | the specification's limit | measured | run |
|---|---|---|---|
| failed pair to `req_valid`, uncontended | 12 clk_core cycles | 9 | sign-off bench, `test=workload` (make_signoff_1) |
| burst of failed pairs | 1.0 cycle per request | 1.0 | sign-off bench, `test=workload` (make_signoff_1) |
| clk_core setup, partition (sign-off, slow) | 0 | +0.242 ns | make_signoff_1 |
| hold, partition (sign-off, fast) | 0 | +0.051 ns func, +0.039 ns shift | make_signoff_1 |
| setup, top (sign-off, slow) | 0 | +0.004 ns, on the hclk port path `ahb_haddr[10]` to `u_ahb_regs.write_threshold`; clk_core +0.203 ns in flat timing | make_signoff_1 |
| hold, top (sign-off, fast) | 0 | +0.066 ns func, +0.087 ns shift | make_signoff_1 |
| clk_core insertion, flat across both levels | 5.1 ns | 4.791 ns slow | own flat timing, make_signoff_1 |
| clk_core skew across the hierarchy | 0.7 ns | 0.417 ns slow, 0.319 ns fast | own flat timing, make_signoff_1 |
| setup and hold, flat across both levels | 0 | +0.004 ns setup (hclk port, slow), +0.051 ns hold (clk_core, fast); test capture +0.027 ns hold (fast) | own flat timing, make_signoff_1 |
| rck insertion to the capture flops | 1.0 ns | 0.593 ns at the top (slow) | own lane report, make_signoff_1 |
| lane data minus rck at the capture flops | within +/-0.4 ns | +0.058 to +0.257 ns slow, +0.041 to +0.111 ns fast, all 128 | own lane report, make_signoff_1 (doc/lane_report.rst) |
| partition cells, synthesis | 32,000 in the limits (48,000 allowed) | 44,946 | make_signoff_1 (sign-off figure) |
| partition starting utilization (standard cells and banks over the core, scan netlist at the floorplan) | 52% | 50.3% | rwv_group_place_1 |
| channels between partitions | at most 40 um | 39.84 um | rwv_top_place_2 |
| static IR drop, partition | 2% | VDD 0.076% (0.92 mV), VSS 0.049% (0.58 mV) | make_signoff_1 |
| static IR drop, top | 1% | VDD 0.181% (2.18 mV), VSS 0.149% (1.78 mV) | make_signoff_1 |
| partition power, workload (typical corner) | | 45.9 mW | make_signoff_1 |
| top power, workload (typical corner; each partition counted with its own run's) | | 225.5 mW | make_signoff_1 |
| line and branch coverage | 90% | partition 99.8% and 99.6%, top 99.7% and 99.6% | make_signoff_1 |
| mutants caught | 26 of 30, 14 of 20 in control | partition 26 of 30 and 19 of 20; top 26 of 30 and 17 of 20 | make_signoff_1 |

FIFO_DEPTH is 8. Figures in this table come from the runs named, made from
the commits that carry their run records; `make_signoff_1` is the clean
run of commit a675d68.

Sign-off's checks are the project's sign-off. Beside them the project runs
its own checks (doc/own_checks.rst) for what the command does not measure:
the lane report, flat timing across the hierarchy, scan shift through every
chain, a four-state simulation after reset, and the floorplan and scan
target checks in the flow. `doc/design_review.rst` lists each review
finding with its test.

## Release 1.1

Release 1.1 is a functional ECO on release 1.0. It gives every pair
echoed since the last core reset exactly one verdict: release 1.0 gave no
verdict to the sets written to a track whose readback
stopped exactly at a pair boundary, or to a track that never locked, and
reported dead pairs of sets that were never echoed. The echo writer now
marks each echoed pair as owing its verdict, the framer clears the mark when
it opens the set, a time-out between pairs closes the next owed set, and a
pair that the framer never opens is reported as missed when its slot is
retagged or its track's echo stops. STATUS.CONFIG_BUSY also reads 1 in every
cycle in which CORE_RESET does (doc/interface.rst, "Verdicts";
doc/design_review.rst, "Release 1.1 review"). Release 1.0's RTL and scripts
stay as they are. The RTL, model, bench and design-description changes are
eco/release_1_1.patch, which `make release-source` applies to a copy in
`build/release_1_1/src`, and the ECO stages (`make release-group-eco`,
`make release-top-eco`) copy the changed logic into release 1.0's routed
databases. The sign-off configurations are signoff/rwv_group_1_1.toml and
signoff/rwv_top_1_1.toml, with the same locked limits.

Where it stands. The 1.1 bench passes its eleven runs on the 1.1 RTL, and
nine of them fail on release 1.0's (runs/release_1_1_bench.rst). The ECOs
(runs/release_1_1_eco_7.rst, runs/release_1_1_top_eco_4.rst) add 16,771
cells to the partition and remove 4,961, stitch its 362 new flops into the
chains (1,550, 1,550, 1,549 and 1,549 flops), and route clean with no
antenna violation; the top's ECO adds 39 cells and removes 10 and carries
the 1.1 partition abstract. The partition's four timing fix rounds end at
+0.109 ns. The top's last stage balances its clocks against the 1.1
partition: the queue banks' clock buffers become delay cells so that no
bank clocks before the top's earliest flop, and each partition's
`scan_clk` pin gets a buffer that puts it 0.105 to 0.133 ns after its
`clk_core` pin at the fast corner, for test capture between the rck and
core sides of the FIFOs. Both sign-offs pass: `SIGNOFF PASS
rwv_group-1.1: 30 passed` (runs/release_1_1_signoff_4.rst) and `SIGNOFF
PASS rwv_top-1.1: 31 passed` (runs/release_1_1_signoff_5.rst), and with
the release bars `SIGNOFF PASS rwv_group-1.1: 31 passed` and `SIGNOFF PASS
rwv_top-1.1: 32 passed` (the same record). Our own checks
pass on these layouts, flat timing included. The [frozen] tables of both
levels pass, so pins, pin order, outline, placement and clock tree are
release 1.0's but for the listed cells.

Before and after, for every figure of the targets table above. Release
1.0's figures are make_signoff_1's (commit a675d68). Release 1.1's
partition figures come from release_1_1_signoff_4 (layout of
release_1_1_eco_7, commit b7b123b), and its top and flat figures from
release_1_1_signoff_5 (layout of release_1_1_top_eco_4, commit fe9e3f3),
own checks included.

| target | the specification's limit | release 1.0 | release 1.1 |
|---|---|---|---|
| failed pair to `req_valid`, uncontended | 12 clk_core cycles | 9 | 9 (sign-off bench) |
| burst of failed pairs | 1.0 cycle per request | 1.0 | 1.0 (sign-off bench) |
| clk_core setup, partition (sign-off, slow) | 0 | +0.242 ns | +0.109 ns |
| hold, partition (sign-off, fast) | 0 | +0.051 ns func, +0.039 ns shift | +0.051 ns func, +0.005 ns shift |
| setup, top (sign-off, slow) | 0 | +0.004 ns | 0 at the four lockup latches that borrow 0.008 ns; +0.051 ns on flop and port paths (`ahb_haddr[2]` to `u_ahb_regs.count_select[3]`) |
| hold, top (sign-off, fast) | 0 | +0.066 ns func, +0.087 ns shift | +0.066 ns func, +0.078 ns shift |
| clk_core insertion, flat across both levels | 5.1 ns | 4.791 ns slow | 5.098 ns slow |
| clk_core skew across the hierarchy | 0.7 ns | 0.417 ns slow, 0.319 ns fast | 0.671 ns slow, 0.456 ns fast |
| setup and hold, flat across both levels | 0 | +0.004 ns setup, +0.051 ns hold; test capture +0.027 ns hold | 0 setup at the lockup latches, +0.051 ns on hclk ports, +0.051 ns hold (fast); test capture +0.045 ns hold (slow), +0.037 ns (fast) |
| rck insertion to the capture flops | 1.0 ns | 0.593 ns at the top (slow) | 0.593 ns (slow) |
| lane data minus rck at the capture flops | within +/-0.4 ns | +0.058 to +0.257 ns slow, +0.041 to +0.111 ns fast | +0.057 to +0.262 ns slow, +0.041 to +0.112 ns fast, all 128 (doc/lane_report_1_1.rst) |
| partition cells, synthesis | 32,000 in the limits (48,000 allowed) | 44,946 | 51,781 (sign-off's size check: 40,395 buffers and ties aside) |
| partition starting utilization | 52% | 50.3% | release 1.0's floorplan, kept by the ECO |
| channels between partitions | at most 40 um | 39.84 um | release 1.0's, kept |
| static IR drop, partition | 2% | VDD 0.076%, VSS 0.049% | VDD 0.081%, VSS 0.052% |
| static IR drop, top | 1% | VDD 0.181%, VSS 0.149% | VDD 0.17% (2.02 mV), VSS 0.15% (1.78 mV) |
| partition power, workload (typical corner) | | 45.9 mW | 52.1 mW |
| top power, workload (typical corner) | | 225.5 mW | 250.0 mW (sign-off's figure, each partition counted with its partition run's 52.1 mW) |
| line and branch coverage | 90% | partition 99.8% and 99.6%, top 99.7% and 99.6% | partition 99.9% and 99.2%, top 99.7% and 99.4% |
| mutants caught | 26 of 30, 14 of 20 in control | partition 26 of 30 and 19 of 20; top 26 of 30 and 17 of 20 | partition 26 of 30 and 19 of 20; top 26 of 30 and 20 of 20 |

What stays open in 1.1 (signoff/pending is empty):

- DRC density is not checked; the kit's extra DRC rule decks passed on
  the final partition (862 rules, runs/release_1_1_signoff_4.rst) and on
  the final top (all six decks, the latch-up deck in 6,803 s,
  runs/release_1_1_signoff_5.rst)
  (runs/release_1_1_signoff_5.rst)
- the databases of 1.1 come from an empty-build run of the ECO stages as
  they stood then, with the later fix rounds and the top's clock balance
  run on that build as stages of their own; one rebuild of the final
  stages from an empty `build/` has not been run

The hand-off views of 1.1 (`make release-handoff`, in
`build/release_1_1/handoff`) were written from these layouts and read back
(21 passed, 0 failed; runs/release_1_1_signoff_5.rst).

## Using it

| command | what it does |
|---|---|
| `make test` | the CI test: `signoff run --only lock,design,bench,coverage` on both levels and `--only mutants` at the top (whose RTL holds the partition's), the partition's flow through placement with its stop checks and target check, and `signoff run --early` on both levels |
| `make signoff` | every level from synthesis to GDS, `signoff run --record` on each (figures into runs/signoff.csv) and the project's own checks (X check, scan shift, lane report, flat timing in `func` and in test capture); the partition's sign-off (`-j 9`) runs beside the top's flow (six threads), and each stage's wall time goes to `build/*/stage_times.log`. From an empty `build/` it took 2 h 41 min on 15 cores (make_signoff_1) |
| `signoff run signoff/NAME.toml --release --out build/NAME/signoff_release` | after `make signoff`, a level's run with the release bars, which compares its figures with runs/signoff.csv |
| `make top-route-picture` | the routed top's picture, `build/rwv_top/reports/layout_routed.png` |
| `make handoff` | hand-off views of both levels (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode) and the channel block's black box, from sign-off's extractions, in `build/handoff` |
| `make handoff-readback` | every hand-off view read back in KLayout, OpenROAD and OpenSTA as an integrator would, ending `readback: N passed, N failed` |
| `make lane-doc LANE_RUN=NAME` | the lane report's table of the last sign-off runs into `doc/lane_report.rst` |
| `make group-place`, `make top-place` | a level's flow through placement (ORFS, databases under `build/`) |
| `make group-abstract` | LEF and one Liberty view per corner of the partition for the top, from sign-off's extraction of its ECO layout |
| `make group-eco`, `make top-eco` | a level's scripted ECO on its routed database, on sign-off's own extraction (partition: setup sizing, bank input slews and fast hold; top: clock leg balance, the scan trunk's balance for test capture, setup, bank input slews, scan_mode buffering, load and hold), whose layout sign-off reads |
| `make extra-decks-group`, `make extra-decks-top` | the kit's extra DRC rule decks on a level's signed-off layout, which its sign-off configuration leaves out (`signoff run --only drc` on a copy of the configuration with `extra_rules = true`) |
| `make model` | the Murphi protocol models (needs the Debian package rumur; outside CI) |
| `tests/unit/run*.sh DIR` | unit testbenches of single units |

`make handoff` writes one folder per level in `build/handoff`. `rwv_group/`
(the partition, placed four times) and `rwv_top/` each hold the GDS for the
chip's stream-out (the top's with the partitions and SRAMs merged in), the
LEF abstract for floorplanning and routing over the block, Liberty views at
the slow, typical and fast corners for timing the chip with the block as one
cell, the netlist and the SPEF of the same three corners for timing with the
block's own wiring (the SPEF from sign-off's extraction, the netlist written
from the database that it extracted), and the SDC of the `func` and `shift`
modes. `channel/` holds the channel block's black box: a LEF whose pins sit
under the top's south pins, a Verilog stub, and early and late Liberty views
of its lane and echo timing. `SHA256SUMS` lists every file. None of these
files is committed; doc/integration.rst says how to use them.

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
| doc/integration.rst | integration notes for the chip: placement, pins, supplies, clocks, budgets, resets, scan, modes |
| doc/release_notes.rst | release 1.0: what is signed off and what stays open; release 1.1 |
| doc/lane_report.rst | the lane report's table of all 128 capture flops (generated) |
| doc/notes/ | design decisions of each group of units |
| runs/ | the runs table and a record of each run that decided something |
