#!/usr/bin/env bash
# Readback lane skew and rck insertion, slow and fast corner
#   lane_report.sh group GROUP.odb [GROUP_SLOW.spef GROUP_FAST.spef]
#   lane_report.sh top TOP.odb TOP_SLOW.spef TOP_FAST.spef GROUP.odb GROUP_SLOW.spef GROUP_FAST.spef
# With SPEF a netlist (.v) may stand in for a database. Without SPEF the
# partition is judged from placement estimates.
# LANE_WINDOW (0.4 ns) and LANE_INSERTION (1.0 ns) set the limits. The table
# lane_report.rst names the run given in LANE_RUN. LANE_COPY names a file
# (from the project root) that gets the table when both corners pass.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
level=${1:-}
case "$level:$#" in
  group:2 | group:4 | top:7) ;;
  *) sed -n '3,4p' "$0" >&2; exit 2 ;;
esac
out=${OWN_CHECKS_DIR:-$root/build/own_checks}/lane_report/$level
time_limit=${LANE_TIMEOUT:-1800}
export LANE_LEVEL=$level
export LANE_WINDOW=${LANE_WINDOW:-0.4}
export LANE_INSERTION=${LANE_INSERTION:-1.0}
export LANE_SDC=${LANE_SDC:-constraints/rwv_$level.func.sdc}
export LANE_RUN=${LANE_RUN:-unnamed run}

fail() { echo "LANES FAIL ($level): $*"; exit 1; }

for tool in openroad sta timeout python3; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
shift
for file in "$@" "$root/$LANE_SDC"; do
  [ -s "$file" ] || fail "missing or empty: $file"
done
rm -rf "$out"
mkdir -p "$out"
cd "$root"

# netlist of a database, for the flat timing in sta
write_netlist() {
  case $1 in
    *.odb) ;;
    *) cp "$1" "$2"; return ;;
  esac
  printf 'read_db %s\nwrite_verilog %s\n' "$1" "$2" > "$out/write_$3.tcl"
  openroad -no_init -threads 2 -exit "$out/write_$3.tcl" > "$out/write_$3.log" 2>&1 \
    || { tail "$out/write_$3.log"; fail "openroad could not write $2"; }
}

tool=(sta -no_init -threads 2 -exit)
export LANE_DB= LANE_NETLISTS= LANE_DESIGN=rwv_$level
declare -A spefs
if [ $level = group ] && [ $# -eq 1 ]; then
  case $1 in *.odb) ;; *) fail "an estimate needs a database" ;; esac
  export LANE_DB=$1
  tool=(openroad -no_init -threads 2 -exit)
elif [ $level = group ]; then
  write_netlist "$1" "$out/rwv_group.v" group
  LANE_NETLISTS=$out/rwv_group.v
  spefs[slow]="- $2"
  spefs[fast]="- $3"
else
  write_netlist "$1" "$out/rwv_top.v" top
  write_netlist "$4" "$out/rwv_group.v" group
  LANE_NETLISTS="$out/rwv_group.v $out/rwv_top.v"
  for corner in slow fast; do
    top_spef=$2 group_spef=$5
    [ $corner = fast ] && top_spef=$3 group_spef=$6
    spefs[$corner]="- $top_spef"
    for group in 0 1 2 3; do
      spefs[$corner]+=" u_group$group $group_spef"
    done
  done
fi

status=0
results=()
for corner in slow fast; do
  export LANE_CORNER=$corner LANE_SPEFS=${spefs[$corner]:-} LANE_ROWS=$out/$corner.rows
  run=0
  timeout "$time_limit" "${tool[@]}" "$here/lane_report.tcl" > "$out/$corner.log" 2>&1 || run=$?
  sed -n '/^PRE-TREE\|^lane report/,$p' "$out/$corner.log"
  if [ $run -eq 124 ]; then
    echo "LANES FAIL ($level, $corner): timed out after $time_limit s"
    results+=(--result $corner=timeout)
  elif ! grep -q "^LANES PASS" "$out/$corner.log"; then
    grep -q "^lane report" "$out/$corner.log" || tail -15 "$out/$corner.log"
    echo "LANES FAIL ($level, $corner): see $out/$corner.log"
  fi
  if grep -q "^LANES PASS" "$out/$corner.log" && [ $run -eq 0 ]; then
    results+=(--result $corner=pass)
  else
    status=1
  fi
done

# table of both corners
inputs=()
for file in "$@"; do
  inputs+=("${file#$root/}")
done
[ -n "$LANE_SPEFS" ] || results+=(--estimate)
if python3 "$here/lane_table.py" "${results[@]}" "$out" "${inputs[@]}"; then
  echo "table: $out/lane_report.rst"
else
  echo "LANES FAIL ($level): the table could not be written"
  status=1
fi
if [ -n "${LANE_COPY:-}" ]; then
  if [ $status -eq 0 ]; then
    cp "$out/lane_report.rst" "$LANE_COPY" || fail "could not copy the table to $LANE_COPY"
    echo "table copied to $LANE_COPY"
  else
    echo "table not copied to $LANE_COPY, because the check failed"
  fi
fi
exit $status
