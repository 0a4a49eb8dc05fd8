# Hand-off views of both levels and the channel block's black box

HANDOFF_DIR := $(CURDIR)/build/handoff
HANDOFF_WORK := $(CURDIR)/build/handoff_work
HANDOFF_CORES ?= 2
HANDOFF_CORNERS := slow typ fast
CHANNEL_HEIGHT ?= 100

# Sources of the views. Each level's SPEF and netlist come from a sign-off
# extraction (its parasitics and the database that it wrote beside them), and
# the GDS from the layout folder that the extraction read. The partition's
# timing views and abstract are the ones the top was built on.
HANDOFF_GROUP_LAYOUT ?= build/rwv_group/eco/results
HANDOFF_GROUP_EXTRACTION ?= build/rwv_group/abstract_extraction
HANDOFF_GROUP_VIEWS ?= build/rwv_group/abstract
HANDOFF_TOP_LAYOUT ?= build/rwv_top/eco/results
HANDOFF_TOP_EXTRACTION ?= build/rwv_top/eco/final_extraction

# sign-off's name of each corner's SPEF
HANDOFF_SPEF_slow := slow_1p08V_125C
HANDOFF_SPEF_typ := typ_1p20V_25C
HANDOFF_SPEF_fast := fast_1p32V_m40C

# The targets only copy and write views. They depend on no stage of the flow,
# so that a hand-off never starts a rebuild, and they fail on a missing input.
.PHONY: handoff handoff-group handoff-top handoff-channel handoff-readback

handoff: handoff-group handoff-top handoff-channel
	cd $(HANDOFF_DIR) && sha256sum rwv_group/* rwv_top/* channel/* > SHA256SUMS

# The partition's shared settings go inline in its SDC, which sources them by
# a path from the project's root.
handoff-group:
	python3 flow/handoff/same_layout.py $(HANDOFF_GROUP_EXTRACTION) $(HANDOFF_GROUP_LAYOUT)/6_final.odb
	rm -rf $(HANDOFF_DIR)/rwv_group && mkdir -p $(HANDOFF_DIR)/rwv_group $(HANDOFF_WORK)/logs
	cp $(HANDOFF_GROUP_LAYOUT)/6_final.gds $(HANDOFF_DIR)/rwv_group/rwv_group.gds
	LAYOUT_ODB=$(HANDOFF_GROUP_EXTRACTION)/layout/final.odb NETLIST=$(HANDOFF_DIR)/rwv_group/rwv_group.v \
	  openroad -no_init -exit -threads $(HANDOFF_CORES) flow/handoff/write_netlist.tcl \
	  > $(HANDOFF_WORK)/logs/rwv_group_netlist.log
	tail -n 1 $(HANDOFF_WORK)/logs/rwv_group_netlist.log
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_GROUP_EXTRACTION)/parasitics/$(HANDOFF_SPEF_$(corner)).spef \
	  $(HANDOFF_DIR)/rwv_group/rwv_group_$(corner).spef &&) true
	cp $(HANDOFF_GROUP_VIEWS)/rwv_group.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_GROUP_VIEWS)/rwv_group_$(corner).lib) \
	  $(HANDOFF_DIR)/rwv_group/
	for mode in func shift; do \
	  sed -e '/^source constraints\/rwv_group\.common\.tcl$$/{r constraints/rwv_group.common.tcl' -e 'd;}' \
	    constraints/rwv_group.$$mode.sdc > $(HANDOFF_DIR)/rwv_group/rwv_group.$$mode.sdc || exit 1; \
	  ! grep -n '^source constraints/' $(HANDOFF_DIR)/rwv_group/rwv_group.$$mode.sdc || exit 1; \
	done

# Liberty views in one session for each corner, each on its corner's SPEF
handoff-top:
	python3 flow/handoff/same_layout.py $(HANDOFF_TOP_EXTRACTION) $(HANDOFF_TOP_LAYOUT)/6_final.odb
	rm -rf $(HANDOFF_DIR)/rwv_top && mkdir -p $(HANDOFF_DIR)/rwv_top $(HANDOFF_WORK)/logs
	cp $(HANDOFF_TOP_LAYOUT)/6_final.gds $(HANDOFF_DIR)/rwv_top/rwv_top.gds
	LAYOUT_ODB=$(HANDOFF_TOP_EXTRACTION)/layout/final.odb NETLIST=$(HANDOFF_DIR)/rwv_top/rwv_top.v \
	  openroad -no_init -exit -threads $(HANDOFF_CORES) flow/handoff/write_netlist.tcl \
	  > $(HANDOFF_WORK)/logs/rwv_top_netlist.log
	tail -n 1 $(HANDOFF_WORK)/logs/rwv_top_netlist.log
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_TOP_EXTRACTION)/parasitics/$(HANDOFF_SPEF_$(corner)).spef \
	  $(HANDOFF_DIR)/rwv_top/rwv_top_$(corner).spef &&) true
	cp constraints/rwv_top.func.sdc constraints/rwv_top.shift.sdc $(HANDOFF_DIR)/rwv_top/
	for corner in $(HANDOFF_CORNERS); do \
	  ABSTRACT_CORNER=$$corner TOP_ODB=$(HANDOFF_TOP_EXTRACTION)/layout/final.odb \
	    ABSTRACT_SPEF=$(HANDOFF_DIR)/rwv_top/rwv_top_$$corner.spef HANDOFF_DIR=$(HANDOFF_DIR)/rwv_top \
	    PARTITION_VIEWS=$(HANDOFF_GROUP_VIEWS) TOP_SDC=constraints/rwv_top.func.sdc \
	    openroad -no_init -exit -threads $(HANDOFF_CORES) flow/handoff/top_abstract.tcl \
	    > $(HANDOFF_WORK)/logs/rwv_top_abstract_$$corner.log || exit 1; \
	  grep '^rwv_top' $(HANDOFF_WORK)/logs/rwv_top_abstract_$$corner.log; \
	done

handoff-channel:
	rm -rf $(HANDOFF_DIR)/channel && mkdir -p $(HANDOFF_DIR)/channel
	HANDOFF_DIR=$(HANDOFF_DIR)/channel CHANNEL_HEIGHT=$(CHANNEL_HEIGHT) TOP_ODB=$(HANDOFF_TOP_EXTRACTION)/layout/final.odb \
	  openroad -no_init -exit -threads 1 flow/handoff/channel_view.tcl
	python3 flow/handoff/channel_model.py $(HANDOFF_DIR)/channel

# Every view read back by the tools, with a truncated SPEF that must fail
handoff-readback:
	HANDOFF_CORES=$(HANDOFF_CORES) flow/handoff/readback.sh $(HANDOFF_DIR) $(HANDOFF_WORK)/readback
