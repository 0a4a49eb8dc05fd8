include = "signoff/rwv_top.limits.toml"
name = "rwv_top-1.1"
design = "build/release_1_1/src/design.json"

# Release 1.1: the top's functional ECO on release 1.0's routed top, with the
# partition of release 1.1 (its views, GDS and sign-off report). The design
# description, RTL and bench are release 1.0's with eco/release_1_1.patch
# applied (make release-source), and the layout is the ECO'd top after its
# timing fix (make release-top-eco). The [frozen] table holds it to release
# 1.0's top.
[vars]
partition_views = "build/release_1_1/rwv_group/abstract"
partition_gds = "build/release_1_1/rwv_group/fix_4/results/6_final.gds"
partition_report = "build/release_1_1/rwv_group/signoff/report.json"
top_results = "build/release_1_1/rwv_top/results"
top_layout = "build/release_1_1/rwv_top/clock/results"

[files]
synth = "$top_results/1_2_yosys.v"
odb = "$top_layout/6_final.odb"
gds = "$top_layout/6_final.gds"

# Release 1.0's routed top is the start. The except list is
# flow/release_1_1/eco_report.py's frozen_except.toml from the report stage
# of make release-top-eco, pasted unchanged: the cells of release 1.0 that
# the ECO removed or moved, diodes aside, and the kept clock buffers that
# its clock balance stage (flow/release_1_1/top_clock.tcl) resized.
[frozen]
start = "build/rwv_top/eco/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1's functional ECO of STATUS.CONFIG_BUSY: the sweep removes the old read cone's cells, the ECO's repair moves a kept buffer whose new size didn't fit in place, and the clock balance stage gives the two queue banks' clock buffers a delay cell for the clk_core spread"
except = [
  "_52408_",
  "_52409_",
  "_52410_",
  "_52412_",
  "_52413_",
  "_52414_",
  "_52415_",
  "_52417_",
  "_52418_",
  "hold14678",
  "u_rewrite_queue.u_queue_bank0.u_sram_clock_buffer",
  "u_rewrite_queue.u_queue_bank1.u_sram_clock_buffer",
  "wire14239",
]

[[mode]]
name = "func"
sdc = ["constraints/rwv_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rwv_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The partition, hardened once and placed four times
[[macro]]
name = "rwv_group"
lef = "$partition_views/rwv_group.lef"
gds = "$partition_gds"
report = "$partition_report"
lib = { slow = "$partition_views/rwv_group_slow.lib", typical = "$partition_views/rwv_group_typ.lib", fast = "$partition_views/rwv_group_fast.lib" }

# Board side of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Scan ports idle on the core clock outside shift
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]

# Tester side in shift, a quarter of the scan period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops and are stitched into the partitions' chains after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where each scan chain leaves a partition for the top's own flops, clocked by the inverted partition clock"

[[allow]]
what = "unread_input"
names = ["ahb_htrans"]
reason = "AHB-Lite: HTRANS[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and the register port answers BUSY as IDLE"

# Resets
# The partitions synchronize rst_n themselves, which their own crossings
# check covers, so at this level their pin ends the reset.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_group*"]
modes = ["func"]
reason = "each partition's rst_n pin feeds its own reset synchronizer, judged by the partition's crossings check"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous assertion, release through u_core_reset_sync and u_ahb_reset_sync; the partitions synchronize rst_n themselves"

# Configuration and counter handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.config_request", "u_ahb_regs.count_request"]
reason = "four-phase requests from hclk, held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.config_acknowledge", "u_ahb_regs.count_acknowledge"]
reason = "four-phase acknowledges from clk_core, held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.u_sync.q"]
reason = "CORE_RESET status into hclk, which ends a counter read with ERROR"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.hold_*", "u_ahb_regs.count_select", "u_ahb_regs.u_counter_fetch.hold"]
reason = "holding registers, loaded only while their handshake is idle and read after the synchronized request or acknowledge"

# The kit's extra rule decks are left out of this run, as sign-off's release
# leaves them out of a block over 10,000 cells; every run prints that. They
# take about 3 hours on the top (the latch-up deck alone), which kept
# 'make signoff' over six hours. The README lists them as not run.
[decks]
extra_rules = false
