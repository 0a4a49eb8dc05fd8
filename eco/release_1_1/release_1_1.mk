# Release 1.1: the RTL patch in eco/ on a copy of the sources, and ECOs on
# the routed release 1.0 databases of both levels
#
# The 1.0 builds in build/rwv_group and build/rwv_top are inputs only: no
# target here runs or writes them. Each stage keeps a stamp with a hash of its
# inputs' content and the stage before it, and reruns when that hash changes.

RELEASE_BUILD := $(PROJECT_ROOT)/build/release_1_1
RELEASE_FLOW := $(PROJECT_ROOT)/flow/release_1_1
RELEASE_STAMPS := $(RELEASE_BUILD)/stamps
RELEASE_SRC := $(RELEASE_BUILD)/src
RELEASE_PATCH := $(PROJECT_ROOT)/eco/release_1_1.patch
RELEASE_CORES ?= 6
RELEASE_OPENROAD = openroad -no_init -threads $(RELEASE_CORES) -exit

# $(1) stage, $(2) inputs, $(3) commands
define release_stage
	@mkdir -p $(RELEASE_STAMPS)
	@hash=$$( (cat $(2) || echo missing; echo "$(FLOW_HOME) $(PDK_ROOT)") | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(RELEASE_STAMPS)/$(1) ] && [ "$$(cat $(RELEASE_STAMPS)/$(1))" = "$$hash" ]; then \
		echo "release_1_1 $(1): up to date"; \
	else \
		rm -f $(RELEASE_STAMPS)/$(1) && start=$$(date +%s) && \
		$(3) && \
		echo $$hash > $(RELEASE_STAMPS)/$(1) && \
		echo "$$(date -u +%FT%TZ) release_1_1 $(1) $$(( $$(date +%s) - start ))" >> $(RELEASE_BUILD)/stage_times.log; \
	fi
endef

.PHONY: release-source release-group-synth release-group-eco release-group-abstract \
	release-top-synth release-top-eco release-clean

# patched sources
RELEASE_SOURCE_INPUTS = $(RELEASE_PATCH) $(RELEASE_FLOW)/reroot.py \
	<(cd $(PROJECT_ROOT) && find rtl model tb designs design.json -type f | sort | xargs sha256sum)
release-source:
	$(call release_stage,source,$(RELEASE_SOURCE_INPUTS),\
		rm -rf $(RELEASE_SRC) && mkdir -p $(RELEASE_SRC) && \
		cd $(PROJECT_ROOT) && cp -r rtl model tb designs design.json $(RELEASE_SRC)/ && \
		patch -d $(RELEASE_SRC) -p1 -s --no-backup-if-mismatch < $(RELEASE_PATCH) && \
		python3 $(RELEASE_FLOW)/reroot.py build/release_1_1/src \
			$(RELEASE_SRC)/design.json $(RELEASE_SRC)/designs/rwv_group.json)

# Partition synthesis
# The file list is read from the patched copy once release-source has run,
# hence the deferred expansion.
RELEASE_GROUP := $(RELEASE_BUILD)/rwv_group
RELEASE_GROUP_RTL = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(RELEASE_SRC)/designs/rwv_group.json"))["files"]))' 2>/dev/null))
RELEASE_GROUP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(GROUP_FLOW)/config.mk \
	PROJECT_ROOT=$(PROJECT_ROOT) \
	GROUP_RTL="$(RELEASE_GROUP_RTL)" \
	NUM_CORES=$(RELEASE_CORES)
# Synthesis reads only the patched RTL and the top, files and include
# folders of the patched design description, so that a patch of the bench
# alone leaves the layouts as they are.
RELEASE_GROUP_SYNTH_INPUTS = $(RELEASE_GROUP_RTL) \
	<(python3 -c 'import json; d = json.load(open("$(RELEASE_SRC)/designs/rwv_group.json")); print(d["top"], d["files"], d["inc"])') \
	$(GROUP_SDC) $(RELEASE_FLOW)/same_registers.py \
	$(GROUP_RESULTS)/1_2_yosys.v <(sed '/^. floorplan$$/q' $(GROUP_FLOW)/config.mk)
release-group-synth: release-source
	$(call release_stage,group_synth,$(RELEASE_GROUP_SYNTH_INPUTS),\
		rm -rf $(RELEASE_GROUP) && \
		$(RELEASE_GROUP_ORFS) WORK_HOME=$(RELEASE_GROUP) RESULTS_DIR=$(RELEASE_GROUP)/results \
			LOG_DIR=$(RELEASE_GROUP)/logs OBJECTS_DIR=$(RELEASE_GROUP)/objects REPORTS_DIR=$(RELEASE_GROUP)/reports \
			do-yosys-canonicalize do-yosys do-1_synth && \
		python3 $(GROUP_FLOW)/cell_count.py $(RELEASE_GROUP)/reports/synth_stat.txt && \
		{ python3 $(RELEASE_FLOW)/same_registers.py $(RELEASE_PATCH) $(GROUP_RESULTS)/1_2_yosys.v \
			$(RELEASE_GROUP)/results/1_2_yosys.v > $(RELEASE_GROUP)/reports/same_registers.txt; \
		  status=$$?; cat $(RELEASE_GROUP)/reports/same_registers.txt; [ $$status -eq 0 ]; })

# Partition ECO
# On a copy of the routed 1.0 database (build/rwv_group/eco): sign-off's
# extraction of it, the database's netlist, cone_diff.py's patch against the
# 1.1 synthesis, the ECO in OpenROAD, then the final report and GDS in a
# folder of its own, sign-off's extraction of the result and the report.
RELEASE_GROUP_BASE := $(GROUP_BUILD)/eco/results
RELEASE_GROUP_ECO := $(RELEASE_GROUP)/eco
RELEASE_GROUP_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
RELEASE_GROUP_ECO_INPUTS = $(RELEASE_STAMPS)/group_synth $(RELEASE_GROUP_BASE)/6_final.odb \
	$(RELEASE_GROUP_BASE)/6_1_fill.sdc $(GROUP_RESULTS)/1_2_yosys.v \
	$(addprefix $(RELEASE_FLOW)/,netlist.py cone_diff.py database_netlist.tcl cone_eco.tcl group_eco.tcl eco_rc.tcl) \
	$(GROUP_FLOW)/config.mk $(GROUP_FLOW)/layer_rc.tcl $(GROUP_FLOW)/slew_limit.tcl $(GROUP_SDC) \
	signoff/rwv_group.toml signoff/rwv_group.limits.toml
# routing layers and global-route adjustments of the diode rounds, as the ECO's
RELEASE_GROUP_ROUTE = ECO_ROUTE_LAYERS=Metal2-Metal5 ECO_ROUTE_ADJUSTMENTS="Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15"
RELEASE_GROUP_FIX := $(RELEASE_GROUP)/fix
RELEASE_GROUP_FINISH_INPUTS = $(RELEASE_STAMPS)/group_eco $(RELEASE_FLOW)/eco_finish.tcl
RELEASE_GROUP_FIX_INPUTS = $(RELEASE_STAMPS)/group_eco_finish $(addprefix $(RELEASE_FLOW)/,eco_cells.tcl eco_fix.tcl eco_rc.tcl eco_finish.tcl shift_hold_pins.tcl)
# The second round may move kept cells that its sizing grows (FIX_MOVE_KEPT).
RELEASE_GROUP_FIX_2 := $(RELEASE_GROUP)/fix_2
RELEASE_GROUP_FIX_2_INPUTS = $(RELEASE_STAMPS)/group_fix $(addprefix $(RELEASE_FLOW)/,eco_cells.tcl eco_fix.tcl eco_rc.tcl eco_finish.tcl shift_hold_pins.tcl)
# The third sizes in place and skews clocks, and moves no placed cell.
RELEASE_GROUP_FIX_3 := $(RELEASE_GROUP)/fix_3
RELEASE_GROUP_FIX_3_INPUTS = $(RELEASE_STAMPS)/group_fix_2 $(addprefix $(RELEASE_FLOW)/,eco_fix_3.tcl eco_rc.tcl eco_finish.tcl)
# The fourth buffers the weak drivers of the paths that still fail.
RELEASE_GROUP_FIX_4 := $(RELEASE_GROUP)/fix_4
RELEASE_GROUP_FIX_4_INPUTS = $(RELEASE_STAMPS)/group_fix_3 $(addprefix $(RELEASE_FLOW)/,eco_fix_4.tcl eco_rc.tcl eco_finish.tcl)
RELEASE_GROUP_FINAL := $(RELEASE_GROUP_FIX_4)
RELEASE_GROUP_REPORT_INPUTS = $(RELEASE_STAMPS)/group_fix_4 \
	$(addprefix $(RELEASE_FLOW)/,eco_timing.tcl eco_cells.tcl eco_report.py eco_picture.py)
RELEASE_GROUP_ECO_ORFS = $(RELEASE_GROUP_ORFS) WORK_HOME=$(RELEASE_GROUP_ECO) RESULTS_DIR=$(RELEASE_GROUP_ECO)/results \
	LOG_DIR=$(RELEASE_GROUP_ECO)/logs OBJECTS_DIR=$(RELEASE_GROUP_ECO)/objects REPORTS_DIR=$(RELEASE_GROUP_ECO)/reports
RELEASE_GROUP_FIX_ORFS = $(RELEASE_GROUP_ORFS) WORK_HOME=$(RELEASE_GROUP_FIX) RESULTS_DIR=$(RELEASE_GROUP_FIX)/results \
	LOG_DIR=$(RELEASE_GROUP_FIX)/logs OBJECTS_DIR=$(RELEASE_GROUP_FIX)/objects REPORTS_DIR=$(RELEASE_GROUP_FIX)/reports
RELEASE_GROUP_FIX_2_ORFS = $(RELEASE_GROUP_ORFS) WORK_HOME=$(RELEASE_GROUP_FIX_2) RESULTS_DIR=$(RELEASE_GROUP_FIX_2)/results \
	LOG_DIR=$(RELEASE_GROUP_FIX_2)/logs OBJECTS_DIR=$(RELEASE_GROUP_FIX_2)/objects REPORTS_DIR=$(RELEASE_GROUP_FIX_2)/reports
RELEASE_GROUP_FIX_3_ORFS = $(RELEASE_GROUP_ORFS) WORK_HOME=$(RELEASE_GROUP_FIX_3) RESULTS_DIR=$(RELEASE_GROUP_FIX_3)/results \
	LOG_DIR=$(RELEASE_GROUP_FIX_3)/logs OBJECTS_DIR=$(RELEASE_GROUP_FIX_3)/objects REPORTS_DIR=$(RELEASE_GROUP_FIX_3)/reports
RELEASE_GROUP_FIX_4_ORFS = $(RELEASE_GROUP_ORFS) WORK_HOME=$(RELEASE_GROUP_FIX_4) RESULTS_DIR=$(RELEASE_GROUP_FIX_4)/results \
	LOG_DIR=$(RELEASE_GROUP_FIX_4)/logs OBJECTS_DIR=$(RELEASE_GROUP_FIX_4)/objects REPORTS_DIR=$(RELEASE_GROUP_FIX_4)/reports
release-group-eco: release-group-synth
	$(call release_stage,group_eco,$(RELEASE_GROUP_ECO_INPUTS),\
		rm -rf $(RELEASE_GROUP_ECO) && \
		mkdir -p $(addprefix $(RELEASE_GROUP_ECO)/,results logs reports objects patch) && \
		cd $(PROJECT_ROOT) && \
		{ signoff run signoff/rwv_group.toml -D layout=$(RELEASE_GROUP_BASE) --only parasitics \
			--out $(RELEASE_GROUP_ECO)/base_extraction -j $(RELEASE_CORES) > $(RELEASE_GROUP_ECO)/logs/6_0_extraction.log; \
		  grep -q '^PASS  parasitics' $(RELEASE_GROUP_ECO)/logs/6_0_extraction.log; } && \
		ECO_DATABASE=$(RELEASE_GROUP_BASE)/6_final.odb ECO_NETLIST=$(RELEASE_GROUP_ECO)/objects/base.v \
			$(RELEASE_OPENROAD) $(RELEASE_FLOW)/database_netlist.tcl > $(RELEASE_GROUP_ECO)/logs/6_0_netlist.log && \
		python3 $(RELEASE_FLOW)/cone_diff.py $(GROUP_RESULTS)/1_2_yosys.v $(RELEASE_GROUP)/results/1_2_yosys.v \
			$(RELEASE_GROUP)/results/1_1_yosys_canonicalize.rtlil $(RELEASE_GROUP_ECO)/objects/base.v \
			$(RELEASE_GROUP_ECO)/patch $(RELEASE_GROUP_LIBERTY) > $(RELEASE_GROUP_ECO)/logs/6_0_cone_diff.log && \
		cat $(RELEASE_GROUP_ECO)/patch/changes.txt && \
		for attempt in 1 2 3; do \
			ECO_BASE=$(RELEASE_GROUP_BASE) ECO_PARASITICS=$(RELEASE_GROUP_ECO)/base_extraction/parasitics \
			ECO_PATCH=$(RELEASE_GROUP_ECO)/patch ECO_RESULTS=$(RELEASE_GROUP_ECO)/results \
			ECO_REPORTS=$(RELEASE_GROUP_ECO)/reports ECO_OBJECTS=$(RELEASE_GROUP_ECO)/objects \
			ECO_REROUTE_PINS=$(RELEASE_GROUP_ECO)/reroute_pins.txt \
				$(RELEASE_OPENROAD) $(RELEASE_FLOW)/group_eco.tcl > $(RELEASE_GROUP_ECO)/logs/6_1_eco.log && break; \
			grep -q 'DRT-1231' $(RELEASE_GROUP_ECO)/logs/6_1_eco.log || exit 1; \
			grep -o 'DRT-1231\] Pin [^ ]*' $(RELEASE_GROUP_ECO)/logs/6_1_eco.log | cut -d' ' -f3 \
				>> $(RELEASE_GROUP_ECO)/reroute_pins.txt; \
			cp $(RELEASE_GROUP_ECO)/logs/6_1_eco.log $(RELEASE_GROUP_ECO)/logs/6_1_eco_attempt_$$attempt.log; \
			[ $$attempt -lt 3 ] || exit 1; \
		done)
	$(call release_stage,group_eco_finish,$(RELEASE_GROUP_FINISH_INPUTS),\
		cd $(PROJECT_ROOT) && \
		ECO_BASE=$(RELEASE_GROUP_BASE) ECO_RESULTS=$(RELEASE_GROUP_ECO)/results \
			ECO_REPORTS=$(RELEASE_GROUP_ECO)/reports ECO_OBJECTS=$(RELEASE_GROUP_ECO)/objects ECO_ROUTE_ITERATIONS=20 $(RELEASE_GROUP_ROUTE) \
			$(RELEASE_OPENROAD) $(RELEASE_FLOW)/eco_finish.tcl > $(RELEASE_GROUP_ECO)/logs/6_1_finish.log && \
		$(RELEASE_GROUP_ECO_ORFS) do-6_report do-gds)
	$(call release_stage,group_fix,$(RELEASE_GROUP_FIX_INPUTS),\
		rm -rf $(RELEASE_GROUP_FIX) && \
		mkdir -p $(addprefix $(RELEASE_GROUP_FIX)/,results logs reports objects) && \
		cd $(PROJECT_ROOT) && \
		{ signoff run signoff/rwv_group.toml -D layout=$(RELEASE_GROUP_ECO)/results --only parasitics \
			--out $(RELEASE_GROUP_FIX)/extraction -j $(RELEASE_CORES) > $(RELEASE_GROUP_FIX)/logs/6_4_extraction.log; \
		  grep -q '^PASS  parasitics' $(RELEASE_GROUP_FIX)/logs/6_4_extraction.log; } && \
		ECO_DATABASE=$(RELEASE_GROUP_BASE)/6_final.odb ECO_DUMP=$(RELEASE_GROUP_FIX)/objects/start \
			$(RELEASE_OPENROAD) $(RELEASE_FLOW)/eco_cells.tcl > $(RELEASE_GROUP_FIX)/logs/6_4_cells.log && \
		FIX_DATABASE=$(RELEASE_GROUP_ECO)/results/6_final.odb FIX_PARASITICS=$(RELEASE_GROUP_FIX)/extraction/parasitics \
			FIX_SHIFT_HOLD=$(RELEASE_GROUP_FIX)/objects/shift_hold.tsv \
			$(RELEASE_OPENROAD) $(RELEASE_FLOW)/shift_hold_pins.tcl > $(RELEASE_GROUP_FIX)/logs/6_4_shift_hold.log && \
		FIX_DATABASE=$(RELEASE_GROUP_ECO)/results/6_final.odb FIX_PARASITICS=$(RELEASE_GROUP_FIX)/extraction/parasitics \
			FIX_START_CELLS=$(RELEASE_GROUP_FIX)/objects/start_cells.tsv FIX_REMOVE_BUFFERS=1 \
			FIX_SHIFT_HOLD=$(RELEASE_GROUP_FIX)/objects/shift_hold.tsv \
			ECO_REPORTS=$(RELEASE_GROUP_FIX)/reports ECO_OBJECTS=$(RELEASE_GROUP_FIX)/objects \
			$(RELEASE_OPENROAD) $(RELEASE_FLOW)/eco_fix.tcl > $(RELEASE_GROUP_FIX)/logs/6_4_fix.log && \
		ECO_BASE=$(RELEASE_GROUP_ECO)/results ECO_RESULTS=$(RELEASE_GROUP_FIX)/results \
			ECO_REPORTS=$(RELEASE_GROUP_FIX)/reports ECO_OBJECTS=$(RELEASE_GROUP_FIX)/objects ECO_ROUTE_ITERATIONS=20 $(RELEASE_GROUP_ROUTE) \
			$(RELEASE_OPENROAD) $(RELEASE_FLOW)/eco_finish.tcl > $(RELEASE_GROUP_FIX)/logs/6_4_finish.log && \
		$(RELEASE_GROUP_FIX_ORFS) do-6_report do-gds)
	$(call release_stage,group_fix_2,$(RELEASE_GROUP_FIX_2_INPUTS),\
		rm -rf $(RELEASE_GROUP_FIX_2) && \
		mkdir -p $(addprefix $(RELEASE_GROUP_FIX_2)/,results logs reports objects) && \
		cd $(PROJECT_ROOT) && \
		{ signoff run signoff/rwv_group.toml -D layout=$(RELEASE_GROUP_FIX)/results --only parasitics \
			--out $(RELEASE_GROUP_FIX_2)/extraction -j $(RELEASE_CORES) > $(RELEASE_GROUP_FIX_2)/logs/6_4_extraction.log; \
		  grep -q '^PASS  parasitics' $(RELEASE_GROUP_FIX_2)/logs/6_4_extraction.log; } && \
		ECO_DATABASE=$(RELEASE_GROUP_BASE)/6_final.odb ECO_DUMP=$(RELEASE_GROUP_FIX_2)/objects/start \
			$(RELEASE_OPENROAD) $(RELEASE_FLOW)/eco_cells.tcl > $(RELEASE_GROUP_FIX_2)/logs/6_4_cells.log && \
		FIX_DATABASE=$(RELEASE_GROUP_FIX)/results/6_final.odb FIX_PARASITICS=$(RELEASE_GROUP_FIX_2)/extraction/parasitics \
			FIX_SHIFT_HOLD=$(RELEASE_GROUP_FIX_2)/objects/shift_hold.tsv \
			$(RELEASE_OPENROAD) $(RELEASE_FLOW)/shift_hold_pins.tcl > $(RELEASE_GROUP_FIX_2)/logs/6_4_shift_hold.log && \
		FIX_DATABASE=$(RELEASE_GROUP_FIX)/results/6_final.odb FIX_PARASITICS=$(RELEASE_GROUP_FIX_2)/extraction/parasitics \
			FIX_START_CELLS=$(RELEASE_GROUP_FIX_2)/objects/start_cells.tsv FIX_MOVE_KEPT=1 \
			FIX_SHIFT_HOLD=$(RELEASE_GROUP_FIX_2)/objects/shift_hold.tsv \
			ECO_REPORTS=$(RELEASE_GROUP_FIX_2)/reports ECO_OBJECTS=$(RELEASE_GROUP_FIX_2)/objects \
			$(RELEASE_OPENROAD) $(RELEASE_FLOW)/eco_fix.tcl > $(RELEASE_GROUP_FIX_2)/logs/6_4_fix.log && \
		ECO_BASE=$(RELEASE_GROUP_FIX)/results ECO_RESULTS=$(RELEASE_GROUP_FIX_2)/results \
			ECO_REPORTS=$(RELEASE_GROUP_FIX_2)/reports ECO_OBJECTS=$(RELEASE_GROUP_FIX_2)/objects ECO_ROUTE_ITERATIONS=20 $(RELEASE_GROUP_ROUTE) \
			$(RELEASE_OPENROAD) $(RELEASE_FLOW)/eco_finish.tcl > $(RELEASE_GROUP_FIX_2)/logs/6_4_finish.log && \
		$(RELEASE_GROUP_FIX_2_ORFS) do-6_report do-gds)
	$(call release_stage,group_fix_3,$(RELEASE_GROUP_FIX_3_INPUTS),\
		rm -rf $(RELEASE_GROUP_FIX_3) && \
		mkdir -p $(addprefix $(RELEASE_GROUP_FIX_3)/,results logs reports objects) && \
		cd $(PROJECT_ROOT) && \
		{ signoff run signoff/rwv_group.toml -D layout=$(RELEASE_GROUP_FIX_2)/results --only parasitics \
			--out $(RELEASE_GROUP_FIX_3)/extraction -j $(RELEASE_CORES) > $(RELEASE_GROUP_FIX_3)/logs/6_4_extraction.log; \
		  grep -q '^PASS  parasitics' $(RELEASE_GROUP_FIX_3)/logs/6_4_extraction.log; } && \
		FIX_DATABASE=$(RELEASE_GROUP_FIX_2)/results/6_final.odb FIX_PARASITICS=$(RELEASE_GROUP_FIX_3)/extraction/parasitics \
			ECO_REPORTS=$(RELEASE_GROUP_FIX_3)/reports ECO_OBJECTS=$(RELEASE_GROUP_FIX_3)/objects \
			$(RELEASE_OPENROAD) $(RELEASE_FLOW)/eco_fix_3.tcl > $(RELEASE_GROUP_FIX_3)/logs/6_4_fix.log && \
		ECO_BASE=$(RELEASE_GROUP_FIX_2)/results ECO_RESULTS=$(RELEASE_GROUP_FIX_3)/results \
			ECO_REPORTS=$(RELEASE_GROUP_FIX_3)/reports ECO_OBJECTS=$(RELEASE_GROUP_FIX_3)/objects ECO_ROUTE_ITERATIONS=20 $(RELEASE_GROUP_ROUTE) \
			$(RELEASE_OPENROAD) $(RELEASE_FLOW)/eco_finish.tcl > $(RELEASE_GROUP_FIX_3)/logs/6_4_finish.log && \
		$(RELEASE_GROUP_FIX_3_ORFS) do-6_report do-gds)
	$(call release_stage,group_fix_4,$(RELEASE_GROUP_FIX_4_INPUTS),\
		rm -rf $(RELEASE_GROUP_FIX_4) && \
		mkdir -p $(addprefix $(RELEASE_GROUP_FIX_4)/,results logs reports objects) && \
		cd $(PROJECT_ROOT) && \
		{ signoff run signoff/rwv_group.toml -D layout=$(RELEASE_GROUP_FIX_3)/results --only parasitics \
			--out $(RELEASE_GROUP_FIX_4)/extraction -j $(RELEASE_CORES) > $(RELEASE_GROUP_FIX_4)/logs/6_4_extraction.log; \
		  grep -q '^PASS  parasitics' $(RELEASE_GROUP_FIX_4)/logs/6_4_extraction.log; } && \
		FIX_DATABASE=$(RELEASE_GROUP_FIX_3)/results/6_final.odb FIX_PARASITICS=$(RELEASE_GROUP_FIX_4)/extraction/parasitics \
			ECO_REPORTS=$(RELEASE_GROUP_FIX_4)/reports ECO_OBJECTS=$(RELEASE_GROUP_FIX_4)/objects \
			$(RELEASE_OPENROAD) $(RELEASE_FLOW)/eco_fix_4.tcl > $(RELEASE_GROUP_FIX_4)/logs/6_4_fix.log && \
		ECO_BASE=$(RELEASE_GROUP_FIX_3)/results ECO_RESULTS=$(RELEASE_GROUP_FIX_4)/results \
			ECO_REPORTS=$(RELEASE_GROUP_FIX_4)/reports ECO_OBJECTS=$(RELEASE_GROUP_FIX_4)/objects ECO_ROUTE_ITERATIONS=20 $(RELEASE_GROUP_ROUTE) \
			$(RELEASE_OPENROAD) $(RELEASE_FLOW)/eco_finish.tcl > $(RELEASE_GROUP_FIX_4)/logs/6_4_finish.log && \
		$(RELEASE_GROUP_FIX_4_ORFS) do-6_report do-gds)
	$(call release_stage,group_eco_report,$(RELEASE_GROUP_REPORT_INPUTS),\
		cd $(PROJECT_ROOT) && \
		{ signoff run signoff/rwv_group.toml -D layout=$(RELEASE_GROUP_FINAL)/results --only parasitics \
			--out $(RELEASE_GROUP_FINAL)/final_extraction -j $(RELEASE_CORES) > $(RELEASE_GROUP_FINAL)/logs/6_5_extraction.log; \
		  grep -q '^PASS  parasitics' $(RELEASE_GROUP_FINAL)/logs/6_5_extraction.log; } && \
		for corner in slow fast; do \
			ECO_CORNER=$$corner ECO_LEVEL=group ECO_DATABASE=$(RELEASE_GROUP_FINAL)/results/6_final.odb \
			ECO_PARASITICS=$(RELEASE_GROUP_FINAL)/final_extraction/parasitics \
			ECO_ENDPOINTS=$(RELEASE_GROUP_ECO)/patch/endpoints.tsv ECO_REPORTS=$(RELEASE_GROUP_FINAL)/reports \
				$(RELEASE_OPENROAD) $(RELEASE_FLOW)/eco_timing.tcl > $(RELEASE_GROUP_FINAL)/logs/6_5_timing_$$corner.log || exit 1; \
		done && \
		for side in base final; do \
			ECO_DATABASE=$$([ $$side = base ] && echo $(RELEASE_GROUP_BASE) || echo $(RELEASE_GROUP_FINAL)/results)/6_final.odb \
			ECO_DUMP=$(RELEASE_GROUP_FINAL)/objects/$$side \
				$(RELEASE_OPENROAD) $(RELEASE_FLOW)/eco_cells.tcl > $(RELEASE_GROUP_FINAL)/logs/6_5_cells_$$side.log || exit 1; \
		done && \
		python3 $(RELEASE_FLOW)/eco_report.py rwv_group $(RELEASE_GROUP_ECO) $(RELEASE_GROUP_FIX) $(RELEASE_GROUP_FIX_2) $(RELEASE_GROUP_FIX_3) $(RELEASE_GROUP_FINAL) && \
		klayout -b -r $(RELEASE_FLOW)/eco_picture.py -rd boxes=$(RELEASE_GROUP_FINAL)/objects/picture_boxes.txt \
			-rd png=$(RELEASE_GROUP_FINAL)/reports/eco_placement.png -rd width=2000 && \
		cat $(RELEASE_GROUP_FINAL)/reports/eco_report.txt)

# Partition views for the top
# abstract.tcl reads the routed database and the SDC from fixed paths under
# the repository root, so each corner's session runs in a folder where those
# paths lead to the 1.1 database and the project's constraints.
RELEASE_GROUP_ABSTRACT := $(RELEASE_GROUP)/abstract
RELEASE_GROUP_ABSTRACT_INPUTS = $(RELEASE_STAMPS)/group_eco_report $(GROUP_SDC) $(GROUP_FLOW)/abstract.tcl \
	$(GROUP_BUILD)/abstract/rwv_group.lef
release-group-abstract: release-group-eco
	$(call release_stage,group_abstract,$(RELEASE_GROUP_ABSTRACT_INPUTS),\
		rm -rf $(RELEASE_GROUP_ABSTRACT) $(RELEASE_GROUP)/abstract_root && \
		mkdir -p $(RELEASE_GROUP_ABSTRACT) $(RELEASE_GROUP)/abstract_root/build/rwv_group/eco && \
		ln -s $(PROJECT_ROOT)/constraints $(RELEASE_GROUP)/abstract_root/constraints && \
		ln -s $(RELEASE_GROUP_FINAL)/results $(RELEASE_GROUP)/abstract_root/build/rwv_group/eco/results && \
		cd $(RELEASE_GROUP)/abstract_root && \
		for corner in slow fast typ; do \
			ABSTRACT_CORNER=$$corner ABSTRACT_OUT=$(RELEASE_GROUP_ABSTRACT) \
			ABSTRACT_PARASITICS=$(RELEASE_GROUP_FINAL)/final_extraction/parasitics \
				$(RELEASE_OPENROAD) $(GROUP_FLOW)/abstract.tcl > $(RELEASE_GROUP_ABSTRACT)/abstract_$$corner.log || exit 1; \
		done && \
		python3 $(RELEASE_FLOW)/same_lef.py $(GROUP_BUILD)/abstract/rwv_group.lef $(RELEASE_GROUP_ABSTRACT)/rwv_group.lef \
			| tee $(RELEASE_GROUP_ABSTRACT)/lef_check.txt && \
		grep -q '^same pins and outline' $(RELEASE_GROUP_ABSTRACT)/lef_check.txt)

# Top synthesis on the partition's 1.1 views
RELEASE_TOP := $(RELEASE_BUILD)/rwv_top
RELEASE_TOP_RTL = $(shell python3 $(PROJECT_ROOT)/flow/rwv_top/top_files.py $(PROJECT_ROOT) $(RELEASE_SRC)/design.json 2>/dev/null)
RELEASE_TOP_SETTINGS = PARTITION_LEF=$(RELEASE_GROUP_ABSTRACT)/rwv_group.lef \
	PARTITION_LIB_SLOW=$(RELEASE_GROUP_ABSTRACT)/rwv_group_slow.lib \
	PARTITION_LIB_FAST=$(RELEASE_GROUP_ABSTRACT)/rwv_group_fast.lib \
	VERILOG_FILES="$(RELEASE_TOP_RTL)"
RELEASE_TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) NUM_CORES=$(RELEASE_CORES) \
	$(RELEASE_TOP_SETTINGS)
RELEASE_TOP_SYNTH_INPUTS = $(RELEASE_TOP_RTL) $(RELEASE_STAMPS)/group_abstract $(TOP_CONFIG) \
	constraints/rwv_top.func.sdc $(TOP_HOOKS)/rtl.mk $(TOP_HOOKS)/top_files.py $(RELEASE_FLOW)/same_registers.py \
	$(TOP_WORK)/results/1_2_yosys.v
release-top-synth: release-group-abstract
	$(call release_stage,top_synth,$(RELEASE_TOP_SYNTH_INPUTS),\
		rm -rf $(RELEASE_TOP) && \
		$(RELEASE_TOP_ORFS) WORK_HOME=$(RELEASE_TOP) RESULTS_DIR=$(RELEASE_TOP)/results LOG_DIR=$(RELEASE_TOP)/logs \
			REPORTS_DIR=$(RELEASE_TOP)/reports OBJECTS_DIR=$(RELEASE_TOP)/objects synth && \
		{ python3 $(RELEASE_FLOW)/same_registers.py $(RELEASE_PATCH) $(TOP_WORK)/results/1_2_yosys.v \
			$(RELEASE_TOP)/results/1_2_yosys.v > $(RELEASE_TOP)/reports/same_registers.txt; \
		  status=$$?; cat $(RELEASE_TOP)/reports/same_registers.txt; [ $$status -eq 0 ]; })

# Top ECO, as the partition's, on a copy of the routed 1.0 top
RELEASE_TOP_BASE := $(TOP_WORK)/eco/results
RELEASE_TOP_ECO := $(RELEASE_TOP)/eco
RELEASE_TOP_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(RELEASE_GROUP_ABSTRACT)/rwv_group_slow.lib
RELEASE_TOP_VIEWS = -D partition_views=$(RELEASE_GROUP_ABSTRACT) -D partition_gds=$(RELEASE_GROUP_FINAL)/results/6_final.gds
RELEASE_TOP_ECO_INPUTS = $(RELEASE_STAMPS)/top_synth $(RELEASE_TOP_BASE)/6_final.odb $(RELEASE_TOP_BASE)/6_1_fill.sdc $(RELEASE_GROUP_ABSTRACT)/rwv_group.lef \
	$(TOP_WORK)/results/1_2_yosys.v \
	$(addprefix $(RELEASE_FLOW)/,netlist.py cone_diff.py database_netlist.tcl cone_eco.tcl top_eco.tcl) \
	$(TOP_CONFIG) $(TOP_HOOKS)/layer_rc.tcl constraints/rwv_top.func.sdc signoff/rwv_top.toml signoff/rwv_top.limits.toml
RELEASE_TOP_ROUTE = ECO_ROUTE_LAYERS=Metal2-Metal5 ECO_ROUTE_ADJUSTMENTS="Metal2 0.3 Metal3 0.3 Metal4 0.3 Metal5 0.3"
RELEASE_TOP_FINISH_INPUTS = $(RELEASE_STAMPS)/top_eco $(RELEASE_FLOW)/eco_finish.tcl
# One fix round on sign-off's extraction, as the partition's
RELEASE_TOP_FIX := $(RELEASE_TOP)/fix
RELEASE_TOP_FIX_INPUTS = $(RELEASE_STAMPS)/top_eco_finish $(addprefix $(RELEASE_FLOW)/,top_fix.tcl eco_finish.tcl)
# Clock balance against the 1.1 partition's trees: the queue banks' clock
# buffers and a buffer beside each partition's scan_clk pin
RELEASE_TOP_CLOCK := $(RELEASE_TOP)/clock
RELEASE_TOP_CLOCK_INPUTS = $(RELEASE_STAMPS)/top_fix $(addprefix $(RELEASE_FLOW)/,top_clock.tcl eco_finish.tcl)
RELEASE_TOP_FINAL := $(RELEASE_TOP_CLOCK)
RELEASE_TOP_REPORT_INPUTS = $(RELEASE_STAMPS)/top_clock $(addprefix $(RELEASE_FLOW)/,eco_timing.tcl eco_cells.tcl eco_report.py eco_picture.py)
RELEASE_TOP_ECO_ORFS = $(RELEASE_TOP_ORFS) WORK_HOME=$(RELEASE_TOP_ECO) RESULTS_DIR=$(RELEASE_TOP_ECO)/results \
	LOG_DIR=$(RELEASE_TOP_ECO)/logs REPORTS_DIR=$(RELEASE_TOP_ECO)/reports OBJECTS_DIR=$(RELEASE_TOP_ECO)/objects \
	PARTITION_GDS=$(RELEASE_GROUP_FINAL)/results/6_final.gds
RELEASE_TOP_FIX_ORFS = $(RELEASE_TOP_ORFS) WORK_HOME=$(RELEASE_TOP_FIX) RESULTS_DIR=$(RELEASE_TOP_FIX)/results \
	LOG_DIR=$(RELEASE_TOP_FIX)/logs REPORTS_DIR=$(RELEASE_TOP_FIX)/reports OBJECTS_DIR=$(RELEASE_TOP_FIX)/objects \
	PARTITION_GDS=$(RELEASE_GROUP_FINAL)/results/6_final.gds
RELEASE_TOP_CLOCK_ORFS = $(RELEASE_TOP_ORFS) WORK_HOME=$(RELEASE_TOP_CLOCK) RESULTS_DIR=$(RELEASE_TOP_CLOCK)/results \
	LOG_DIR=$(RELEASE_TOP_CLOCK)/logs REPORTS_DIR=$(RELEASE_TOP_CLOCK)/reports OBJECTS_DIR=$(RELEASE_TOP_CLOCK)/objects \
	PARTITION_GDS=$(RELEASE_GROUP_FINAL)/results/6_final.gds
release-top-eco: release-top-synth
	$(call release_stage,top_eco,$(RELEASE_TOP_ECO_INPUTS),\
		rm -rf $(RELEASE_TOP_ECO) && \
		mkdir -p $(addprefix $(RELEASE_TOP_ECO)/,results logs reports objects patch) && \
		cd $(PROJECT_ROOT) && \
		{ signoff run signoff/rwv_top.toml -D top_layout=$(RELEASE_TOP_BASE) --only parasitics \
			--out $(RELEASE_TOP_ECO)/base_extraction -j $(RELEASE_CORES) > $(RELEASE_TOP_ECO)/logs/6_0_extraction.log; \
		  grep -q '^PASS  parasitics' $(RELEASE_TOP_ECO)/logs/6_0_extraction.log; } && \
		ECO_DATABASE=$(RELEASE_TOP_BASE)/6_final.odb ECO_NETLIST=$(RELEASE_TOP_ECO)/objects/base.v \
			$(RELEASE_OPENROAD) $(RELEASE_FLOW)/database_netlist.tcl > $(RELEASE_TOP_ECO)/logs/6_0_netlist.log && \
		python3 $(RELEASE_FLOW)/cone_diff.py $(TOP_WORK)/results/1_2_yosys.v $(RELEASE_TOP)/results/1_2_yosys.v \
			$(RELEASE_TOP)/results/1_1_yosys_canonicalize.rtlil $(RELEASE_TOP_ECO)/objects/base.v \
			$(RELEASE_TOP_ECO)/patch $(RELEASE_TOP_LIBERTY) > $(RELEASE_TOP_ECO)/logs/6_0_cone_diff.log && \
		cat $(RELEASE_TOP_ECO)/patch/changes.txt && \
		for attempt in 1 2 3; do \
			ECO_BASE=$(RELEASE_TOP_BASE) ECO_PARASITICS=$(RELEASE_TOP_ECO)/base_extraction/parasitics \
			ECO_PATCH=$(RELEASE_TOP_ECO)/patch ECO_RESULTS=$(RELEASE_TOP_ECO)/results \
			ECO_REPORTS=$(RELEASE_TOP_ECO)/reports ECO_OBJECTS=$(RELEASE_TOP_ECO)/objects \
			ECO_REROUTE_PINS=$(RELEASE_TOP_ECO)/reroute_pins.txt \
			PARTITION_LEF=$(RELEASE_GROUP_ABSTRACT)/rwv_group.lef \
			PARTITION_LIB_SLOW=$(RELEASE_GROUP_ABSTRACT)/rwv_group_slow.lib \
			PARTITION_LIB_FAST=$(RELEASE_GROUP_ABSTRACT)/rwv_group_fast.lib \
				$(RELEASE_OPENROAD) $(RELEASE_FLOW)/top_eco.tcl > $(RELEASE_TOP_ECO)/logs/6_1_eco.log && break; \
			grep -q 'DRT-1231' $(RELEASE_TOP_ECO)/logs/6_1_eco.log || exit 1; \
			grep -o 'DRT-1231\] Pin [^ ]*' $(RELEASE_TOP_ECO)/logs/6_1_eco.log | cut -d' ' -f3 \
				>> $(RELEASE_TOP_ECO)/reroute_pins.txt; \
			cp $(RELEASE_TOP_ECO)/logs/6_1_eco.log $(RELEASE_TOP_ECO)/logs/6_1_eco_attempt_$$attempt.log; \
			[ $$attempt -lt 3 ] || exit 1; \
		done)
	$(call release_stage,top_eco_finish,$(RELEASE_TOP_FINISH_INPUTS),\
		cd $(PROJECT_ROOT) && \
		ECO_BASE=$(RELEASE_TOP_BASE) ECO_RESULTS=$(RELEASE_TOP_ECO)/results \
			ECO_REPORTS=$(RELEASE_TOP_ECO)/reports ECO_OBJECTS=$(RELEASE_TOP_ECO)/objects ECO_ROUTE_ITERATIONS=20 $(RELEASE_TOP_ROUTE) \
			$(RELEASE_OPENROAD) $(RELEASE_FLOW)/eco_finish.tcl > $(RELEASE_TOP_ECO)/logs/6_1_finish.log && \
		$(RELEASE_TOP_ECO_ORFS) do-6_report && $(RELEASE_TOP_ECO_ORFS) do-gds)
	$(call release_stage,top_fix,$(RELEASE_TOP_FIX_INPUTS),\
		rm -rf $(RELEASE_TOP_FIX) && \
		mkdir -p $(addprefix $(RELEASE_TOP_FIX)/,results logs reports objects) && \
		cd $(PROJECT_ROOT) && \
		{ signoff run signoff/rwv_top.toml -D top_layout=$(RELEASE_TOP_ECO)/results $(RELEASE_TOP_VIEWS) --only parasitics \
			--out $(RELEASE_TOP_FIX)/extraction -j $(RELEASE_CORES) > $(RELEASE_TOP_FIX)/logs/6_4_extraction.log; \
		  grep -q '^PASS  parasitics' $(RELEASE_TOP_FIX)/logs/6_4_extraction.log; } && \
		FIX_DATABASE=$(RELEASE_TOP_ECO)/results/6_final.odb FIX_PARASITICS=$(RELEASE_TOP_FIX)/extraction/parasitics \
			ECO_REPORTS=$(RELEASE_TOP_FIX)/reports ECO_OBJECTS=$(RELEASE_TOP_FIX)/objects ECO_ROUTE_ITERATIONS=20 $(RELEASE_TOP_ROUTE) \
			PARTITION_LIB_SLOW=$(RELEASE_GROUP_ABSTRACT)/rwv_group_slow.lib \
			PARTITION_LIB_FAST=$(RELEASE_GROUP_ABSTRACT)/rwv_group_fast.lib \
			$(RELEASE_OPENROAD) $(RELEASE_FLOW)/top_fix.tcl > $(RELEASE_TOP_FIX)/logs/6_4_fix.log && \
		ECO_BASE=$(RELEASE_TOP_ECO)/results ECO_RESULTS=$(RELEASE_TOP_FIX)/results \
			ECO_REPORTS=$(RELEASE_TOP_FIX)/reports ECO_OBJECTS=$(RELEASE_TOP_FIX)/objects ECO_ROUTE_ITERATIONS=20 $(RELEASE_TOP_ROUTE) \
			$(RELEASE_OPENROAD) $(RELEASE_FLOW)/eco_finish.tcl > $(RELEASE_TOP_FIX)/logs/6_4_finish.log && \
		$(RELEASE_TOP_FIX_ORFS) do-6_report && $(RELEASE_TOP_FIX_ORFS) do-gds)
	$(call release_stage,top_clock,$(RELEASE_TOP_CLOCK_INPUTS),\
		rm -rf $(RELEASE_TOP_CLOCK) && \
		mkdir -p $(addprefix $(RELEASE_TOP_CLOCK)/,results logs reports objects) && \
		cd $(PROJECT_ROOT) && \
		{ signoff run signoff/rwv_top.toml -D top_layout=$(RELEASE_TOP_FIX)/results $(RELEASE_TOP_VIEWS) --only parasitics \
			--out $(RELEASE_TOP_CLOCK)/extraction -j $(RELEASE_CORES) > $(RELEASE_TOP_CLOCK)/logs/6_4_extraction.log; \
		  grep -q '^PASS  parasitics' $(RELEASE_TOP_CLOCK)/logs/6_4_extraction.log; } && \
		CLOCK_DATABASE=$(RELEASE_TOP_FIX)/results/6_final.odb CLOCK_PARASITICS=$(RELEASE_TOP_CLOCK)/extraction/parasitics \
			ECO_REPORTS=$(RELEASE_TOP_CLOCK)/reports ECO_OBJECTS=$(RELEASE_TOP_CLOCK)/objects ECO_ROUTE_ITERATIONS=20 $(RELEASE_TOP_ROUTE) \
			PARTITION_LIB_SLOW=$(RELEASE_GROUP_ABSTRACT)/rwv_group_slow.lib \
			PARTITION_LIB_FAST=$(RELEASE_GROUP_ABSTRACT)/rwv_group_fast.lib \
			$(RELEASE_OPENROAD) $(RELEASE_FLOW)/top_clock.tcl > $(RELEASE_TOP_CLOCK)/logs/6_4_fix.log && \
		ECO_BASE=$(RELEASE_TOP_FIX)/results ECO_RESULTS=$(RELEASE_TOP_CLOCK)/results \
			ECO_REPORTS=$(RELEASE_TOP_CLOCK)/reports ECO_OBJECTS=$(RELEASE_TOP_CLOCK)/objects ECO_ROUTE_ITERATIONS=20 $(RELEASE_TOP_ROUTE) \
			$(RELEASE_OPENROAD) $(RELEASE_FLOW)/eco_finish.tcl > $(RELEASE_TOP_CLOCK)/logs/6_4_finish.log && \
		$(RELEASE_TOP_CLOCK_ORFS) do-6_report && $(RELEASE_TOP_CLOCK_ORFS) do-gds)
	$(call release_stage,top_eco_report,$(RELEASE_TOP_REPORT_INPUTS),\
		cd $(PROJECT_ROOT) && \
		{ signoff run signoff/rwv_top.toml -D top_layout=$(RELEASE_TOP_FINAL)/results $(RELEASE_TOP_VIEWS) --only parasitics \
			--out $(RELEASE_TOP_FINAL)/final_extraction -j $(RELEASE_CORES) > $(RELEASE_TOP_FINAL)/logs/6_5_extraction.log; \
		  grep -q '^PASS  parasitics' $(RELEASE_TOP_FINAL)/logs/6_5_extraction.log; } && \
		for corner in slow fast; do \
			ECO_CORNER=$$corner ECO_LEVEL=top ECO_DATABASE=$(RELEASE_TOP_FINAL)/results/6_final.odb \
			ECO_PARASITICS=$(RELEASE_TOP_FINAL)/final_extraction/parasitics \
			ECO_ENDPOINTS=$(RELEASE_TOP_ECO)/patch/endpoints.tsv ECO_REPORTS=$(RELEASE_TOP_FINAL)/reports \
			PARTITION_LIB_SLOW=$(RELEASE_GROUP_ABSTRACT)/rwv_group_slow.lib \
			PARTITION_LIB_FAST=$(RELEASE_GROUP_ABSTRACT)/rwv_group_fast.lib \
				$(RELEASE_OPENROAD) $(RELEASE_FLOW)/eco_timing.tcl > $(RELEASE_TOP_FINAL)/logs/6_5_timing_$$corner.log || exit 1; \
		done && \
		for side in base final; do \
			ECO_DATABASE=$$([ $$side = base ] && echo $(RELEASE_TOP_BASE) || echo $(RELEASE_TOP_FINAL)/results)/6_final.odb \
			ECO_DUMP=$(RELEASE_TOP_FINAL)/objects/$$side \
				$(RELEASE_OPENROAD) $(RELEASE_FLOW)/eco_cells.tcl > $(RELEASE_TOP_FINAL)/logs/6_5_cells_$$side.log || exit 1; \
		done && \
		python3 $(RELEASE_FLOW)/eco_report.py rwv_top $(RELEASE_TOP_ECO) $(RELEASE_TOP_FIX) $(RELEASE_TOP_FINAL) && \
		klayout -b -r $(RELEASE_FLOW)/eco_picture.py -rd boxes=$(RELEASE_TOP_FINAL)/objects/picture_boxes.txt \
			-rd png=$(RELEASE_TOP_FINAL)/reports/eco_placement.png -rd width=2000 && \
		cat $(RELEASE_TOP_FINAL)/reports/eco_report.txt)

release-clean:
	rm -rf $(RELEASE_BUILD)
