#!/usr/bin/env bash
# Scan shift simulation of a scan-stitched netlist in Icarus
#   scan_shift.sh DESIGN.odb|DESIGN.v                   one level
#   scan_shift.sh TOP.odb|TOP.v GROUP.odb|GROUP.v ...   the top and its partitions, flattened
# Output goes to $OWN_CHECKS_DIR/scan_shift/NAME, or NAME_flat for a top with
# its partitions (default build/own_checks).
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
[ $# -ge 1 ] || { sed -n '3,4p' "$0" >&2; exit 2; }
name=$(basename "${1%.*}")
[ $# -eq 1 ] || name=${name}_flat
out=${OWN_CHECKS_DIR:-$root/build/own_checks}/scan_shift/$name
time_limit=${SCAN_SHIFT_TIMEOUT:-1800}

fail() { echo "SCAN FAIL ($name): $*"; exit 1; }

for tool in iverilog vvp openroad yosys python3 timeout; do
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

# netlist of each database
netlists=()
for design in "$@"; do
  case $design in
    *.odb)
      netlist=$out/netlist_${#netlists[@]}.v
      printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "${netlist%.v}.tcl"
      openroad -no_init -threads 2 -exit "${netlist%.v}.tcl" > "${netlist%.v}.log" 2>&1 \
        || { tail "${netlist%.v}.log"; fail "openroad could not write the netlist of $design"; }
      netlists+=("$netlist")
      ;;
    *) netlists+=("$design") ;;
  esac
done

# one flat netlist
flat=$out/flat.v
if [ $# -eq 1 ]; then
  cp "${netlists[0]}" "$flat"
else
  # The cells stay black boxes so that yosys keeps them as they are.
  top=$(sed -n 's/^ *module \([^ (]*\).*/\1/p' "${netlists[0]}" | head -1)
  {
    for view in sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C \
        sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C \
        sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C; do
      echo "read_liberty -lib $PDK_ROOT/ihp-sg13g2/libs.ref/$view.lib"
    done
    for netlist in "${netlists[@]}"; do echo "read_verilog $netlist"; done
    echo "hierarchy -check -top $top"
    echo "flatten; opt_clean -purge"
    echo "write_verilog -noattr $flat"
  } > "$out/flatten.ys"
  yosys -q -s "$out/flatten.ys" > "$out/flatten.log" 2>&1 \
    || { tail "$out/flatten.log"; fail "yosys could not flatten the netlists"; }
fi
[ -s "$flat" ] || fail "no netlist written"

# A partition gets scan_clk on its clk_core pin, since the top muxes it there.
design=$(sed -n 's/^ *module \([^ (]*\).*/\1/p' "$flat" | head -1)
core_clock=()
[ "$design" = rwv_group ] && core_clock=(--core-clock-from-scan)
status=0
python3 "$here/chains.py" "$flat" "$out/hookup.svh" "${core_clock[@]}" > "$out/chains.log" 2>&1 || status=$?
cat "$out/chains.log"
[ $status -eq 0 ] || fail "chain trace failed"

# Sequential cells get the delayed wrappers, as in the X check.
sequential='sg13g2_(s?dfrbpq?_[12]|sdfbbp_1|dll?rq?_1|dlhr?q?_1)|RM_IHPSG13_1P_512x(32|64)_c2_bm_bist'
sed -E "s/^([[:space:]]*)($sequential)[[:space:]]/\1delayed_\2 /" "$flat" > "$out/simulated.v"
if grep -Eq "^[[:space:]]*($sequential)[[:space:]]" "$out/simulated.v"; then
  fail "sequential cells left unwrapped in $out/simulated.v"
fi

iverilog -g2012 -DFUNCTIONAL -I "$out" -o "$out/sim.vvp" -s scan_shift_tb \
  "$here/scan_shift_tb.sv" "$out/simulated.v" "$root/scripts/xcheck/delayed_cells.v" "${models[@]}" \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "iverilog failed"; }
grep -v "sorry: ifnone with an edge-sensitive path" "$out/compile.log" || true

status=0
timeout "$time_limit" vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
[ $status -eq 124 ] && fail "simulation timed out after $time_limit s"
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -q "^SCAN PASS" "$out/sim.log" || fail "see $out/sim.log"
