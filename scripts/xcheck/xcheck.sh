#!/usr/bin/env bash
# Four-state reset check of one level's gate-level netlist in Icarus
#   xcheck.sh group GROUP_NETLIST
#   xcheck.sh top TOP_NETLIST GROUP_NETLIST
# Output goes to $OWN_CHECKS_DIR/xcheck/LEVEL (default build/own_checks).
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
level=${1:-}
case $level in
  group) [ $# -eq 2 ] || { echo "usage: xcheck.sh group GROUP_NETLIST" >&2; exit 2; } ;;
  top) [ $# -eq 3 ] || { echo "usage: xcheck.sh top TOP_NETLIST GROUP_NETLIST" >&2; exit 2; } ;;
  *) echo "usage: xcheck.sh group|top NETLIST [GROUP_NETLIST]" >&2; exit 2 ;;
esac
shift
out=${OWN_CHECKS_DIR:-$root/build/own_checks}/xcheck/$level
time_limit=${XCHECK_TIMEOUT:-1800}

fail() { echo "XCHECK FAIL ($level): $*"; exit 1; }

for tool in iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"
        "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
        "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in "$@" "${models[@]}"; do
  [ -s "$file" ] || fail "missing or empty: $file"
done

rm -rf "$out"
mkdir -p "$out"

# Netlist copies name the delayed wrappers in place of the kit's sequential
# cells and SRAMs. Any sequential kit cell left over would race, so it stops
# the check.
sequential='sg13g2_(s?dfrbpq?_[12]|sdfbbp_1|dll?rq?_1|dlhr?q?_1)|RM_IHPSG13_1P_512x(32|64)_c2_bm_bist'
netlists=()
for netlist in "$@"; do
  copy=$out/$(basename "${netlist%.*}")_$((${#netlists[@]})).v
  sed -E "s/^([[:space:]]*)($sequential)[[:space:]]/\1delayed_\2 /" "$netlist" > "$copy"
  if grep -Eq "^[[:space:]]*($sequential)[[:space:]]" "$copy"; then
    fail "sequential cells left unwrapped in $copy"
  fi
  wrapped=$(grep -Ec "^[[:space:]]*delayed_" "$copy" || true)
  [ "$wrapped" -gt 0 ] || fail "no sequential cell found in $netlist"
  echo "$netlist: $wrapped sequential cells and SRAMs wrapped"
  netlists+=("$copy")
done
if [ $level = top ]; then
  grep -q "^module rwv_group" "${netlists[1]}" || fail "$2 does not define rwv_group"
  if grep -q "^module rwv_group" "${netlists[0]}"; then
    fail "$1 defines rwv_group itself, so the partition netlist would be ignored"
  fi
fi

# compile and run
tb=$here/xcheck_${level}_tb.sv
iverilog -g2012 -DFUNCTIONAL -o "$out/sim.vvp" -s xcheck_${level}_tb \
  "$tb" "${netlists[@]}" "$here/delayed_cells.v" "${models[@]}" \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "iverilog failed"; }
grep -v "sorry: ifnone with an edge-sensitive path" "$out/compile.log" || true

status=0
timeout "$time_limit" vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
[ $status -eq 124 ] && fail "simulation timed out after $time_limit s"
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -q "^XCHECK PASS" "$out/sim.log" || fail "see $out/sim.log"
