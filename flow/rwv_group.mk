# Partition rwv_group: synthesis to GDS, checks, sign-off and the abstract for the top
#
# Each stage keeps a stamp with a hash of its inputs' content and settings,
# and the stage before it, and reruns when that hash changes.

PROJECT_ROOT := $(CURDIR)
GROUP_BUILD := $(PROJECT_ROOT)/build/rwv_group
GROUP_FLOW := $(PROJECT_ROOT)/flow/rwv_group
GROUP_STAMPS := $(GROUP_BUILD)/stamps
GROUP_RESULTS := $(GROUP_BUILD)/results
GROUP_CORES ?= 6
GROUP_RTL ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rwv_group.json"))["files"]))'))
GROUP_SDC := $(wildcard $(PROJECT_ROOT)/constraints/rwv_group.*)

GROUP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(GROUP_FLOW)/config.mk \
	PROJECT_ROOT=$(PROJECT_ROOT) \
	GROUP_RTL="$(GROUP_RTL)" \
	WORK_HOME=$(GROUP_BUILD) \
	RESULTS_DIR=$(GROUP_RESULTS) \
	LOG_DIR=$(GROUP_BUILD)/logs \
	OBJECTS_DIR=$(GROUP_BUILD)/objects \
	REPORTS_DIR=$(GROUP_BUILD)/reports \
	NUM_CORES=$(GROUP_CORES)

GROUP_OPENROAD = openroad -no_init -threads $(GROUP_CORES) -exit

# Synthesis reads only the settings above the floorplan's in config.mk, and
# only the top, files and include folders of the design description, so that
# a change to the bench's runs doesn't rebuild the layout.
GROUP_SYNTH_INPUTS = $(GROUP_RTL) $(GROUP_SDC) \
	<(python3 -c 'import json; d = json.load(open("$(PROJECT_ROOT)/designs/rwv_group.json")); print(d["top"], d["files"], d["inc"])') \
	<(sed '/^. floorplan$$/q' $(GROUP_FLOW)/config.mk)
# Floorplan and placement read only the settings above the clock tree's.
GROUP_PLACE_CONFIG = <(sed '/^\# clock tree$$/,$$d' $(GROUP_FLOW)/config.mk | sed '$${/^$$/d}')
GROUP_FLOORPLAN_INPUTS = $(GROUP_STAMPS)/synth $(GROUP_PLACE_CONFIG) $(GROUP_SDC) \
	$(GROUP_FLOW)/pins.tcl $(GROUP_FLOW)/scan_replace.tcl $(GROUP_FLOW)/macros.tcl $(GROUP_FLOW)/pdn.tcl
GROUP_PLACE_INPUTS = $(GROUP_STAMPS)/floorplan $(GROUP_PLACE_CONFIG) $(GROUP_SDC) \
	$(GROUP_FLOW)/scan_stitch.tcl $(GROUP_FLOW)/supplies.tcl $(GROUP_FLOW)/place_checks.tcl \
	$(GROUP_FLOW)/check_targets.tcl $(GROUP_FLOW)/slew_limit.tcl
# The clock tree and global route read only the settings above detailed routing's.
GROUP_CTS_CONFIG = <(sed '/^\# detailed route and final report$$/,$$d' $(GROUP_FLOW)/config.mk | sed '$${/^$$/d}')
GROUP_CTS_INPUTS = $(GROUP_STAMPS)/place $(GROUP_CTS_CONFIG) $(GROUP_SDC) \
	$(GROUP_FLOW)/rck_capture.tcl $(GROUP_FLOW)/cts_repair.tcl $(GROUP_FLOW)/layer_rc.tcl \
	$(GROUP_FLOW)/shift_hold.tcl $(GROUP_FLOW)/clock_report.tcl $(GROUP_FLOW)/clock_fanout.tcl \
	$(GROUP_FLOW)/slew_limit.tcl $(GROUP_FLOW)/port_buffers.tcl
GROUP_GRT_INPUTS = $(GROUP_STAMPS)/cts $(GROUP_CTS_CONFIG) $(GROUP_FLOW)/route_setup.tcl \
	$(GROUP_FLOW)/layer_rc.tcl $(GROUP_FLOW)/route_repair.tcl $(GROUP_FLOW)/slew_limit.tcl
GROUP_ROUTE_INPUTS = $(GROUP_STAMPS)/grt $(GROUP_FLOW)/config.mk $(GROUP_FLOW)/detail_route_setup.tcl
GROUP_FINAL_INPUTS = $(GROUP_STAMPS)/route $(GROUP_FLOW)/config.mk $(GROUP_FLOW)/clock_report.tcl
# The abstract comes from the routed database after its ECO.
GROUP_ABSTRACT_INPUTS = $(GROUP_STAMPS)/eco $(GROUP_SDC) $(GROUP_FLOW)/abstract.tcl

# $(1) stage, $(2) inputs, $(3) commands
define group_stage
	@mkdir -p $(GROUP_STAMPS)
	@hash=$$( (cat $(2) || echo missing; echo "$(GROUP_RTL) $(FLOW_HOME) $(PDK_ROOT)") | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(GROUP_STAMPS)/$(1) ] && [ "$$(cat $(GROUP_STAMPS)/$(1))" = "$$hash" ]; then \
		echo "rwv_group $(1): up to date"; \
	else \
		rm -f $(GROUP_STAMPS)/$(1) && start=$$(date +%s) && \
		$(3) && \
		echo $$hash > $(GROUP_STAMPS)/$(1) && \
		echo "$$(date -u +%FT%TZ) rwv_group $(1) $$(( $$(date +%s) - start ))" >> $(GROUP_BUILD)/stage_times.log; \
	fi
endef

.PHONY: group-synth group-floorplan group-place group-check group-timing group-image group-abstract group-abstract-placed group-early group-clean \
	group-cts group-grt group-route group-final group-eco group-signoff

group-synth:
	$(call group_stage,synth,$(GROUP_SYNTH_INPUTS),\
		$(GROUP_ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
		python3 $(GROUP_FLOW)/cell_count.py $(GROUP_BUILD)/reports/synth_stat.txt)

group-floorplan: group-synth
	$(call group_stage,floorplan,$(GROUP_FLOORPLAN_INPUTS),\
		$(GROUP_ORFS) do-floorplan)

group-place: group-floorplan
	$(call group_stage,place,$(GROUP_PLACE_INPUTS),\
		$(GROUP_ORFS) do-place && \
		for mode in func shift; do \
			CHECK_MODE=$$mode $(GROUP_OPENROAD) $(GROUP_FLOW)/place_checks.tcl || exit 1; \
		done && \
		$(GROUP_OPENROAD) $(GROUP_FLOW)/check_targets.tcl)

# Clock tree, timing repair at both corners, shift-mode hold repair, then insertion by branch
group-cts: group-place
	$(call group_stage,cts,$(GROUP_CTS_INPUTS),\
		$(GROUP_ORFS) do-cts && \
		$(GROUP_OPENROAD) $(GROUP_FLOW)/shift_hold.tcl > $(GROUP_BUILD)/logs/4_2_shift_hold.log && \
		grep 'worst slack' $(GROUP_BUILD)/logs/4_2_shift_hold.log && \
		for corner in slow fast; do \
			CLOCK_STAGE=4_cts CLOCK_CORNER=$$corner $(GROUP_OPENROAD) $(GROUP_FLOW)/clock_report.tcl \
				> $(GROUP_BUILD)/reports/clocks_4_cts_$$corner.log || exit 1; \
			grep -E 'pins|offset' $(GROUP_BUILD)/reports/clocks_4_cts_$$corner.log; \
		done)

group-grt: group-cts
	$(call group_stage,grt,$(GROUP_GRT_INPUTS),\
		$(GROUP_ORFS) do-5_1_grt)

group-route: group-grt
	$(call group_stage,route,$(GROUP_ROUTE_INPUTS),\
		$(GROUP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

group-final: group-route
	$(call group_stage,final,$(GROUP_FINAL_INPUTS),\
		$(GROUP_ORFS) do-finish && \
		$(GROUP_ORFS) do-gds && \
		for corner in slow fast; do \
			CLOCK_STAGE=6_final CLOCK_CORNER=$$corner $(GROUP_OPENROAD) $(GROUP_FLOW)/clock_report.tcl \
				> $(GROUP_BUILD)/reports/clocks_6_final_$$corner.log || exit 1; \
			grep -E 'pins|offset' $(GROUP_BUILD)/reports/clocks_6_final_$$corner.log; \
		done)

# ECO on the routed database (eco_final.tcl): sign-off's extraction of the
# routed layout, bank input slew and fast-corner hold, then the final report
# and GDS of the patched database in build/rwv_group/eco
GROUP_ECO := $(GROUP_BUILD)/eco
GROUP_ECO_INPUTS = $(GROUP_STAMPS)/final $(GROUP_FLOW)/eco_final.tcl $(GROUP_FLOW)/config.mk \
	signoff/rwv_group.toml signoff/rwv_group.limits.toml
group-eco: group-final
	$(call group_stage,eco,$(GROUP_ECO_INPUTS),\
		rm -rf $(GROUP_ECO) && \
		mkdir -p $(GROUP_ECO)/results $(GROUP_ECO)/logs $(GROUP_ECO)/reports $(GROUP_ECO)/objects && \
		cd $(PROJECT_ROOT) && \
		{ signoff run signoff/rwv_group.toml -D layout=$(GROUP_RESULTS) --only parasitics \
			--out $(GROUP_ECO)/extraction -j $(GROUP_CORES) > $(GROUP_ECO)/logs/6_0_extraction.log; \
		  grep -q '^PASS  parasitics' $(GROUP_ECO)/logs/6_0_extraction.log; } && \
		ECO_RESULTS=$(GROUP_ECO)/results ECO_REPORTS=$(GROUP_ECO)/reports \
			ECO_PARASITICS=$(GROUP_ECO)/extraction/parasitics \
			$(GROUP_OPENROAD) $(GROUP_FLOW)/eco_final.tcl > $(GROUP_ECO)/logs/6_0_eco.log && \
		$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
			DESIGN_CONFIG=$(GROUP_FLOW)/config.mk PROJECT_ROOT=$(PROJECT_ROOT) GROUP_RTL="$(GROUP_RTL)" \
			WORK_HOME=$(GROUP_ECO) RESULTS_DIR=$(GROUP_ECO)/results LOG_DIR=$(GROUP_ECO)/logs \
			OBJECTS_DIR=$(GROUP_ECO)/objects REPORTS_DIR=$(GROUP_ECO)/reports NUM_CORES=$(GROUP_CORES) \
			do-6_report do-gds)

# every check of sign-off on the final layout; its -j changes no layout, so
# it may differ from the flow's GROUP_CORES. SIGNOFF_FLAGS may add --record.
GROUP_SIGNOFF_CORES ?= $(GROUP_CORES)
group-signoff: group-eco
	start=$$(date +%s); signoff run signoff/rwv_group.toml --out build/rwv_group/signoff -j $(GROUP_SIGNOFF_CORES) $(SIGNOFF_FLAGS); \
	status=$$?; echo "$$(date -u +%FT%TZ) rwv_group signoff $$(( $$(date +%s) - start ))" >> $(GROUP_BUILD)/stage_times.log; \
	exit $$status

# The checks alone, on the placed database as it stands
group-check:
	for mode in func shift; do \
		CHECK_MODE=$$mode $(GROUP_OPENROAD) $(GROUP_FLOW)/place_checks.tcl || exit 1; \
	done
	$(GROUP_OPENROAD) $(GROUP_FLOW)/check_targets.tcl

# One session for each corner, so that no view gets another corner's delays.
# The top is built on the routed partition's views.
group-abstract: group-eco
	$(call group_stage,abstract,$(GROUP_ABSTRACT_INPUTS),\
		rm -rf $(GROUP_BUILD)/abstract && mkdir -p $(GROUP_BUILD)/abstract && \
		cd $(PROJECT_ROOT) && \
		if [ -f $(GROUP_STAMPS)/eco ]; then \
			signoff run signoff/rwv_group.toml --only parasitics --out $(GROUP_BUILD)/abstract_extraction \
				-j $(GROUP_CORES) > $(GROUP_BUILD)/abstract/extraction.log; \
			grep -q '^PASS  parasitics' $(GROUP_BUILD)/abstract/extraction.log || exit 1; \
		fi && \
		for corner in slow fast typ; do \
			ABSTRACT_CORNER=$$corner ABSTRACT_PARASITICS=$(GROUP_BUILD)/abstract_extraction/parasitics \
				$(GROUP_OPENROAD) $(GROUP_FLOW)/abstract.tcl || exit 1; \
		done)

# Views of the placed partition with ideal clocks, for an early top (the CI
# test synthesizes the top on them)
group-abstract-placed: group-place
	$(call group_stage,abstract_placed,$(GROUP_STAMPS)/place $(GROUP_SDC) $(GROUP_FLOW)/abstract.tcl,\
		rm -rf $(GROUP_BUILD)/abstract_placed && mkdir -p $(GROUP_BUILD)/abstract_placed && \
		cd $(PROJECT_ROOT) && \
		for corner in slow fast typ; do \
			ABSTRACT_CORNER=$$corner ABSTRACT_SOURCE=3_place ABSTRACT_OUT=$(GROUP_BUILD)/abstract_placed \
				$(GROUP_OPENROAD) $(GROUP_FLOW)/abstract.tcl || exit 1; \
		done)

# placed timing by clock, both modes, at the slow corner
group-timing: group-place
	cd $(PROJECT_ROOT) && for stage in 3_3_place_gp 3_place; do \
		for mode in func shift; do \
			TIMING_STAGE=$$stage TIMING_MODE=$$mode $(GROUP_OPENROAD) $(GROUP_FLOW)/place_timing.tcl \
				> $(GROUP_BUILD)/reports/timing_$${stage}_$$mode.log || exit 1; \
			grep WNS $(GROUP_BUILD)/reports/timing_$${stage}_$$mode.log; \
		done; \
	done

# picture of the partition for the run records, placed unless GROUP_IMAGE_STAGE=6_final
GROUP_IMAGE_STAGE ?= 3_place
group-image: group-place
	echo "read_db $(GROUP_RESULTS)/$(GROUP_IMAGE_STAGE).odb; write_def $(GROUP_BUILD)/objects/$(GROUP_IMAGE_STAGE).def" > $(GROUP_BUILD)/objects/write_def.tcl
	$(GROUP_OPENROAD) $(GROUP_BUILD)/objects/write_def.tcl
	klayout -b -r $(GROUP_FLOW)/layout_image.py -rd def_file=$(GROUP_BUILD)/objects/$(GROUP_IMAGE_STAGE).def \
		-rd lefs="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef" \
		-rd image=$(GROUP_BUILD)/reports/$(GROUP_IMAGE_STAGE).png \
		-rd routed=$(if $(filter 3_place,$(GROUP_IMAGE_STAGE)),0,1)

group-early: group-place
	signoff run signoff/rwv_group.toml --early $(GROUP_RESULTS)/3_place.odb --out build/rwv_group/early -j 4

group-clean:
	rm -rf $(GROUP_BUILD)
