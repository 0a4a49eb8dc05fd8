# Partition rwv_group on ORFS
# PROJECT_ROOT and GROUP_RTL come from flow/rwv_group.mk.

export DESIGN_NAME = rwv_group
export DESIGN_NICKNAME = rwv_group
export PLATFORM = ihp-sg13g2

GROUP_DIR = $(PROJECT_ROOT)/flow/rwv_group
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

# sources and constraints
export VERILOG_FILES = $(GROUP_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/rwv_group.func.sdc
# ORFS unsets SDC_FILE before the post-CTS hook, which reads this copy instead.
export GROUP_SDC = $(SDC_FILE)
export RWV_SCAN_EN_FREE = 1

# banks and corners
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS += sg13g2_dfrbpq_1 sg13g2_dfrbpq_2

# floorplan
# Die and core are derived in the run record from the scan netlist at 52%.
export DIE_AREA = 0 0 2248.32 1134.0
export CORE_AREA = 10.08 11.34 2238.24 1122.66
export FOOTPRINT_TCL = $(GROUP_DIR)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(GROUP_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(GROUP_DIR)/macros.tcl
export PDN_TCL = $(GROUP_DIR)/pdn.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(GROUP_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(GROUP_DIR)/supplies.tcl
export PRE_RESIZE_TCL = $(GROUP_DIR)/slew_limit.tcl
# Capacitance repair leaves 20% for the estimate, which read 5 to 15% low on
# the long port and bank wires of run 2.
export CAP_MARGIN = 20
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN = 0.05
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# clock tree
# The Liberty fanout limit of 8 binds clock nets too, hence the cluster size.
export PRE_CTS_TCL = $(GROUP_DIR)/rck_capture.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(GROUP_DIR)/cts_repair.tcl
# The margin serves repair at global route; the tree's repair sets its own.
export SETUP_SLACK_MARGIN = 0.1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(GROUP_DIR)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(GROUP_DIR)/route_repair.tcl

# fill and final
# Decap cells break M1.b in the kit's deck, so the rows get plain fill.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds

# detailed route and final report
# Detailed routing stops after ten passes rather than spend 4 minutes a pass
# on markers that don't move. The route's DRC report lists any left.
export PRE_DETAIL_ROUTE_TCL = $(GROUP_DIR)/detail_route_setup.tcl
export DETAILED_ROUTE_END_ITERATION = 10
# Sign-off analyses the drop itself, so the final report skips its own.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
