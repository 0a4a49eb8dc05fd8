#!/usr/bin/env bash
# Project test: sign-off function checks, the partition's flow through global
# placement, early constraint checks on both levels and the floorplan targets.
set -u
cd "$(dirname "$0")/.."

jobs=${NUM_CORES:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# Function checks and bench coverage at both levels. Mutants run at the
# top, whose RTL holds the partition's too, because each level's mutant
# run rebuilds the bench.
step group-function signoff run signoff/rwv_group.toml --only lock,design,bench,coverage -j "$jobs" --out build/signoff/ci-group
step top-function signoff run signoff/rwv_top.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci-top

# partition flow through global placement, with its own stop conditions
step group-place make group-place

# constraints on both levels before routing
step group-early signoff run signoff/rwv_group.toml --early build/rwv_group/results/3_place.odb -j "$jobs" --out build/signoff/ci-group-early
# The top is synthesized on the placed partition's views here, since the
# release flow's views need the routed partition.
placed=build/rwv_group/abstract_placed
step top-synth make top-synth NUM_CORES="$jobs" TOP_PARTITION_TARGET=group-abstract-placed \
  PARTITION_LEF="$PWD/$placed/rwv_group.lef" PARTITION_LIB_SLOW="$PWD/$placed/rwv_group_slow.lib" \
  PARTITION_LIB_FAST="$PWD/$placed/rwv_group_fast.lib"
step top-early signoff run signoff/rwv_top.toml --early build/rwv_top/results/1_2_yosys.v -D partition_views=$placed \
  -j "$jobs" --out build/signoff/ci-top-early

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
