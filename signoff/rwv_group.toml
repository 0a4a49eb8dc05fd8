include = "signoff/rwv_group.limits.toml"
name = "rwv_group-1.3"
design = "designs/rwv_group.json"

# The layout is the routed database after the bank input ECO (make group-eco);
# -D layout=... points at another copy of it
[vars]
layout = "build/rwv_group/eco/results"

[files]
synth = "build/rwv_group/results/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the top's queue banks, for the top's bench that tests the partition in place
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rwv_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rwv_group.shift.sdc"]

# Partition budgets. The lanes and the write-echo stream take the top's
# budgets widened by 0.1 and 0.3 ns for the top's own wiring.
[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [1.0, 4.0]
both_edges = true
against = "pin"

[[timing.port]]
name = "we*"
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "rpt_ready"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "rpt_*"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# functional ports, held still while shifting
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# The capture flops sit on their own short branch of rck at the pin, and the
# FIFO write sides on a deeper one, so the capture flops arrive 1.5 to 1.9 ns
# before rck's mean. The lanes are timed against the rck pin.
[[timing.offset]]
name = ["u_lane_capture.data_rise[*", "u_lane_capture.valid_rise[*", "u_lane_capture.data_fall[*", "u_lane_capture.valid_fall[*"]
reason = "capture flops clocked apart from the rest of rck for pin timing of the DDR lanes"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch where chain 0 passes from the rck flops to the core flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo*.wr_gray*", "u_fifo*.rd_gray*"]
reason = "Gray pointers of the elastic FIFOs"

[[crossing]]
scheme = "qualified"
from = ["u_fifo*.entry_word*"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "static"
from = ["group_id"]
reason = "group number, tied at the top"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through the two reset synchronizers"

# The kit's extra rule decks are left out of this run, as sign-off's release
# leaves them out of a block over 10,000 cells; every run prints that. They
# take about 3 hours on the top (the latch-up deck alone), which kept
# 'make signoff' over six hours. The README lists them as not run.
[decks]
extra_rules = false
