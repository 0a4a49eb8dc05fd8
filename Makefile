# Lavender-RWV build: flows of both levels, protocol models and the CI test
SHELL := /bin/bash
NUM_CORES ?= 8
export NUM_CORES

.PHONY: all test model signoff own-checks top-signoff clean
all: signoff

include flow/rwv_group.mk
include flow/rwv_top.mk
include flow/handoff.mk

test:
	scripts/ci_test.sh

model:
	model/murphi/run.sh

# Every level from a clean checkout, the sign-off command and the project's own checks
signoff: group-signoff own-checks top-signoff

own-checks: group-final top-synth
	scripts/xcheck/xcheck.sh group build/rwv_group/results/1_2_yosys.v
	scripts/xcheck/xcheck.sh top build/rwv_top/results/1_2_yosys.v build/rwv_group/results/1_2_yosys.v
	scripts/scan_shift/scan_shift.sh build/rwv_group/results/6_final.odb
	scripts/lane_report/lane_report.sh group build/rwv_group/results/6_final.odb \
	  build/rwv_group/signoff/parasitics/slow.spef build/rwv_group/signoff/parasitics/fast.spef

# The top is placed but not yet routed, so its sign-off cannot run and fails.
top-signoff: top-place
	@test -f build/rwv_top/results/6_final.odb || { echo "rwv_top: no routed database, sign-off not run"; exit 1; }
	signoff run signoff/rwv_top.toml --out build/rwv_top/signoff -j $(NUM_CORES)

clean:
	rm -rf build/rwv_group build/rwv_top build/signoff
