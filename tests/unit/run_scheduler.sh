#!/bin/bash
# Build and run the scheduler unit testbenches with Verilator.
# usage: tests/unit/run_scheduler.sh OUT_DIR
set -u

out=${1:?usage: run_scheduler.sh OUT_DIR}
root=$(cd "$(dirname "$0")/../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
status=0

run() {
  local top=$1
  shift
  local dir=$out/$top
  mkdir -p "$dir"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
       -j 2 --top-module "$top" -Mdir "$dir/obj" -o tb "$@" \
       "$root/tests/unit/$top.sv" > "$dir/build.log" 2>&1; then
    echo "FAIL $top (build, see $dir/build.log)"
    status=1
    return
  fi
  "$dir/obj/tb" > "$dir/run.log" 2>&1
  if grep -q "^PASS $top" "$dir/run.log" && ! grep -qE "ERROR|Assertion failed" "$dir/run.log"; then
    grep -E "^(FIGURE|PASS)" "$dir/run.log"
  else
    grep -E "ERROR|Assertion failed|FAIL" "$dir/run.log" | head -5
    echo "FAIL $top (see $dir/run.log)"
    status=1
  fi
}

run rwv_allocator_tb "$root/rtl/rwv_pkg.sv" "$root/rtl/rwv_allocator.sv"

run rwv_rewrite_queue_tb "$root/rtl/rwv_pkg.sv" "$root/rtl/rwv_queue_bank.sv" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/rtl/rwv_rewrite_queue.sv" "$root/rtl/rwv_request_port.sv"

run rwv_scheduler_tb "$root/rtl/rwv_pkg.sv" "$root/rtl/rwv_queue_bank.sv" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/rtl/rwv_report_arbiter.sv" "$root/rtl/rwv_allocator.sv" \
  "$root/rtl/rwv_rewrite_queue.sv" "$root/rtl/rwv_request_port.sv"

exit $status
