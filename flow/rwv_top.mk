# rwv_top flow: synthesis to GDS through ORFS

TOP_CORES ?= 6
TOP_WORK := $(CURDIR)/build/rwv_top
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_CONFIG := $(CURDIR)/flow/rwv_top/config.mk
TOP_HOOKS := $(CURDIR)/flow/rwv_top
FLOW_HOME ?= /opt/orfs/flow

# Partition abstract, from the partition's own build. A run on other views
# sets TOP_PARTITION_TARGET empty.
TOP_PARTITION_TARGET ?= group-abstract
PARTITION_LEF ?= $(CURDIR)/build/rwv_group/abstract/rwv_group.lef
PARTITION_LIB_SLOW ?= $(CURDIR)/build/rwv_group/abstract/rwv_group_slow.lib
PARTITION_LIB_FAST ?= $(CURDIR)/build/rwv_group/abstract/rwv_group_fast.lib
PARTITION_GDS ?= $(CURDIR)/build/rwv_group/eco/results/6_final.gds
TOP_ROOT := $(CURDIR)
include flow/rwv_top/rtl.mk

TOP_SETTINGS := PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB_SLOW=$(PARTITION_LIB_SLOW) \
  PARTITION_LIB_FAST=$(PARTITION_LIB_FAST) VERILOG_FILES="$(TOP_RTL_FILES)"
TOP_ORFS := $(MAKE) --no-print-directory \
  -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) \
  RESULTS_DIR=$(TOP_WORK)/results LOG_DIR=$(TOP_WORK)/logs REPORTS_DIR=$(TOP_WORK)/reports \
  OBJECTS_DIR=$(TOP_WORK)/objects $(TOP_SETTINGS)
TOP_STAGE = TOP_STAMPS=$(TOP_STAMPS) STAGE_SETTINGS='$(TOP_SETTINGS)' $(TOP_HOOKS)/stage.sh

# Synthesis reads only the top, files and include folders of the design
# description, so that a change to the bench's runs doesn't rebuild the layout.
TOP_DESIGN_RTL := $(TOP_STAMPS)/design_rtl.txt
TOP_SYNTH_INPUTS := $(TOP_RTL_FILES) $(PARTITION_LIB_SLOW) $(TOP_CONFIG) \
  constraints/rwv_top.func.sdc flow/rwv_top.mk \
  $(TOP_HOOKS)/rtl.mk $(TOP_HOOKS)/top_files.py $(TOP_DESIGN_RTL)
TOP_FLOORPLAN_INPUTS := $(PARTITION_LEF) $(addprefix $(TOP_HOOKS)/,place_macros.tcl place_pins.tcl \
  macro_place_done.tcl place_read_registers.tcl \
  scan_replace.tcl pdn.tcl pdn_release.tcl make_tracks.tcl fastroute.tcl)
TOP_PLACE_INPUTS := $(PARTITION_LIB_FAST) $(addprefix $(TOP_HOOKS)/,global_place_start.tcl global_place_done.tcl \
  port_buffers.tcl stitch_scan.tcl)

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-check top-timing \
  top-route-picture top-early

top-synth: $(TOP_PARTITION_TARGET)
	@mkdir -p $(TOP_STAMPS) && python3 -c 'import json; d = json.load(open("$(TOP_DESIGN_JSON)")); print(d["top"], d["files"], d["inc"])' \
	  > $(TOP_DESIGN_RTL)
	@$(TOP_STAGE) check synth "" $(TOP_SYNTH_INPUTS) || \
	  ( $(TOP_ORFS) clean_synth && $(TOP_ORFS) synth && \
	    $(TOP_STAGE) record synth "" $(TOP_SYNTH_INPUTS) )

top-floorplan: top-synth
	@$(TOP_STAGE) check floorplan $(TOP_STAMPS)/synth.sha256 $(TOP_FLOORPLAN_INPUTS) || \
	  ( $(TOP_ORFS) clean_floorplan && $(TOP_ORFS) floorplan && \
	    $(TOP_STAGE) record floorplan $(TOP_STAMPS)/synth.sha256 $(TOP_FLOORPLAN_INPUTS) )

top-place: top-floorplan
	@$(TOP_STAGE) check place $(TOP_STAMPS)/floorplan.sha256 $(TOP_PLACE_INPUTS) || \
	  ( $(TOP_ORFS) clean_place && $(TOP_ORFS) place && \
	    $(TOP_STAGE) record place $(TOP_STAMPS)/floorplan.sha256 $(TOP_PLACE_INPUTS) )

include $(TOP_HOOKS)/stages.mk

TOP_SCRIPT_ENV := TOP_WORK=$(TOP_WORK) TOP_ODB=$(TOP_WORK)/results/3_place.odb \
  PARTITION_LIB_SLOW=$(PARTITION_LIB_SLOW) FLOW_HOME=$(FLOW_HOME)

# Floorplan and scan targets on the placed top
top-check: top-place
	$(TOP_SCRIPT_ENV) openroad -exit -no_init -threads $(TOP_CORES) $(TOP_HOOKS)/check_targets.tcl

# Placed timing at the slow corner, and the layout picture
top-timing: top-place
	$(TOP_SCRIPT_ENV) openroad -exit -no_init -threads $(TOP_CORES) $(TOP_HOOKS)/report_timing.tcl
	$(TOP_SCRIPT_ENV) openroad -exit -no_init $(TOP_HOOKS)/layout_picture.tcl
	klayout -b -r $(TOP_HOOKS)/layout_picture.py -rd boxes=$(TOP_WORK)/reports/layout_boxes.txt \
	  -rd png=$(TOP_WORK)/reports/layout.png

# Constraints before routing, in every mode and corner
top-early: top-place
	signoff run signoff/rwv_top.toml --early $(TOP_WORK)/results/3_place.odb \
	  --out $(TOP_WORK)/early -j $(TOP_CORES)
