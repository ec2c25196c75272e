#!/bin/sh
# Testbench build and runs

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
build=${BENCH_BUILD:-build/bench}
period=6.237
runs="workload drift skew reset_global reset_rx reset_core lane_refused preset cores_in_reset late_lane overload calibration underflow"

if [ -z "${PDK_ROOT:-}" ]; then
    echo "run_bench: PDK_ROOT is not set" >&2
    exit 1
fi

# Build once
mkdir -p "$build"
echo "run_bench: building the testbench in $build"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --top-module bxa_tb -f tb/bench.f --Mdir "$build/obj" -o bxa_tb \
        > "$build/build.log" 2>&1; then
    tail -n 30 "$build/build.log"
    echo "run_bench: build failed"
    exit 1
fi

# Run each entry, judged by its last line
failed=0
total_start=$(date +%s.%N)
for run in $runs; do
    log="$build/$run.log"
    start=$(date +%s.%N)
    timeout 120 "$build/obj/bxa_tb" "+test=$run" "+period_ns=$period" > "$log" 2>&1
    status=$?
    seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')
    last=$(grep -v "^- " "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        verdict=PASS
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    printf 'run_bench: %-16s %s %6.2f s\n' "$run" "$verdict" "$seconds"
    if [ $verdict = FAIL ]; then
        grep -m 3 "ERROR" "$log" | sed 's/^/    /'
    fi
    grep "^FIGURE" "$log" | sed 's/^/    /'
done
seconds=$(awk -v a="$total_start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')
printf 'run_bench: %d runs failed, %.1f s in all\n' "$failed" "$seconds"
[ $failed -eq 0 ]
