# rwv_top clock tree, routing and GDS stages, each with a content stamp

TOP_CTS_INPUTS := $(PARTITION_LIB_SLOW) $(PARTITION_LIB_FAST) constraints/rwv_top.func.sdc \
  constraints/rwv_top.shift.sdc \
  $(addprefix $(TOP_HOOKS)/,backend.mk clock_trunk.tcl cts_repair.tcl clock_tools.tcl layer_rc.tcl shift_hold.tcl clock_report.tcl)
TOP_GRT_INPUTS := $(addprefix $(TOP_HOOKS)/,routing.mk route_setup.tcl layer_rc.tcl)
TOP_ROUTE_INPUTS := $(TOP_HOOKS)/detail_route_setup.tcl
TOP_FINAL_INPUTS := $(PARTITION_GDS) $(TOP_HOOKS)/clock_report.tcl
TOP_CLOCK_ENV = TOP_WORK=$(TOP_WORK) TOP_HOOKS=$(TOP_HOOKS) FLOW_HOME=$(FLOW_HOME) \
  TOP_SDC=$(CURDIR)/constraints/rwv_top.func.sdc PARTITION_LIB_SLOW=$(PARTITION_LIB_SLOW) \
  PARTITION_LIB_FAST=$(PARTITION_LIB_FAST)

# Flat insertion and skew of the core tree, one corner per session; $(2)
# adds settings. Before the ECO the routed legs are not yet balanced, so the
# final stage only reports.
define top_clock_report
	for corner in slow fast; do \
	  $(TOP_CLOCK_ENV) $(2) CLOCK_STAGE=$(1) CLOCK_CORNER=$$corner openroad -exit -no_init \
	    -threads $(TOP_CORES) $(TOP_HOOKS)/clock_report.tcl > $(TOP_WORK)/reports/clocks_$(1)_$$corner.log \
	    || exit 1; \
	  grep -E 'flat|offset' $(TOP_WORK)/reports/clocks_$(1)_$$corner.log; \
	done
endef
# The same for the build in folder $(1), stage $(2), on sign-off's
# extraction in folder $(3)
define top_clock_report_in
	for corner in slow fast; do \
	  $(TOP_CLOCK_ENV) TOP_WORK=$(1) CLOCK_STAGE=$(2) CLOCK_CORNER=$$corner CLOCK_PARASITICS=$(3) openroad -exit -no_init \
	    -threads $(TOP_CORES) $(TOP_HOOKS)/clock_report.tcl > $(1)/reports/clocks_$(2)_$$corner.log \
	    || exit 1; \
	  grep -E 'flat|offset' $(1)/reports/clocks_$(2)_$$corner.log; \
	done
endef

top-cts: top-place
	@$(TOP_STAGE) check cts $(TOP_STAMPS)/place.sha256 $(TOP_CTS_INPUTS) || \
	  ( $(TOP_ORFS) clean_cts && $(TOP_ORFS) do-cts && \
	    $(TOP_CLOCK_ENV) openroad -exit -no_init -threads $(TOP_CORES) $(TOP_HOOKS)/shift_hold.tcl \
	      > $(TOP_WORK)/logs/4_2_shift_hold.log && \
	    grep 'worst slack' $(TOP_WORK)/logs/4_2_shift_hold.log && \
	    $(call top_clock_report,4_cts) && \
	    $(TOP_STAGE) record cts $(TOP_STAMPS)/place.sha256 $(TOP_CTS_INPUTS) )

top-grt: top-cts
	@$(TOP_STAGE) check grt $(TOP_STAMPS)/cts.sha256 $(TOP_GRT_INPUTS) || \
	  ( $(TOP_ORFS) clean_route && $(TOP_ORFS) do-5_1_grt && \
	    $(TOP_STAGE) record grt $(TOP_STAMPS)/cts.sha256 $(TOP_GRT_INPUTS) )

top-route: top-grt
	@$(TOP_STAGE) check route $(TOP_STAMPS)/grt.sha256 $(TOP_ROUTE_INPUTS) || \
	  ( $(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	    $(TOP_STAGE) record route $(TOP_STAMPS)/grt.sha256 $(TOP_ROUTE_INPUTS) )

top-final: top-route
	@$(TOP_STAGE) check final $(TOP_STAMPS)/route.sha256 $(TOP_FINAL_INPUTS) || \
	  ( $(TOP_ORFS) PARTITION_GDS=$(PARTITION_GDS) do-finish && \
	    $(TOP_ORFS) PARTITION_GDS=$(PARTITION_GDS) do-gds && \
	    $(call top_clock_report,6_final,CLOCK_REPORT_ONLY=1) && \
	    $(TOP_STAGE) record final $(TOP_STAMPS)/route.sha256 $(TOP_FINAL_INPUTS) )

# The routed top's picture, after its ECO
top-route-picture: top-eco
	$(TOP_SCRIPT_ENV) TOP_PICTURE_ODB=$(TOP_WORK)/eco/results/6_final.odb openroad -exit -no_init $(TOP_HOOKS)/layout_picture.tcl
	klayout -b -r $(TOP_HOOKS)/layout_picture.py -rd boxes=$(TOP_WORK)/reports/layout_boxes.txt \
	  -rd png=$(TOP_WORK)/reports/layout_routed.png


# ECO on the routed top (eco_final.tcl): sign-off's extraction of the routed
# database, then the edits, the final report and the GDS in $(TOP_WORK)/eco.
# Sign-off reads the layout from there.
TOP_ECO := $(TOP_WORK)/eco
TOP_ECO_INPUTS := $(TOP_HOOKS)/eco_final.tcl $(TOP_HOOKS)/layer_rc.tcl $(TOP_HOOKS)/fastroute.tcl \
  signoff/rwv_top.toml signoff/rwv_top.limits.toml
TOP_ECO_ORFS := $(TOP_ORFS) WORK_HOME=$(TOP_ECO) RESULTS_DIR=$(TOP_ECO)/results LOG_DIR=$(TOP_ECO)/logs \
  REPORTS_DIR=$(TOP_ECO)/reports OBJECTS_DIR=$(TOP_ECO)/objects PARTITION_GDS=$(PARTITION_GDS)

top-eco: top-final
	@$(TOP_STAGE) check eco $(TOP_STAMPS)/final.sha256 $(TOP_ECO_INPUTS) || \
	  ( rm -rf $(TOP_ECO) && \
	    mkdir -p $(TOP_ECO)/results $(TOP_ECO)/logs $(TOP_ECO)/reports $(TOP_ECO)/objects && \
	    { signoff run signoff/rwv_top.toml -D top_layout=$(TOP_WORK)/results --only parasitics \
	        --out $(TOP_ECO)/extraction -j $(TOP_CORES) > $(TOP_ECO)/logs/6_0_extraction.log; \
	      grep -q '^PASS  parasitics' $(TOP_ECO)/logs/6_0_extraction.log; } && \
	    for attempt in 1 2 3; do \
	      $(TOP_CLOCK_ENV) ECO_RESULTS=$(TOP_ECO)/results ECO_REPORTS=$(TOP_ECO)/reports \
	        ECO_PARASITICS=$(TOP_ECO)/extraction/parasitics MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	        ECO_REROUTE_PINS=$(TOP_ECO)/reroute_pins.txt \
	        openroad -exit -no_init -threads $(TOP_CORES) $(TOP_HOOKS)/eco_final.tcl > $(TOP_ECO)/logs/6_0_eco.log \
	        && break; \
	      grep -o 'DRT-1231\] Pin [^ ]*' $(TOP_ECO)/logs/6_0_eco.log | cut -d' ' -f3 >> $(TOP_ECO)/reroute_pins.txt || exit 1; \
	      cp $(TOP_ECO)/logs/6_0_eco.log $(TOP_ECO)/logs/6_0_eco_attempt_$$attempt.log; \
	      [ $$attempt -lt 3 ] || exit 1; \
	    done && \
	    $(TOP_ECO_ORFS) do-6_report && $(TOP_ECO_ORFS) do-gds && \
	    { signoff run signoff/rwv_top.toml -D top_layout=$(TOP_ECO)/results --only parasitics \
	        --out $(TOP_ECO)/final_extraction -j $(TOP_CORES) > $(TOP_ECO)/logs/6_2_extraction.log; \
	      grep -q '^PASS  parasitics' $(TOP_ECO)/logs/6_2_extraction.log; } && \
	    $(call top_clock_report_in,$(TOP_ECO),6_final,$(TOP_ECO)/final_extraction/parasitics) && \
	    $(TOP_STAGE) record eco $(TOP_STAMPS)/final.sha256 $(TOP_ECO_INPUTS) )
