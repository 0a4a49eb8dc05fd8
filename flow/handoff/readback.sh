#!/usr/bin/env bash
# Read-back of the hand-off views, one tool session for each level, corner and mode
# usage: readback.sh HANDOFF_DIR WORK_DIR
set -euo pipefail

handoff=$(cd "$1" && pwd)
work=$2
scripts=$(cd "$(dirname "$0")" && pwd)
cases=$(cd "$scripts/../../tests/cases/handoff" && pwd)
cores=${HANDOFF_CORES:-2}
rm -rf "$work"
mkdir -p "$work"

# run NAME FOLDER COMMAND...: runs COMMAND in FOLDER with its log in
# WORK_DIR/NAME.log. step does the same, shows the log's readback lines and
# counts the result. Every step runs, so that one failure hides no other.
passed=0
failed=0
run() {
  (cd "$2" && "${@:3}") > "$work/$1.log" 2>&1
}
step() {
  local name=$1
  if run "$@"; then
    grep '^readback' "$work/$name.log" || true
    echo "PASS  $name"
    passed=$((passed + 1))
  else
    grep -E '^(readback|Error|ERROR)' "$work/$name.log" || tail -n 3 "$work/$name.log"
    echo "FAIL  $name (log in $work/$name.log)"
    failed=$((failed + 1))
  fi
}

timing() {
  env HANDOFF_DIR="$handoff" READBACK_LEVEL="$1" READBACK_CORNER="$2" READBACK_MODE="$3" "${@:4}" \
    sta -no_init -no_splash -exit -threads "$cores" "$scripts/readback_timing.tcl"
}

# Checksums of the hand-off
step checksums "$handoff" sha256sum --check --quiet SHA256SUMS

# A truncated SPEF must stop the step that reads it, with the reader's error
sed -f "$cases/truncated_spef.sed" "$handoff/rwv_group/rwv_group_slow.spef" > "$work/truncated.spef"
if ! run truncated_spef "$handoff/rwv_group" timing rwv_group slow func READBACK_SPEF="$work/truncated.spef" &&
   grep '^Error: .*truncated\.spef line [0-9]*, syntax error' "$work/truncated_spef.log"; then
  echo "PASS  truncated_spef refused"
  passed=$((passed + 1))
else
  echo "FAIL  truncated_spef was read, or failed for another reason (log in $work/truncated_spef.log)"
  failed=$((failed + 1))
fi
rm -f "$work/truncated.spef"

# GDS in KLayout, with the partition inside the top against its own GDS
step gds_rwv_group "$handoff" klayout -b -r "$scripts/readback_gds.py" \
  -rd gds=rwv_group/rwv_group.gds -rd lef=rwv_group/rwv_group.lef -rd cell=rwv_group
step gds_rwv_top "$handoff" klayout -b -r "$scripts/readback_gds.py" \
  -rd gds=rwv_top/rwv_top.gds -rd lef=rwv_top/rwv_top.lef -rd cell=rwv_top -rd partition=rwv_group/rwv_group.gds

# LEF and netlists in OpenROAD
for level in rwv_group rwv_top rwv_channel; do
  step "layout_$level" "$work" env HANDOFF_DIR="$handoff" READBACK_LEVEL=$level \
    openroad -no_init -no_splash -exit -threads "$cores" "$scripts/readback_layout.tcl"
done

# Liberty, netlist, SPEF and SDC in sta, the top on the partition's views
for level in rwv_group rwv_top; do
  for corner in slow typ fast; do
    for mode in func shift; do
      step "timing_${level}_${corner}_$mode" "$handoff/$level" timing $level $corner $mode
    done
  done
done

# The channel block's timing views
for side in early late; do
  step "timing_rwv_channel_$side" "$handoff/channel" timing rwv_channel $side ""
done

echo "readback: $passed passed, $failed failed"
[ $failed -eq 0 ]
