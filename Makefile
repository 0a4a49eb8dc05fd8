# Lavender-RWV build: flows of both levels, protocol models and the CI test
SHELL := /bin/bash
NUM_CORES ?= 8
export NUM_CORES

.PHONY: all test model signoff own-checks top-signoff top-own-checks lane-doc extra-decks-group extra-decks-top clean
all: signoff

include flow/rwv_group.mk
include flow/rwv_top.mk
include flow/handoff.mk

test:
	scripts/ci_test.sh

model:
	model/murphi/run.sh

# Every level from a clean checkout, the sign-off command and the project's own
# checks. Once the partition's views exist, its sign-off and own checks run
# beside the top's flow, each in a make of its own, so that the flow's stages
# stay in order. The partition's sign-off (GROUP_SIGNOFF_CORES) and the top's
# flow (TOP_CORES) run side by side on 15 cores, then the top's sign-off takes
# TOP_SIGNOFF_CORES. Both sign-off runs write their figures to runs/signoff.csv
# (--record), which the record check of a later run compares with.
TOP_SIGNOFF_CORES ?= 14
SIGNOFF_GROUP_SIDE_CORES ?= 9
signoff:
	mkdir -p build && echo "$$(date -u +%FT%TZ) make signoff start" >> build/stage_times.log
	$(MAKE) group-abstract
	$(MAKE) group-signoff own-checks GROUP_SIGNOFF_CORES=$(SIGNOFF_GROUP_SIDE_CORES) SIGNOFF_FLAGS=--record & partition=$$!; \
	$(MAKE) top-eco; top=$$?; \
	wait $$partition && [ $$top -eq 0 ]
	$(MAKE) top-signoff top-own-checks SIGNOFF_FLAGS=--record
	echo "$$(date -u +%FT%TZ) make signoff end" >> build/stage_times.log

SIGNOFF_SLOW := parasitics/slow_1p08V_125C.spef
SIGNOFF_FAST := parasitics/fast_1p32V_m40C.spef
GROUP_SO := build/rwv_group/signoff
TOP_SO := build/rwv_top/signoff
GROUP_FLAT := $(GROUP_SO)/layout/final.odb $(GROUP_SO)/$(SIGNOFF_SLOW) $(GROUP_SO)/$(SIGNOFF_FAST)
TOP_FLAT := $(TOP_SO)/layout/final.odb $(TOP_SO)/$(SIGNOFF_SLOW) $(TOP_SO)/$(SIGNOFF_FAST)

# The partition's own checks read its sign-off run's layout and extraction.
own-checks: $(GROUP_SO)/report.json
	scripts/xcheck/xcheck.sh group build/rwv_group/results/1_2_yosys.v
	scripts/scan_shift/scan_shift.sh build/rwv_group/eco/results/6_final.odb
	scripts/lane_report/lane_report.sh group $(GROUP_FLAT)

# The top's levels check reads the partition's sign-off report, which a
# missing report makes group-signoff write first.
$(GROUP_SO)/report.json:
	$(MAKE) group-signoff

top-signoff: top-eco $(GROUP_SO)/report.json
	start=$$(date +%s); signoff run signoff/rwv_top.toml --out $(TOP_SO) -j $(TOP_SIGNOFF_CORES) $(SIGNOFF_FLAGS); \
	status=$$?; echo "$$(date -u +%FT%TZ) rwv_top signoff $$(( $$(date +%s) - start ))" >> build/rwv_top/stage_times.log; \
	exit $$status

# The top's own checks read the top's extraction, so they follow its sign-off run
top-own-checks: top-signoff
	scripts/xcheck/xcheck.sh top build/rwv_top/results/1_2_yosys.v build/rwv_group/results/1_2_yosys.v
	scripts/scan_shift/scan_shift.sh build/rwv_top/eco/results/6_final.odb build/rwv_group/eco/results/6_final.odb
	scripts/lane_report/lane_report.sh top $(TOP_FLAT) $(GROUP_FLAT)
	scripts/flat_timing/flat_timing.sh $(TOP_FLAT) $(GROUP_FLAT)
	FLAT_MODE=capture scripts/flat_timing/flat_timing.sh $(TOP_FLAT) $(GROUP_FLAT)

# Lane report table of the top into doc/lane_report.rst, from the files of
# the last sign-off runs of both levels; LANE_RUN names the run in its first
# line. It reads those files and starts no sign-off run.
lane-doc: $(TOP_FLAT) $(GROUP_FLAT)
	LANE_RUN="$(LANE_RUN)" LANE_COPY=doc/lane_report.rst scripts/lane_report/lane_report.sh top $(TOP_FLAT) $(GROUP_FLAT)

# The kit's extra DRC rule decks, which the sign-off configurations leave
# out, in runs of their own on the signed-off layouts: each level's
# configuration with extra_rules set, written under build/
EXTRA_DECK_CORES ?= 12
extra-decks-group: $(GROUP_SO)/report.json
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/rwv_group.toml > build/rwv_group_extra_decks.toml
	grep -q '^extra_rules = true$$' build/rwv_group_extra_decks.toml
	signoff run build/rwv_group_extra_decks.toml --only drc --out build/rwv_group/extra_decks -j $(EXTRA_DECK_CORES)

extra-decks-top: $(TOP_SO)/report.json
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/rwv_top.toml > build/rwv_top_extra_decks.toml
	grep -q '^extra_rules = true$$' build/rwv_top_extra_decks.toml
	signoff run build/rwv_top_extra_decks.toml --only drc --out build/rwv_top/extra_decks -j $(EXTRA_DECK_CORES)

clean:
	rm -rf build/rwv_group build/rwv_top build/signoff
