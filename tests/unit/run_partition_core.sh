#!/bin/sh
# Unit tests of the partition's checking core and the partition itself.
# Usage: tests/unit/run_partition_core.sh [build folder], from the repository root.
set -u
out=${1:-build/partition_core/unit}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
sram="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
group="rtl/rwv_pkg.sv rtl/rwv_sync.sv rtl/rwv_reset_sync.sv rtl/rwv_clock_mux.sv rtl/rwv_clock_inv.sv
  rtl/rwv_clock_gate.sv rtl/rwv_bank.sv rtl/rwv_lane_capture.sv rtl/rwv_elastic_fifo.sv rtl/rwv_echo_writer.sv
  rtl/rwv_arbiter.sv rtl/rwv_framer.sv rtl/rwv_syndrome.sv rtl/rwv_comparator.sv rtl/rwv_verdict.sv rtl/rwv_group.sv"
failures=0
mkdir -p "$out"

build() {
  name=$1
  shift
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --Mdir "$out/$name" -o sim "$@" > "$out/$name.build.log" 2>&1
  if [ $? -ne 0 ]; then
    echo "FAIL build $name (see $out/$name.build.log)"
    failures=$((failures + 1))
  fi
}

# A run passes with a PASS line and no failure. A bad input must fail.
run() {
  expect=$1
  name=$2
  shift 2
  log="$out/$name$(echo "$@" | tr -c 'a-zA-Z0-9=.\n' '_').log"
  if [ -x "$out/$name/sim" ]; then
    "$out/$name/sim" "$@" > "$log" 2>&1
  fi
  if grep -q "^PASS " "$log" && ! grep -qE "FAIL|Assertion failed|%Error|%Fatal" "$log"; then
    result=PASS
  else
    result=FAIL
  fi
  if [ "$result" = "$expect" ]; then
    echo "ok   $name $* ($result as expected)"
  else
    echo "FAIL $name $* (expected $expect, got $result, see $log)"
    failures=$((failures + 1))
  fi
}

build syndrome --top-module rwv_syndrome_tb \
  rtl/rwv_clock_gate.sv rtl/rwv_syndrome.sv tests/unit/rwv_syndrome_tb.sv $cells
run PASS syndrome
run FAIL syndrome +break

build framer --top-module rwv_framer_tb \
  rtl/rwv_pkg.sv rtl/rwv_clock_gate.sv rtl/rwv_framer.sv tests/unit/rwv_framer_tb.sv $cells
for seed in 1 2 3; do
  run PASS framer +verilator+seed+$seed
done
run FAIL framer +break
run FAIL framer +wrong_period

build group -DFUNCTIONAL --top-module rwv_group_tb $group tests/unit/rwv_group_tb.sv $cells $sram
for lag in 1.02 1.5 2.5 3.5 3.97; do
  run PASS group +lag=$lag
done
run PASS group +lag=2.2 +random_ready
run PASS group +threshold=1
run PASS group +threshold=2
run PASS group +disable
run PASS group +lag=3.95 +fast_echo
run PASS group +lag=1.1 +repeat_set
run PASS group +lag=1.3 +repeat_set
run PASS group +lag=1.5 +dead_track
run PASS group +lag=3.5 +dead_track +random_ready
run FAIL group +lag=2.5 +fast_echo
run FAIL group +break
run FAIL group +lag=4.1

if [ $failures -ne 0 ]; then
  echo "partition core tests: $failures failed"
  exit 1
fi
echo "partition core tests: all passed"
