#!/bin/bash
# Pin-to-bank latency over the drift run

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
if [ $# -lt 1 ]; then
  echo "latency: usage: run.sh OUTPUT_DIR [--log LOG]"
  exit 2
fi
out=$1
shift

# Judge an existing log instead of a new run, as the negative cases do
if [ "${1:-}" = "--log" ]; then
  echo "latency: judging $2"
  tclsh tests/latency/check_latency.tcl "$2"
  exit $?
fi
if [ -z "${SIM_NETLIST:-}" ]; then
  echo "latency: SIM_NETLIST is not set" >&2
  exit 2
fi
if [ -z "${PDK_ROOT:-}" ]; then
  echo "latency: PDK_ROOT is not set" >&2
  exit 2
fi
mkdir -p "$out"

# Run the bench's drift run on the RTL with the monitor around it
echo "latency: drift run on the RTL, log in $out/drift.log"
$SIM_NETLIST "$out/drift.log" latency_tb "${LATENCY_BENCH:-tb/bench.f}" tests/latency/latency_tb.sv +test=drift +period_ns=6.237
status=$?
if [ $status -ne 0 ]; then
  echo "latency: FAIL, the simulation ended with exit $status"
  exit 1
fi
tclsh tests/latency/check_latency.tcl "$out/drift.log" --monitor
