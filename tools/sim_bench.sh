#!/bin/bash
# Testbench runs in the four-state simulator

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
out=build/bench_sim
mkdir -p "$out"
runs=${*:-$(python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('design.json'))['bench']['plusargs']))")}
failed=0

# Run each entry and judge it by its last line, since the simulator's own exit code
# does not follow BENCH FAIL
for run in $runs; do
  log=$out/$run.log
  timeout 600 poppy sim -f tb/bench.f --top bxa_tb "+test=$run" "+period_ns=6.237" > "$log" 2>&1
  status=$?
  last=$(grep -v "^- " "$log" | grep -v "^\s*$" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "sim_bench: $run PASS"
  else
    echo "sim_bench: $run FAIL (exit $status, last line: $last)"
    failed=$((failed + 1))
  fi
done
echo "sim_bench: $failed runs failed"
[ $failed -eq 0 ]
