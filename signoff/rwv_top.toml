include = "signoff/rwv_top.limits.toml"
name = "rwv_top-1.3"
design = "design.json"

# The partition's views, GDS and sign-off report, the top's synthesis and
# its layout, which is the routed database after the ECO stage (make top-eco).
# -D points any of them at another build.
[vars]
partition_views = "build/rwv_group/abstract"
partition_gds = "build/rwv_group/eco/results/6_final.gds"
partition_report = "build/rwv_group/signoff/report.json"
top_results = "build/rwv_top/results"
top_layout = "build/rwv_top/eco/results"

[files]
synth = "$top_results/1_2_yosys.v"
odb = "$top_layout/6_final.odb"
gds = "$top_layout/6_final.gds"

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
