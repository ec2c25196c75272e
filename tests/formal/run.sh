#!/usr/bin/env bash
# Elastic buffer and rx reset proofs

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${FORMAL_BUILD:-$root/build/formal}
threads=${FORMAL_THREADS:-2}
limit=${FORMAL_LIMIT:-290}

# Each job file and task
proofs=(
  "pointers overflow_alarm_bmc"
  "pointers overwrite_bmc"
  "pointers overwrite_nominal_bmc"
  "pointers duplicate_bmc"
  "pointers stale_bmc"
  "pointers reach"
  "handshake handshake_prove"
  "handshake handshake_reach"
)

# Tasks that are known to fail on the design
# With free clocks the write side can lap a read side that holds after an
# underflow. A pass here means the list is out of date, so it also fails.
expected_misses=(
  overwrite_bmc
)

# Each broken copy, its job file and the task that must fail
mutants=(
  "binary_pointer pointers overflow_alarm_bmc"
  "no_step pointers duplicate_bmc"
  "short_prime pointers stale_bmc"
  "early_release handshake handshake_prove"
)

mkdir -p "$out"
failures=0

# Run one task and leave its status and depth in DIR.result
run_task() {
  local sby_file=$1 task=$2 dir=$3
  local start=$SECONDS
  echo "formal: start $task in $dir"
  (cd "$(dirname "$sby_file")" && timeout "$limit" sby -f -d "$dir" "$sby_file" "$task") > "$dir.log" 2>&1
  local code=$?
  local status=UNDECIDED
  if [[ $code -eq 124 ]]; then
    status=TIMEOUT
  elif [[ -f $dir/status ]]; then
    status=$(awk '{print $1; exit}' "$dir/status")
  fi
  local depth
  depth=$(awk '$1 == "depth" {print $2}' "$dir/config.sby" 2>/dev/null)
  local step
  step=$(grep -o -E '(failed assertion|reached cover statement) .* step [0-9]+' "$dir.log" | grep -o -E '[0-9]+$' | head -n 1)
  echo "$status ${depth:-unbounded} ${step:--}" > "$dir.result"
  echo "formal: $task $status after $((SECONDS - start)) s (depth ${depth:-unbounded}, step ${step:--})"
}

# Wait for a free thread
wait_for_thread() {
  while [[ $(jobs -rp | wc -l) -ge $threads ]]; do
    wait -n
  done
}

# Copy the RTL and change one line
mutate() {
  local file=$1 old=$2 new=$3
  python3 - "$file" "$old" "$new" <<'EOF'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"mutate: '{old}' found {text.count(old)} times in {path}")
open(path, "w").write(text.replace(old, new))
EOF
}

make_mutant() {
  local name=$1 job=$2 dir=$out/mutants/$1
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$root"/rtl/bxa_{reset_sync,clock_mux,lane_clocking,elastic_write,elastic_read}.sv "$dir/rtl/"
  case $name in
    binary_pointer)
      mutate "$dir/rtl/bxa_elastic_write.sv" \
        "write_pointer_gray              <= write_pointer_next ^ (write_pointer_next >> 1);" \
        "write_pointer_gray              <= write_pointer_next;" &&
      mutate "$dir/rtl/bxa_elastic_read.sv" \
        "assign write_pointer = {write_pointer_sync[3], ^write_pointer_sync[3:2], ^write_pointer_sync[3:1], ^write_pointer_sync[3:0]};" \
        "assign write_pointer = write_pointer_sync;" &&
      mutate "$dir/rtl/bxa_elastic_read.sv" \
        "at[offset]         = (write_pointer_sync == ahead_gray[offset]);" \
        "at[offset]         = (write_pointer_sync == position);"
      ;;
    no_step)
      mutate "$dir/rtl/bxa_elastic_read.sv" \
        "        end else begin
          read_enable = 1'b1;
          step        = STEP_ONE;" \
        "        end else begin
          read_enable = 1'b1;
          step        = STEP_NONE;"
      ;;
    short_prime)
      mutate "$dir/rtl/bxa_elastic_read.sv" \
        "assign prime_done = (prime_count == 3'd7);" \
        "assign prime_done = (prime_count == 3'd0);"
      ;;
    early_release)
      mutate "$dir/rtl/bxa_lane_clocking.sv" \
        "if (!rx_reset_request && !rx_echo_sync && rx_ready_sync) begin" \
        "if (rx_ready_sync) begin"
      ;;
    *)
      echo "formal: unknown mutant $name"
      false
      ;;
  esac || return 1

  # Point the job at the copy
  sed -e "s#^\.\./\.\./rtl/#$dir/rtl/#" \
      -e "s#^\([a-z_]*\.sv\)\$#$here/\1#" \
      "$here/$job.sby" > "$dir/$job.sby"
}

# Run the proofs on the design
echo "formal: ${#proofs[@]} tasks, $threads at a time, $limit s each"
for entry in "${proofs[@]}"; do
  read -r job task <<< "$entry"
  wait_for_thread
  run_task "$here/$job.sby" "$task" "$out/$task" &
done
wait

for entry in "${proofs[@]}"; do
  read -r job task <<< "$entry"
  read -r status depth step < <(cat "$out/$task.result" 2>/dev/null || echo "MISSING - -")
  expected=no
  for miss in "${expected_misses[@]}"; do
    [[ $miss == "$task" ]] && expected=yes
  done
  if [[ $expected == yes && $status == FAIL ]]; then
    echo "formal: expected miss $task (FAIL at step $step), listed in run.sh"
  elif [[ $expected == yes ]]; then
    echo "formal: FAIL $task is listed as an expected miss but gave $status"
    failures=$((failures + 1))
  elif [[ $status != PASS ]]; then
    echo "formal: FAIL $task ($status, step $step)"
    failures=$((failures + 1))
  else
    echo "formal: pass $task (depth $depth)"
  fi
done

# Run each broken copy against its task
for entry in "${mutants[@]}"; do
  read -r name job task <<< "$entry"
  if ! make_mutant "$name" "$job"; then
    echo "formal: cannot make mutant $name"
    mkdir -p "$out/mutants/$name"
    echo "ERROR - -" > "$out/mutants/$name/$task.result"
    continue
  fi
  wait_for_thread
  run_task "$out/mutants/$name/$job.sby" "$task" "$out/mutants/$name/$task" &
done
wait

for entry in "${mutants[@]}"; do
  read -r name job task <<< "$entry"
  read -r status depth step < <(cat "$out/mutants/$name/$task.result" 2>/dev/null || echo "MISSING - -")
  if [[ $status == FAIL ]]; then
    echo "formal: mutant $name caught by $task at step $step"
  else
    echo "formal: FAIL mutant $name not caught by $task ($status)"
    failures=$((failures + 1))
  fi
done

if [[ $failures -ne 0 ]]; then
  echo "formal: $failures check(s) failed or undecided"
  exit 1
fi
echo "formal: all proofs hold but the listed misses, and every mutant is caught"
