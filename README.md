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

![routed top](runs/release_1_3_signoff_2.png)

The routed top of release_1_3_signoff_2: the four partitions along the south
edge, the top logic and the two queue banks in the north strip.

## Status

Release 1.3 is the RTL in this tree. It is release 1.2 with one mend of the
report arbitration at the top: each partition has a failed and a count-only
buffer of two entries, so a failed report never waits behind a count-only
one, and while a failed report waits on the port `rpt_ready` rises as soon
as the failed buffer has room. A failed report is granted at most four
cycles after its `rpt_valid` when fewer than four failed reports wait
(Lavender-RWV interface, "Report arbitration"), so a burst of up to three
failed pairs leaves by cycle 12 with targets from s + F. The bound is proved
on the arbiter (`tests/formal/report_bound`, part of `make test`) and
checked at the ports by the arbitration run's sets 28 to 39; both failed on
release 1.2's arbiter (run record release_1_3_signoff_1). The error counters
read the reported track's counters through a one-hot AND-OR, which keeps the
top at 29,734 cells in sign-off's size check against the specification's
30,000 (release_1_3_size_1). The report arbiter also asserts the partition's
report-port rules (a report carries a failure or a mismatched byte, and
FAILED follows flag bits 0 to 4).

Both levels are signed off as release 1.3 (release_1_3_signoff_2):
`SIGNOFF PASS rwv_group-1.3: 30 passed` with the release bars on the
partition's layout of release 1.2, which its flow rebuilt unchanged, and
`SIGNOFF PASS rwv_top-1.3: 30 passed` with `--record` and `SIGNOFF PASS
rwv_top-1.3: 31 passed` with the release bars on a new top layout. The
`--record` run read the layout before the ECO's last change, which moved
only the scan clock legs for test capture; the run with the release bars
read the final one.

The project's own checks pass on release 1.3's layouts (release_1_3_signoff_2):
X check, scan shift (4 chains on the partition, 16 at the top), the lane
report at both corners, flat timing in functional mode and in test capture,
where hold holds by +0.056 ns at the slow corner and +0.009 ns at the fast
corner. The window between each partition's FIFO entries into the framers
and its read pointer synchronizers is about 0.05 ns wide at the fast corner,
and the top's ECO sets each scan clock leg inside it. The kit's extra DRC
rule decks pass on the partition and were not run on the 1.3 top.
signoff/pending is empty.

The outlines, which the specification's limits hold as area goals, are
release 1.0's:

| level | width (um) | height (um) | area (mm2) |
|---|---|---|---|
| partition `rwv_group` | 2,248.32 | 1,134.00 | 2.550 |
| top `rwv_top` (die) | 9,273.60 | 1,674.12 | 15.525 |

| target | the specification's limit | release 1.3 | run |
|---|---|---|---|
| failed pair to `req_valid`, uncontended | 12 clk_core cycles | 9 | sign-off bench figure `bench_fail_latency_cycles`, release_1_3_signoff_2 (both levels) |
| burst of failed pairs | 1.0 cycle per request | 1.0 | sign-off bench figure `bench_rewrite_cycles`, release_1_3_signoff_2 |
| top cells, synthesis (buffers and ties aside) | 30,000 | 29,734 | sign-off's size check, release_1_3_signoff_2 |
| clk_core setup, partition (sign-off, slow) | 0 | +0.192 ns | release_1_3_signoff_2 |
| hold, partition (sign-off, fast) | 0 | +0.051 ns func | release_1_3_signoff_2 |
| setup, top (sign-off, slow) | 0 | +0.092 ns, `ahb_htrans[1]` to `u_ahb_regs.hrdata[19]` | release_1_3_signoff_2 |
| hold, top (sign-off, fast) | 0 | +0.008 ns func (`u_ahb_regs.hold_set_time[6]` onto itself), +0.098 ns shift | release_1_3_signoff_2 |
| slew, top (slow) | 2.507 ns (the queue banks' pins 0.595 ns) | 0 pins over; worst 0.521 ns at a bank input | release_1_3_signoff_2 |
| hclk clock slew, top (typical) | 150 ps | 102.8 ps | release_1_3_signoff_2 |
| clk_core insertion and skew, flat across both levels | 5.1 ns, 0.7 ns | 4.881 ns, spread 0.611 ns late (slow) | own flat timing, release_1_3_signoff_2 |
| setup and hold, flat across both levels | 0 | clk_core +0.192 ns setup (slow) and +0.052 ns hold (fast), hclk ports +0.092 ns setup; test capture hold +0.056 ns (slow), +0.009 ns (fast) | own flat timing, release_1_3_signoff_2 |
| rck insertion to the capture flops | 1.0 ns | 0.594 to 0.613 ns at the top (slow) | own lane report, release_1_3_signoff_2 |
| lane data minus rck at the capture flops | within +/-0.4 ns | +0.037 to +0.225 ns slow, +0.034 to +0.101 ns fast, all 128 | own lane report, release_1_3_signoff_2 |
| partition cells, synthesis | 32,000 in the limits (48,000 allowed) | 51,417 (sign-off's size check passes) | release_1_3_signoff_2 |
| partition starting utilization (standard cells and banks over the core, scan netlist at the floorplan) | 52% | 54.4% (the flow's check allows 52% +/- 3%) | release_1_2_signoff_1 (the same partition layout) |
| channels between partitions | at most 40 um | 39.84 um | the flow's target check on release_1_2_signoff_2 (the same floorplan) |
| static IR drop, partition | 2% | 0.074% VDD, 0.065% VSS | release_1_3_signoff_2 |
| static IR drop, top | 1% | 0.134% VDD, 0.158% VSS | release_1_3_signoff_2 |
| power, workload (typical corner) | | partition 50.59 mW, top 245.6 mW (the partitions included) | release_1_3_signoff_2 |
| line and branch coverage | 90% | partition 99.86% and 99.26%, top 99.59% and 99.07% | release_1_3_signoff_2 |
| mutants caught | 85% of 30, 70% of 20 in control | partition 26 of 30 and 19 of 20, top 27 of 30 and 19 of 20 | release_1_3_signoff_2 |

What stays open:

- the top's fast hold in functional mode is +0.008 ns, on the AHB-Lite
  holding register's own enable loop (`hold_set_time[6]`), and test
  capture holds by +0.009 ns at the fast corner in our flat timing
  (release_1_3_signoff_2)
- the `--record` run of the top read the layout before the ECO's last
  change (scan clock legs only); its figures agree with the run with the
  release bars within sign-off's 2% (release_1_3_signoff_2)
- DRC density is not checked, and the kit's extra DRC decks were not run on
  the 1.3 top (release 1.2's top run had no verdict after 2 h); on the
  partition they pass (release_1_3_signoff_2)
- no rebuild of the final commit from an empty `build/` was run; the top's
  layout was made with `TOP_CORES=8`, while `make signoff` runs the top's
  flow at its default of six threads
- `doc/lane_report.rst` is release 1.2's table; the 1.3 lane report gave the
  same ranges (release_1_3_signoff_2)
- the bench's runs take 50 s to 60 s on the top (release_1_3_signoff_2, ci_trial_6), over the
  40 s that the sign-off command asks for, which makes gate-level runs and
  mutants slow
- sign-off's surviving mutants on the top: 10 and 12 (never-reset state of
  a syndrome track and a lane capture flop) and 13 (a read arbiter term),
  analysed as not observable at the ports, and 107 (a framer's decision
  flag); on the partition 12, 22, 23, 24 and 93, not analysed

FIFO_DEPTH is 8. Figures in this table come from the runs named, made from
the commits that carry their run records.

Sign-off's checks are the project's sign-off. Beside them the project runs
its own checks (the own checks document) for what the command does not
measure: the lane report, flat timing across the hierarchy, scan shift
through every chain, a four-state simulation after reset, and the floorplan
and scan target checks in the flow. The design review document lists each
review finding with its test.

## Earlier releases

Release 1.0 is commit a675d68, built and signed off by `make signoff`
from an empty `build/` (run make_signoff_1): `SIGNOFF PASS rwv_group:
29 passed` and `SIGNOFF PASS rwv_top: 30 passed`, and with the release bars
30 and 31 passed.

Release 1.1 was a functional ECO on release 1.0's routed databases. Its
patch, ECO scripts, make files and sign-off configurations stay in
eco/release_1_1, outside the build and CI, and run at commit 3392719, where
they stand in eco/, flow/release_1_1, flow/release_1_1*.mk and signoff/
(`make release-signoff`). It ended `SIGNOFF PASS rwv_group-1.1: 30 passed`
and `SIGNOFF PASS rwv_top-1.1: 31 passed`, and with the release bars 31 and
32 passed (runs release_1_1_signoff_4 and release_1_1_signoff_5).
Release 1.2 replaces its layouts with a new layout run of the same
functional changes and five mends (a slot with a live booking is not given
twice, a missed pair's first candidate set, a time-out one cycle before the
pair period ends, a single failed report behind count-only reports, and the
configuration holding register's load). It is signed off at both levels:
`SIGNOFF PASS rwv_group-1.2: 29 passed` and `SIGNOFF PASS rwv_top-1.2: 30
passed` with `--record`, and 30 and 31 passed with the release bars
(release_1_2_signoff_2). Its top layout ran with flow/rwv_top/eco_final.tcl
as at commit df0601d. The release notes give what each release holds.

## Using it

| command | what it does |
|---|---|
| `make test` | the CI test: `signoff run --only lock,design,bench,coverage` on both levels and `--only mutants` at the top (whose RTL holds the partition's), the formal proof of the report arbiter's grant bound (`tests/formal/report_bound/run.sh`), the partition's flow through placement with its stop checks and target check, and `signoff run --early` on both levels |
| `make signoff` | every level from synthesis to GDS, `signoff run --record` on each (figures into runs/signoff.csv) and the project's own checks (X check, scan shift, lane report, flat timing in `func` and in test capture); the partition's sign-off (`-j 9`) runs beside the top's flow (six threads), and each stage's wall time goes to `build/*/stage_times.log`. Release 1.0's took 2 h 41 min from an empty `build/` (make_signoff_1); release 1.2's layouts took 2 h 34 min beside other work (release_1_2_signoff_1) |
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
files is committed; the integration notes say how to use them.

Required tools: the `signoff` command (the project's sign-off; only
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts at `$FLOW_HOME`, the
IHP SG13G2 kit at `$PDK_ROOT` (cells and the SRAM views in
`$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram`), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, SymbiYosys with yices-smt2 for the
formal proof, and rumur for `make model`. `.ci/run`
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
| doc/release_notes.rst | what each release holds, what is signed off and what stays open |
| doc/lane_report.rst | the lane report's table of all 128 capture flops (generated) |
| doc/notes/ | design decisions of each group of units |
| runs/ | the runs table and a record of each run that decided something |
