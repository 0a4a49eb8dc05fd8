# rwv_top on IHP SG13G2, with the four rwv_group partitions as hardened macros

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_HOOKS := $(TOP_ROOT)/flow/rwv_top

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = rwv_top
export DESIGN_NICKNAME = rwv_top
export NUM_CORES ?= 6

# Partition abstract. rwv_top.mk points these at the partition's build.
export PARTITION_LEF ?= $(TOP_ROOT)/build/rwv_group/abstract/rwv_group.lef
export PARTITION_LIB_SLOW ?= $(TOP_ROOT)/build/rwv_group/abstract/rwv_group_slow.lib
export PARTITION_LIB_FAST ?= $(TOP_ROOT)/build/rwv_group/abstract/rwv_group_fast.lib

# Queue banks
QUEUE_SRAM := RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Synthesis
include $(TOP_HOOKS)/rtl.mk
export VERILOG_FILES ?= $(TOP_RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = rwv_group
export SDC_FILE = $(TOP_ROOT)/constraints/rwv_top.func.sdc
# scan_en free in the flow's sessions: its net gets buffered and the shift paths hold repair
export RWV_SCAN_EN_FREE = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIER_SEPARATOR = .

export ADDITIONAL_LEFS = $(PARTITION_LEF) $(SRAM_VIEWS)/lef/$(QUEUE_SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(PARTITION_LIB_SLOW) $(SRAM_VIEWS)/lib/$(QUEUE_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PARTITION_LIB_FAST) $(SRAM_VIEWS)/lib/$(QUEUE_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(QUEUE_SRAM).gds
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan. Four partitions in a row on the south side, a strip for the
# queue banks and the top logic on the north side. place_macros.tcl reads the
# same margins.
export PARTITION_CHANNEL = 40
export PARTITION_SIDE = 80
export SOUTH_STRIP = 40

# The top logic, about 505,000 um2 once placed, is kept to one block of
# TOP_LOGIC_WIDTH under the north pins. With a north strip of 500 um the block
# has about 0.99 mm2 of rows beside and under the queue banks and their halos,
# so it starts near 51% and leaves room for the clock tree and timing repair.
export NORTH_STRIP = 500
export TOP_LOGIC_WIDTH = 2400
export CORE_INSET_X = 10.08
export CORE_INSET_Y = 11.34
PARTITION_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(PARTITION_LEF) 2>/dev/null)
DIE_SIZE := $(shell awk -v w=$(word 1,$(PARTITION_SIZE)) -v h=$(word 2,$(PARTITION_SIZE)) \
  'BEGIN {x = 4 * w + 3 * $(PARTITION_CHANNEL) + 2 * $(PARTITION_SIDE); \
  y = $(SOUTH_STRIP) + h + $(NORTH_STRIP); \
  printf "%.2f %.2f", 0.48 * int(x / 0.48 + 0.999), 0.42 * int(y / 0.42 + 0.999)}')
export DIE_AREA = 0 0 $(DIE_SIZE)
export CORE_AREA = $(CORE_INSET_X) $(CORE_INSET_Y) \
  $(shell awk 'BEGIN {printf "%.2f %.2f", $(word 1,$(DIE_SIZE)) - $(CORE_INSET_X), $(word 2,$(DIE_SIZE)) - $(CORE_INSET_Y)}')

export MACRO_PLACEMENT_TCL = $(TOP_HOOKS)/place_macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_HOOKS)/macro_place_done.tcl
export POST_FLOORPLAN_TCL = $(TOP_HOOKS)/scan_replace.tcl
export PDN_TCL = $(TOP_HOOKS)/pdn.tcl
export POST_PDN_TCL = $(TOP_HOOKS)/pdn_release.tcl
export FASTROUTE_TCL = $(TOP_HOOKS)/fastroute.tcl
export MAKE_TRACKS = $(TOP_HOOKS)/make_tracks.tcl
export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal3
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_HOOKS)/global_place_start.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_HOOKS)/global_place_done.tcl
# Global placement leaves a few cells over the partitions, and the nearest
# row can be 570 um away from the middle of one.
export DETAIL_PLACEMENT_ARGS = -max_displacement {600 600}
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
export SKIP_REPORT_METRICS = 1

# Clock tree, routing and GDS
include $(TOP_HOOKS)/backend.mk
