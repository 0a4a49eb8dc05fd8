#!/usr/bin/env bash
# Project test: sign-off function checks, the report arbiter's grant bound, the
# partition's flow through global placement, early constraint checks on both
# levels and the floorplan targets.
#
# The two function checks each compile the bench, a single large C++ file
# that one compiler process builds, so they run beside the flow steps, each
# into a log of its own under build/ci_logs, which is printed when it ends.
set -u
cd "$(dirname "$0")/.."

jobs=${NUM_CORES:-8}
logs=build/ci_logs
mkdir -p "$logs"
passed=0
failed=0
failures=()

count() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name passed in $seconds s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $seconds s"
  fi
}

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  "$@"
  count "$name" $? $((SECONDS - start))
}

# A step in the background: its command line, log and exit status go to files
background() {
  local name=$1
  shift
  echo "$*" > "$logs/$name.cmd"
  (
    start=$SECONDS
    "$@" > "$logs/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "$logs/$name.status"
  ) &
}

collect() {
  local name=$1
  echo "=== $name: $(cat "$logs/$name.cmd")"
  cat "$logs/$name.log"
  if [ -s "$logs/$name.status" ]; then
    read -r status seconds < "$logs/$name.status"
  else
    echo "no exit status for $name"
    status=1 seconds=0
  fi
  count "$name" "$status" "$seconds"
}

# Function checks and bench coverage at both levels. Mutants run on the
# top, whose RTL holds the partition's too, because each level's mutant run
# rebuilds the bench.
rm -f "$logs"/*.status
background group-function signoff run signoff/rwv_group.toml --only lock,design,bench,coverage -j "$jobs" --out build/signoff/ci-group
background top-function signoff run signoff/rwv_top.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci-top

# the report arbiter's grant bound, proved on its RTL
step report-bound tests/formal/report_bound/run.sh build/formal/report_bound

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

wait
collect group-function
collect top-function

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
