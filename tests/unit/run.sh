#!/bin/sh
# Unit tests of the partition inputs, FIFO, echo writer and bank wrappers.
# Usage: tests/unit/run.sh [build folder], from the repository root.
set -u
out=${1:-build/partition_io/unit}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
srams="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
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

# A run passes when its last TEST line says PASS. A bad input must fail.
run() {
  expect=$1
  name=$2
  shift 2
  log="$out/$name$(echo "$@" | tr -c 'a-zA-Z0-9=\n' '_').log"
  if [ -x "$out/$name/sim" ]; then
    "$out/$name/sim" +verilator+error+limit+1000000 "$@" > "$log" 2>&1
  fi
  result=$(grep -E "^TEST (PASS|FAIL)" "$log" 2>/dev/null | tail -1 | cut -d' ' -f2)
  if [ "$result" = "$expect" ]; then
    echo "ok   $name $* ($result as expected)"
  else
    echo "FAIL $name $* (expected $expect, got ${result:-nothing})"
    failures=$((failures + 1))
  fi
  grep "^FIGURE" "$log" 2>/dev/null | sed 's/^/     /'
}

for depth in 8 4; do
  build fifo_d$depth -GDEPTH=$depth --top-module rwv_elastic_fifo_tb \
    rtl/rwv_sync.sv rtl/rwv_clock_gate.sv rtl/rwv_elastic_fifo.sv tests/unit/rwv_elastic_fifo_tb.sv $cells
  for late in 0 30 100; do
    run PASS fifo_d$depth +phases=32 +cycles=20000 +late=$late
  done
done
run FAIL fifo_d4 +phases=2 +cycles=2000 +fast_write
run FAIL fifo_d8 +phases=2 +cycles=2000 +fast_write +slow_read
run FAIL fifo_d8 +phases=2 +cycles=200 +expect_edges=2

build capture --top-module rwv_lane_capture_tb \
  rtl/rwv_sync.sv rtl/rwv_reset_sync.sv rtl/rwv_clock_mux.sv rtl/rwv_clock_inv.sv rtl/rwv_clock_gate.sv \
  rtl/rwv_lane_capture.sv rtl/rwv_elastic_fifo.sv tests/unit/rwv_lane_capture_tb.sv $cells
for phase in 0.3 1.7 3.1 4.9 6.2 7.7; do
  run PASS capture +core_phase_ns=$phase
done
run FAIL capture +first_edge=0

build echo --top-module rwv_echo_writer_tb \
  rtl/rwv_pkg.sv rtl/rwv_clock_gate.sv rtl/rwv_echo_writer.sv tests/unit/rwv_echo_writer_tb.sv $cells
run PASS echo
run PASS echo +burst
run FAIL echo +corrupt
run FAIL echo +miss_load

build bank -DFUNCTIONAL --top-module rwv_bank_tb \
  rtl/rwv_bank.sv rtl/rwv_queue_bank.sv tests/unit/rwv_bank_tb.sv $srams
run PASS bank
run FAIL bank +latency=1
run FAIL bank +latency=3

if [ $failures -ne 0 ]; then
  echo "unit tests: $failures failed"
  exit 1
fi
echo "unit tests: all passed"
