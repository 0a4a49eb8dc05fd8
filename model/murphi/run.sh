#!/bin/sh
# Check the Murphi models of the rewrite scheduling with rumur.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build="${MODEL_BUILD:-$root/build/model}"
threads="${MODEL_THREADS:-2}"
limit="${MODEL_TIME_LIMIT:-300}"

if ! command -v rumur >/dev/null 2>&1; then
    echo "model: rumur is not installed (apt-get install rumur)" >&2
    exit 2
fi
if ! command -v cc >/dev/null 2>&1; then
    echo "model: no C compiler (cc) found" >&2
    exit 2
fi

mkdir -p "$build" || exit 2

status=0
for name in ${MODEL_NAMES:-messages allocation}; do
    source="$here/$name.m"
    log="$build/$name.log"

    if ! rumur --threads "$threads" --output "$build/$name.c" "$source" \
            >"$build/$name.rumur.log" 2>&1; then
        echo "model $name: FAIL (rumur, see $build/$name.rumur.log)"
        status=1
        continue
    fi
    if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
            >"$build/$name.cc.log" 2>&1; then
        echo "model $name: FAIL (cc, see $build/$name.cc.log)"
        status=1
        continue
    fi

    start=$(date +%s)
    timeout "$limit" "$build/$name" >"$log" 2>&1
    result=$?
    seconds=$(( $(date +%s) - start ))

    # The verifier exits 0 only when it finished with no error, but we also
    # want its own summary line, so that a truncated log cannot pass.
    summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')
    if [ "$result" -eq 124 ]; then
        echo "model $name: FAIL (time limit of ${limit} s reached)"
        status=1
    elif [ "$result" -ne 0 ] || ! grep -q 'No error found' "$log" || [ -z "$summary" ]; then
        echo "model $name: FAIL (exit $result, see $log)"
        grep -E 'error|failed|Assertion|Invariant|liveness' "$log" | grep -v '^[[:space:]]*thread' | head -n 5
        status=1
    else
        echo "model $name: PASS, $summary (${seconds} s wall)"
    fi
done

exit $status
