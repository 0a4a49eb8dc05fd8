#!/bin/sh
# Build and run the register and counter unit testbenches with Verilator.
# Usage: tests/unit/run_registers.sh [build folder]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/registers/unit}
mkdir -p "$out"
cd "$root" || exit 1

status=0

build() {
  top=$1
  shift
  if ! verilator --binary --timing --assert -j 1 --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style --top-module "$top" -Mdir "$out/$top" "$@" \
      > "$out/$top.build.log" 2>&1; then
    echo "FAIL build of $top, see $out/$top.build.log"
    status=1
  fi
}

run() {
  top=$1
  name=$2
  shift 2
  log="$out/$top.$name.log"
  if [ ! -x "$out/$top/V$top" ]; then
    echo "FAIL $top $name: no binary"
    status=1
    return
  fi
  "$out/$top/V$top" "$@" > "$log" 2>&1
  if grep -q '^PASS' "$log" && ! grep -q -E '^(FAIL|ERROR)|Assertion failed' "$log"; then
    echo "PASS $top $name"
  else
    echo "FAIL $top $name, see $log"
    grep -E '^(FAIL|ERROR)|Assertion failed' "$log" | head -5
    status=1
  fi
  grep '^FIGURE' "$log" | sed "s/^/  /"
}

build rwv_error_counters_tb rtl/rwv_error_counters.sv tests/unit/rwv_error_counters_tb.sv
build rwv_ahb_regs_tb rtl/rwv_pkg.sv rtl/rwv_sync.sv rtl/rwv_config_shadow.sv \
  rtl/rwv_counter_fetch.sv rtl/rwv_ahb_regs.sv rtl/rwv_error_counters.sv \
  tests/unit/rwv_ahb_regs_tb.sv

run rwv_error_counters_tb seed1 +seed=1
run rwv_error_counters_tb seed2 +seed=2

# The clock phase and a slightly slower core clock move the handshake edges
# against each other between runs.
for setting in "1 1000 8333" "2 3100 8333" "3 5300 8333" "4 7700 8333" "5 2000 8351"; do
  set -- $setting
  run rwv_ahb_regs_tb "seed$1" +seed="$1" +core_phase_ps="$2" +core_period_ps="$3"
done

exit $status
