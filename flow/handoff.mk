# Hand-off views of both levels and the channel block's black box

HANDOFF_DIR := $(CURDIR)/build/handoff
CHANNEL_HEIGHT ?= 100

.PHONY: handoff handoff-group handoff-top handoff-channel

handoff: handoff-group handoff-top handoff-channel

handoff-group: group-eco group-abstract
	mkdir -p $(HANDOFF_DIR)/rwv_group
	cp build/rwv_group/eco/results/6_final.gds $(HANDOFF_DIR)/rwv_group/rwv_group.gds
	cp build/rwv_group/eco/results/6_final.v $(HANDOFF_DIR)/rwv_group/rwv_group.v
	cp build/rwv_group/eco/results/6_final.spef $(HANDOFF_DIR)/rwv_group/rwv_group.spef
	cp build/rwv_group/abstract/rwv_group.lef build/rwv_group/abstract/rwv_group_*.lib $(HANDOFF_DIR)/rwv_group/
	cp constraints/rwv_group.func.sdc constraints/rwv_group.shift.sdc constraints/rwv_group.common.tcl \
	  $(HANDOFF_DIR)/rwv_group/

# One session for each corner, as for the partition
handoff-top: top-eco group-abstract
	mkdir -p $(HANDOFF_DIR)/rwv_top
	cp build/rwv_top/eco/results/6_final.gds $(HANDOFF_DIR)/rwv_top/rwv_top.gds
	cp build/rwv_top/eco/results/6_final.v $(HANDOFF_DIR)/rwv_top/rwv_top.v
	cp build/rwv_top/eco/results/6_final.spef $(HANDOFF_DIR)/rwv_top/rwv_top.spef
	cp constraints/rwv_top.func.sdc constraints/rwv_top.shift.sdc $(HANDOFF_DIR)/rwv_top/
	for corner in slow fast typ; do \
	  ABSTRACT_CORNER=$$corner TOP_RESULTS=build/rwv_top/eco/results HANDOFF_DIR=$(HANDOFF_DIR)/rwv_top \
	  PARTITION_VIEWS=$(dir $(PARTITION_LEF)) TOP_SDC=constraints/rwv_top.func.sdc \
	  openroad -no_init -exit -threads $(TOP_CORES) flow/handoff/top_abstract.tcl \
	    > $(HANDOFF_DIR)/rwv_top/abstract_$$corner.log || exit 1; \
	done

handoff-channel: top-eco
	mkdir -p $(HANDOFF_DIR)/channel
	HANDOFF_DIR=$(HANDOFF_DIR)/channel CHANNEL_HEIGHT=$(CHANNEL_HEIGHT) TOP_ODB=build/rwv_top/eco/results/6_final.odb \
	  openroad -no_init -exit -threads 1 flow/handoff/channel_view.tcl
	python3 flow/handoff/channel_model.py $(HANDOFF_DIR)/channel
