# rwv_top routing, fill and GDS settings

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(TOP_HOOKS)/route_setup.tcl
# Each antenna check takes about five minutes on this die. Route 1 was left
# with 3 and 2 violations after the second round, which the repair after
# detailed routing handles anyway.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 2

# Detailed route
export PRE_DETAIL_ROUTE_TCL = $(TOP_HOOKS)/detail_route_setup.tcl
export DETAILED_ROUTE_END_ITERATION = 20

# Fill, no decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# GDS: the partition's own, beside the queue banks'
export PARTITION_GDS ?= $(TOP_ROOT)/build/rwv_group/eco/results/6_final.gds
export ADDITIONAL_GDS += $(PARTITION_GDS)

# Sign-off analyses the drop itself
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
