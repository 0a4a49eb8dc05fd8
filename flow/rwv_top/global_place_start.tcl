# Port budgets for global placement

# With ideal clocks a clk_core port path is timed from the clock edge to a
# flop at latency 0. Once the tree is built the port side sits at the mean
# register arrival while the flop gets its own arrival under the 5% early
# (inputs) or late (outputs) derate, about 0.22 ns on a 4.4 ns tree, plus
# its place in the tree's spread. release_1_3_layout_1 placed the queue's
# count 850 um of wire from req_ready and missed by 0.77 ns after global
# route. The budgets are raised by tree_margin in this session only, so that
# timing-driven placement weighs the port paths as they will be after the
# tree. No SDC is written from it.
set tree_margin 0.4
set request_max 4.6
set echo_max 3.3
set_input_delay -clock clk_core -max [expr {$request_max + $tree_margin}] [get_ports req_ready]
set_input_delay -clock clk_core -max [expr {$echo_max + $tree_margin}] [get_ports {we0_* we1_* we2_* we3_*}]
set_output_delay -clock clk_core -max [expr {$request_max + $tree_margin}] [get_ports {req_valid req_data[*]}]
puts "global placement: clk_core port budgets raised by $tree_margin ns"
report_worst_slack -max
