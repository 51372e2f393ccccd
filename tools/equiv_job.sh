#!/usr/bin/env bash
# ============================================================================
# equiv_job.sh : eqcheck job of the layout netlist against the RTL
# ============================================================================
# Arguments: top, clocks, seconds, threads, libraries.
set -eu
top=$1
clocks=$2
seconds=$3
threads=$4
shift 4

quoted_list() {
  local items=()
  for item in "$@"; do
    items+=("'$item'")
  done
  local IFS=,
  echo "[${items[*]}]"
}

# The two clocks are asynchronous, so control_rule is off and pulses on
# clocks and resets go unchecked. Scan enable is held low: the scan chains
# exist only in the netlist and are checked by the scan shift simulation.
cat <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quoted_list "$@")
mode: replace
golden_x: free
coarse_cells: true
clock: $(quoted_list $clocks)
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $seconds
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
