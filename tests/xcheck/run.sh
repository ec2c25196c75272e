#!/bin/bash
# Four-state reset check

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

# Read the level, the output folder and the netlists
if [ $# -lt 3 ]; then
  echo "xcheck: usage: run.sh LEVEL OUTPUT_DIR LANE_NETLIST [TOP_NETLIST] [--negative rst_unknown|sync_unknown]"
  exit 2
fi
level=$1
out=$2
lane_netlist=$3
top_netlist=""
negative=""
shift 3
while [ $# -gt 0 ]; do
  case $1 in
    --negative) negative=$2; shift 2 ;;
    *) top_netlist=$1; shift ;;
  esac
done
if [ -z "${SIM_NETLIST:-}" ]; then
  echo "xcheck: SIM_NETLIST is not set" >&2
  exit 2
fi
if [ "$level" = bxa_top ] && [ -z "$top_netlist" ]; then
  echo "xcheck: bxa_top needs the top netlist as well as the lane's"
  exit 2
fi
for netlist in $lane_netlist $top_netlist; do
  if [ ! -f "$netlist" ]; then
    echo "xcheck: netlist $netlist is missing"
    exit 1
  fi
done
run=$out/xcheck_$level${negative:+_$negative}
mkdir -p "$run"
echo "xcheck: $level, lane netlist $lane_netlist${top_netlist:+, top netlist $top_netlist}"

sources=(tests/scan/gate_models.f "$lane_netlist")
defines=()
own_netlist=$lane_netlist
sync_pattern='u_core_domain_reset\.stage2'
if [ "$level" = bxa_top ]; then
  sources+=("$top_netlist")
  defines+=(+define+XCHECK_TOP)
  own_netlist=$top_netlist
  sync_pattern='u_reset_sync\.stage2'
fi

# Set up a negative case: rst_n never leaves X, or the level's core reset synchronizer
# holds X at its output from the start
plusargs=()
case $negative in
  "") ;;
  rst_unknown) plusargs+=(+rst_unknown) ;;
  sync_unknown)
    flop=$(grep -o "^ *sg13g2_sdfrbpq*_[0-9] \\\\[^ ]*$sync_pattern[^ ]* " "$own_netlist" | awk '{ print $2 }' | head -n 1)
    if [ -z "$flop" ]; then
      echo "xcheck: no reset synchronizer matching $sync_pattern in $own_netlist"
      exit 1
    fi
    echo "xcheck: negative case, the output of $flop is forced to X"
    printf '  // Hold one reset synchronizer unknown\n  initial force dut.%s .Q = 1'"'"'bx;\n' "$flop" \
      > "$run/xcheck_force.svh"
    defines+=(+define+XCHECK_FORCE "+incdir+$run") ;;
  *)
    echo "xcheck: unknown negative case $negative"
    exit 2 ;;
esac

# Run from all-X through reset and into traffic
echo "xcheck: simulating, log in $run/sim.log"
$SIM_NETLIST --gate "$run/sim.log" xcheck_tb "${defines[@]}" "${sources[@]}" \
  tests/xcheck/xcheck_tb.sv "${plusargs[@]}"
status=$?
grep "^xcheck:\|^XCHECK" "$run/sim.log"

# Judge by the exit code and the last line
last=$(grep "^XCHECK" "$run/sim.log" | tail -n 1)
if [ $status -eq 0 ] && [ "$last" = "XCHECK PASS" ]; then
  echo "xcheck: $level PASS"
  exit 0
fi
echo "xcheck: $level FAIL (exit $status${last:+, $last})"
exit 1
