#!/usr/bin/env bash
# Flat timing of the top with its partitions, slow and fast corner
#   flat_timing.sh TOP.v TOP_SLOW.spef TOP_FAST.spef GROUP.v GROUP_SLOW.spef GROUP_FAST.spef
# A database (.odb) may stand in for either netlist.
# FLAT_INSERTION (5.1 ns) and FLAT_SKEW (0.7 ns) set the clk_core limits.
# FLAT_MODE=capture times test capture (the capture SDC) and judges slack alone.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
if [ $# -ne 6 ]; then
  sed -n '3,4p' "$0" >&2
  exit 2
fi
export FLAT_MODE=${FLAT_MODE:-func}
case $FLAT_MODE in
  func) out=${OWN_CHECKS_DIR:-$root/build/own_checks}/flat_timing
        default_sdc=constraints/rwv_top.func.sdc ;;
  capture) out=${OWN_CHECKS_DIR:-$root/build/own_checks}/flat_timing_capture
        default_sdc=constraints/rwv_top.capture.sdc ;;
  *) echo "FLAT FAIL: FLAT_MODE $FLAT_MODE is neither func nor capture"; exit 1 ;;
esac
time_limit=${FLAT_TIMEOUT:-3600}
export FLAT_INSERTION=${FLAT_INSERTION:-5.1}
export FLAT_SKEW=${FLAT_SKEW:-0.7}
export FLAT_SDC=${FLAT_SDC:-$default_sdc}
export FLAT_GROUP_SDC=${FLAT_GROUP_SDC:-constraints/rwv_group.func.sdc}

fail() { echo "FLAT FAIL: $*"; exit 1; }

for tool in openroad sta timeout; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
for file in "$@" "$root/$FLAT_SDC" "$root/$FLAT_GROUP_SDC"; do
  [ -s "$file" ] || fail "missing or empty: $file"
done
for number in "$FLAT_INSERTION" "$FLAT_SKEW"; do
  [[ $number =~ ^[0-9]*\.?[0-9]+$ ]] || fail "limit $number is not a number of ns"
done
rm -rf "$out"
mkdir -p "$out"

# netlist of each level
netlist() {
  case $1 in
    *.odb)
      printf 'read_db %s\nwrite_verilog %s\n' "$1" "$out/$2.v" > "$out/write_$2.tcl"
      openroad -no_init -threads 2 -exit "$out/write_$2.tcl" > "$out/write_$2.log" 2>&1 \
        || { tail "$out/write_$2.log"; fail "openroad could not write the netlist of $1"; }
      ;;
    *) cp "$1" "$out/$2.v" ;;
  esac
}
netlist "$1" rwv_top
netlist "$4" rwv_group

# The partition netlist is ignored if the top defines rwv_group itself.
grep -Eq '^\s*module\s+rwv_group\b' "$out/rwv_group.v" || fail "$4 does not define rwv_group"
grep -Eq '^\s*module\s+rwv_group\b' "$out/rwv_top.v" && fail "$1 defines rwv_group itself"

cd "$root"
export FLAT_NETLISTS="$out/rwv_group.v $out/rwv_top.v"
status=0
for corner in slow fast; do
  if [ $corner = slow ]; then
    export FLAT_TOP_SPEF=$2 FLAT_GROUP_SPEF=$5
  else
    export FLAT_TOP_SPEF=$3 FLAT_GROUP_SPEF=$6
  fi
  export FLAT_CORNER=$corner
  run=0
  timeout "$time_limit" sta -no_init -threads 2 -exit "$here/flat_timing.tcl" > "$out/$corner.log" 2>&1 || run=$?
  sed -n '/^flat timing/,$p' "$out/$corner.log"
  if [ $run -eq 124 ]; then
    echo "FLAT FAIL ($corner): timed out after $time_limit s"
  elif ! grep -q "^FLAT PASS" "$out/$corner.log"; then
    grep -q "^flat timing" "$out/$corner.log" || grep -v '^Warning' "$out/$corner.log" | tail -15
    echo "FLAT FAIL ($corner): see $out/$corner.log"
  fi
  grep -q "^FLAT PASS" "$out/$corner.log" && [ $run -eq 0 ] || status=1
done
exit $status
