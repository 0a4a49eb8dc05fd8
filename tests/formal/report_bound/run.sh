#!/bin/sh
# Formal check of the report arbiter's grant bound.
# Usage: tests/formal/report_bound/run.sh <output folder under build/>
set -u
if [ $# -ne 1 ]; then
  echo "FAIL report_bound: usage: $0 <output folder>"
  exit 2
fi
for tool in sby yosys yosys-smtbmc yices-smt2; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL report_bound: missing tool $tool"
    exit 1
  fi
done
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$1" || exit 1
out=$(cd "$1" && pwd)
start=$(date +%s)
failures=""

# bmc from reset, then the proof, then the cover of a grant at the limit
for task in bmc prove reach; do
  (cd "$here" && sby -f -d "$out/$task" report_bound.sby "$task") > "$out/$task.log" 2>&1
  status=$?
  result=$(cut -d' ' -f1 "$out/$task/status" 2>/dev/null)
  if [ $status -ne 0 ] || [ "$result" != PASS ]; then
    failed=$(grep -h 'Assert failed in' "$out/$task"/engine_*/logfile.txt 2>/dev/null \
      | sed 's/.*Assert failed in [^:]*: //; s/\.[0-9]*-[0-9.]* (.*)$//' | sort -u | paste -sd ' ')
    failures="$failures $task ${result:-ERROR}${failed:+ ($failed)}"
  fi
done

seconds=$(( $(date +%s) - start ))
if [ -n "$failures" ]; then
  echo "FAIL report_bound:$failures in $seconds s, logs in $out"
  exit 1
fi
echo "PASS report_bound: bmc 12 cycles, k-induction at depth 6, grant at the limit covered, in $seconds s"
