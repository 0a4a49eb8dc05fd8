# Lavender-RWV build: flows of both levels, protocol models and the CI test
SHELL := /bin/bash
NUM_CORES ?= 8
export NUM_CORES

.PHONY: all test model signoff clean
all: signoff

include flow/rwv_group.mk
include flow/rwv_top.mk

test:
	scripts/ci_test.sh

model:
	model/murphi/run.sh

clean:
	rm -rf build/rwv_group build/rwv_top build/signoff
