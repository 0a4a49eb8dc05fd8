# rwv_top clock tree settings, then routing and GDS from routing.mk

# ORFS unsets SDC_FILE before the post-tree hook, which reads this copy.
export TOP_SDC := $(TOP_ROOT)/constraints/rwv_top.func.sdc

# Clock tree. The Liberty fanout limit of 8 binds clock nets too.
# clock_trunk.tcl builds the trunks and leaves the tree builder the
# register root nets, whose flags repeat the cluster settings.
export PRE_CTS_TCL = $(TOP_HOOKS)/clock_trunk.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -clk_nets {core_clock_registers ahb_clock_registers}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_HOOKS)/cts_repair.tcl

include $(TOP_HOOKS)/routing.mk
