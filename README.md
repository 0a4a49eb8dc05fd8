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

This is the trial netlist: the full RTL of both levels, the testbench, the
protocol models, the constraints of both modes and both levels placed at full
size. Neither level is routed or signed off yet. `STATUS_TABLE`

## Using it

| command | what it does |
|---|---|
| `make test` | the CI test: `signoff run --only lock,design,bench,mutants` on both levels, the partition's flow through placement with its stop checks and target check, and `signoff run --early` on both levels |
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
| doc/notes/ | design decisions of each group of units |
| runs/ | the runs table and a record of each run that decided something |
