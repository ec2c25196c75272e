#!/bin/bash
# Test runs in the four-state simulator

set -u
sim=${SIM:-poppy sim}
options=()

# Run a netlist's cell models without their specify blocks, so it starts from X with no delays
if [ "${1:-}" = "--gate" ]; then
  options+=(-nospecify)
  shift
fi
if [ $# -lt 3 ]; then
  echo "sim_netlist: usage: sim_netlist.sh [--gate] LOG TOP ARGUMENT..." >&2
  exit 2
fi
log=$1
top=$2
shift 2

# Pass argument files (.f) with the simulator's own option, and sources, defines and plusargs as they are
for argument in "$@"; do
  case $argument in
    *.f) options+=(-f "$argument") ;;
    *) options+=("$argument") ;;
  esac
done

# Bound the run, keep the whole log and pass the exit code on
mkdir -p "$(dirname "$log")"
echo "sim_netlist: $sim --top $top ${options[*]}" > "$log"
timeout "${SIM_TIMEOUT:-3600}" $sim --threads "${SIM_THREADS:-1}" --top "$top" "${options[@]}" >> "$log" 2>&1
status=$?
if [ $status -eq 124 ]; then
  echo "sim_netlist: timed out after ${SIM_TIMEOUT:-3600} s" >> "$log"
fi
exit $status
