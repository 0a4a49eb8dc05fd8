# Release 1.1: sign-off and own checks of the ECO'd levels
#
# The stages that build release 1.1's databases are in release_1_1.mk. The
# sign-off runs read the configurations signoff/rwv_group_1_1.toml and
# signoff/rwv_top_1_1.toml, and the own checks write under
# build/release_1_1/own_checks.

R11 := build/release_1_1
R11_GROUP_SO := $(R11)/rwv_group/signoff
R11_TOP_SO := $(R11)/rwv_top/signoff
R11_OWN := $(R11)/own_checks
R11_GROUP_FLAT = $(R11_GROUP_SO)/layout/final.odb $(R11_GROUP_SO)/$(SIGNOFF_SLOW) $(R11_GROUP_SO)/$(SIGNOFF_FAST)
R11_TOP_FLAT = $(R11_TOP_SO)/layout/final.odb $(R11_TOP_SO)/$(SIGNOFF_SLOW) $(R11_TOP_SO)/$(SIGNOFF_FAST)

.PHONY: release-signoff release-group-signoff release-own-checks release-top-signoff release-top-own-checks

# Both levels of release 1.1 from release 1.0's databases: the partition's
# sign-off and own checks run beside the top's ECO, as in make signoff.
release-signoff:
	mkdir -p $(R11) && echo "$$(date -u +%FT%TZ) make release-signoff start" >> $(R11)/stage_times.log
	$(MAKE) release-group-abstract
	$(MAKE) release-group-signoff release-own-checks GROUP_SIGNOFF_CORES=$(SIGNOFF_GROUP_SIDE_CORES) SIGNOFF_FLAGS=--record & partition=$$!; \
	$(MAKE) release-top-eco; top=$$?; \
	wait $$partition && [ $$top -eq 0 ]
	$(MAKE) release-top-signoff release-top-own-checks SIGNOFF_FLAGS=--record
	echo "$$(date -u +%FT%TZ) make release-signoff end" >> $(R11)/stage_times.log

release-group-signoff: release-group-eco
	start=$$(date +%s); signoff run signoff/rwv_group_1_1.toml --out $(R11_GROUP_SO) -j $(GROUP_SIGNOFF_CORES) $(SIGNOFF_FLAGS); \
	status=$$?; echo "$$(date -u +%FT%TZ) rwv_group_1_1 signoff $$(( $$(date +%s) - start ))" >> $(R11)/stage_times.log; \
	exit $$status

$(R11_GROUP_SO)/report.json:
	$(MAKE) release-group-signoff

release-own-checks: $(R11_GROUP_SO)/report.json
	OWN_CHECKS_DIR=$(R11_OWN) scripts/xcheck/xcheck.sh group $(R11)/rwv_group/results/1_2_yosys.v
	OWN_CHECKS_DIR=$(R11_OWN) scripts/scan_shift/scan_shift.sh $(R11)/rwv_group/fix_4/results/6_final.odb
	OWN_CHECKS_DIR=$(R11_OWN) scripts/lane_report/lane_report.sh group $(R11_GROUP_FLAT)

release-top-signoff: release-top-eco $(R11_GROUP_SO)/report.json
	start=$$(date +%s); signoff run signoff/rwv_top_1_1.toml --out $(R11_TOP_SO) -j $(TOP_SIGNOFF_CORES) $(SIGNOFF_FLAGS); \
	status=$$?; echo "$$(date -u +%FT%TZ) rwv_top_1_1 signoff $$(( $$(date +%s) - start ))" >> $(R11)/stage_times.log; \
	exit $$status

release-top-own-checks: release-top-signoff
	OWN_CHECKS_DIR=$(R11_OWN) scripts/xcheck/xcheck.sh top $(R11)/rwv_top/results/1_2_yosys.v $(R11)/rwv_group/results/1_2_yosys.v
	OWN_CHECKS_DIR=$(R11_OWN) scripts/scan_shift/scan_shift.sh $(R11)/rwv_top/clock/results/6_final.odb $(R11)/rwv_group/fix_4/results/6_final.odb
	OWN_CHECKS_DIR=$(R11_OWN) scripts/lane_report/lane_report.sh top $(R11_TOP_FLAT) $(R11_GROUP_FLAT)
	OWN_CHECKS_DIR=$(R11_OWN) scripts/flat_timing/flat_timing.sh $(R11_TOP_FLAT) $(R11_GROUP_FLAT)
	OWN_CHECKS_DIR=$(R11_OWN) FLAT_MODE=capture scripts/flat_timing/flat_timing.sh $(R11_TOP_FLAT) $(R11_GROUP_FLAT)

# Hand-off views of release 1.1, from the ECO'd layouts and their final
# extractions, with their read-back
R11_HANDOFF = HANDOFF_DIR=$(CURDIR)/$(R11)/handoff HANDOFF_WORK=$(CURDIR)/$(R11)/handoff_work \
	HANDOFF_GROUP_LAYOUT=$(R11)/rwv_group/fix_4/results HANDOFF_GROUP_EXTRACTION=$(R11)/rwv_group/fix_4/final_extraction \
	HANDOFF_GROUP_VIEWS=$(R11)/rwv_group/abstract \
	HANDOFF_TOP_LAYOUT=$(R11)/rwv_top/clock/results HANDOFF_TOP_EXTRACTION=$(R11)/rwv_top/clock/final_extraction
.PHONY: release-handoff
release-handoff:
	$(MAKE) handoff handoff-readback $(R11_HANDOFF)

# The kit's extra DRC rule decks on release 1.1's layouts, which the sign-off
# configurations leave out, in runs of their own: each level's configuration
# with extra_rules set, written under build/
EXTRA_DECK_CORES ?= 12
.PHONY: release-extra-decks-group release-extra-decks-top
release-extra-decks-group: $(R11_GROUP_SO)/report.json
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/rwv_group_1_1.toml > $(R11)/rwv_group_1_1_extra_decks.toml
	grep -q '^extra_rules = true$$' $(R11)/rwv_group_1_1_extra_decks.toml
	signoff run $(R11)/rwv_group_1_1_extra_decks.toml --only drc --out $(R11)/rwv_group/extra_decks -j $(EXTRA_DECK_CORES)

release-extra-decks-top: release-top-signoff
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/rwv_top_1_1.toml > $(R11)/rwv_top_1_1_extra_decks.toml
	grep -q '^extra_rules = true$$' $(R11)/rwv_top_1_1_extra_decks.toml
	signoff run $(R11)/rwv_top_1_1_extra_decks.toml --only drc --out $(R11)/rwv_top/extra_decks -j $(EXTRA_DECK_CORES)

# The lane report's table of release 1.1's sign-off runs
.PHONY: release-lane-doc
release-lane-doc: $(R11_TOP_FLAT) $(R11_GROUP_FLAT)
	LANE_RUN="$(LANE_RUN)" LANE_COPY=doc/lane_report_1_1.rst OWN_CHECKS_DIR=$(R11_OWN) \
		scripts/lane_report/lane_report.sh top $(R11_TOP_FLAT) $(R11_GROUP_FLAT)
