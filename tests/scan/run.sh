#!/bin/bash
# Scan shift through every chain

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

# Read the level, the output folder and the netlists
if [ $# -lt 3 ]; then
  echo "scan: usage: run.sh LEVEL OUTPUT_DIR LANE_NETLIST [TOP_NETLIST] [--negative length|stuck|cut]"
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
  echo "scan: SIM_NETLIST is not set" >&2
  exit 2
fi
for netlist in $lane_netlist $top_netlist; do
  if [ ! -f "$netlist" ]; then
    echo "scan: netlist $netlist is missing"
    exit 1
  fi
done
if [ "$level" = bxa_top ] && [ -z "$top_netlist" ]; then
  echo "scan: bxa_top needs the top netlist as well as the lane's"
  exit 2
fi
run=$out/$level${negative:+_$negative}
mkdir -p "$run"
echo "scan: $level, lane netlist $lane_netlist${top_netlist:+, top netlist $top_netlist}"

# Damage a copy of the lane netlist for a negative case. The first scan flop either loses
# its scan enable (the tracer still finds the chain, so only the shift can catch it) or
# loses its scan input (the tracer must stop there).
plusargs=()
case $negative in
  "") ;;
  length)
    plusargs+=(+length_offset=1)
    echo "scan: negative case, chain 0 is checked one flop too long" ;;
  stuck|cut)
    pin=$([ "$negative" = stuck ] && echo SCE || echo SCD)
    awk -v pin="$pin" '
      !done && /^ *sg13g2_sdfrbpq?_[0-9] / { inside = 1; name = $2 }
      inside && !done && index($0, "." pin "(") {
        sub("\\." pin "\\([^)]*\\)", "." pin "(1'"'"'b0)")
        done = 1
        print "scan: negative case, " pin " of " name " tied low" > "/dev/stderr"
      }
      { print }
    ' "$lane_netlist" > "$run/bxa_lane_damaged.v" || exit 1
    lane_netlist=$run/bxa_lane_damaged.v ;;
  *)
    echo "scan: unknown negative case $negative"
    exit 2 ;;
esac

# Trace the chains from the netlist
if [ "$level" = bxa_top ]; then
  tclsh tests/scan/trace_chains.tcl "$run/chains.f" "$top_netlist" "$lane_netlist" | tee "$run/trace.log"
else
  tclsh tests/scan/trace_chains.tcl "$run/chains.f" "$lane_netlist" | tee "$run/trace.log"
fi
if [ "${PIPESTATUS[0]}" -ne 0 ]; then
  echo "scan: $level FAIL, the chains could not be traced"
  exit 1
fi

# Shift a pseudo-random pattern through every chain
sources=("$lane_netlist")
defines=()
if [ "$level" = bxa_top ]; then
  sources+=("$top_netlist")
  defines+=(+define+SCAN_TOP)
fi
echo "scan: shifting, log in $run/sim.log"
$SIM_NETLIST --gate "$run/sim.log" scan_tb "${defines[@]}" tests/scan/gate_models.f "${sources[@]}" \
  tests/scan/scan_tb.sv "$run/chains.f" "${plusargs[@]}"
status=$?
grep "^scan: chain\|^SCAN" "$run/sim.log"

# Judge by the exit code and the last line
last=$(grep "^SCAN" "$run/sim.log" | tail -n 1)
if [ $status -eq 0 ] && [ "$last" = "SCAN PASS" ]; then
  echo "scan: $level PASS"
  exit 0
fi
echo "scan: $level FAIL (exit $status${last:+, $last})"
exit 1
