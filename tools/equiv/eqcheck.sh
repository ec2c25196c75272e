#!/bin/bash
# Equivalence of a netlist with the RTL
set -euo pipefail

# Take the arguments and the level settings
if [ $# -lt 5 ]; then
  echo "usage: $0 LEVEL NETLIST WORK_DIR THREADS RTL_FILES..." >&2
  exit 2
fi
level=$1
netlist=$2
work=$3
threads=$4
shift 4
clocks=${EQUIV_CLOCKS:?EQUIV_CLOCKS must list the level clocks}
golden_x=${EQUIV_GOLDEN_X:-free}
boxes=${EQUIV_BOXES:-}
budget=${EQUIV_BUDGET_S:-1800}
libs=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2/lib

# Refuse a missing netlist
if [ ! -s "$netlist" ]; then
  echo "equiv: $level: netlist $netlist is missing or empty" >&2
  exit 1
fi

# Read the slow corner, as synthesis does
liberty=(
  "$libs/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$libs/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"
  "$libs/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
)

# Work in the real folder, because the checker refuses a path through a symbolic link and
# inputs that lie in its own working folder.
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in"
mkdir -p "$work/in"
rm -f "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out" "$work/job.yaml"

# Write the reference without the scan outputs, which the RTL ties low
echo "equiv: $level: reference from $# RTL files"
box_options=()
for box in $boxes; do
  box_options+=(--blackbox "$box")
done
lib_options=()
for file in "${liberty[@]}"; do
  lib_options+=(--lib "$file")
done
gatesyn ref --top "$level" "${box_options[@]}" "${lib_options[@]}" --remove-port scan_out \
  --threads "$threads" -o "$work/in/reference.v" --findings "$work/in/reference.found" "$@" \
  > "$work/reference.log" 2>&1 || {
  tail -n 20 "$work/reference.log" >&2
  echo "equiv: $level: reference failed" >&2
  exit 1
}

# Copy the netlist without the scan outputs
echo "equiv: $level: netlist $netlist"
tclsh tools/equiv/remove_ports.tcl "$netlist" "$work/in/netlist.v" "$level" scan_out

# Write the job for functional mode. The rule on clock and reset glitches stays off because the
# checker cannot apply it with several clocks, so glitches and crossings are not judged.
quoted_clocks=$(printf "'%s', " $clocks)
quoted_libs=$(printf "'%s', " "${liberty[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${quoted_libs%, }]
coarse_cells: true
mode: replace
golden_x: $golden_x
clock: [${quoted_clocks%, }]
control_rule: off
constants: {scan_en: 0}
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
EOF

# Run the proof and pass only on exit 0 with an equivalent verdict
echo "equiv: $level: proving in $work (clocks: $clocks; golden_x: $golden_x)"
start=$(date +%s)
status=0
(cd "$work" && timeout $((budget + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -h -o "Verdict: .*" "$work/eqcheck.log" "$work/eqcheck.out" 2>/dev/null | tail -n 1 || true)
echo "equiv: $level: ${verdict:-no verdict} after ${seconds} s"
if [ "$status" -ne 0 ] || [[ "$verdict" != "Verdict: EQUIVALENT (exit 0)"* ]]; then
  grep -h "diagnosis:" "$work/eqcheck.log" 2>/dev/null | head -n 8 >&2 || true
  echo "equiv: $level: FAIL (exit $status), see $work/eqcheck.log" >&2
  exit 1
fi
echo "equiv: $level: PASS"
