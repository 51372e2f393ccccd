#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : every testbench run in Verilator and the simulator
# ============================================================================
# Usage: tests/run_bench.sh [run ...]   (default: every run in design.json)
set -u
cd "$(dirname "$0")/.."

# BENCH_BUILD moves the build and the logs elsewhere
build=${BENCH_BUILD:-build/bench}
mkdir -p "$build/logs"

# File list and runs from design.json
python3 - "$build" <<'PY'
import json, sys
design = json.load(open("design.json"))
bench  = design["bench"]
cells  = ["tb/cells/ICGx1_ASAP7_75t_R.sv", "tb/cells/DFFASRHQNx1_ASAP7_75t_R.sv"]
with open(sys.argv[1] + "/files.f", "w") as out:
    out.write("\n".join(design["files"] + cells + bench["files"]) + "\n")
with open(sys.argv[1] + "/runs", "w") as out:
    out.write("\n".join(arg.split("=", 1)[1] for arg in bench["plusargs"]) + "\n")
PY

if [ $# -gt 0 ]; then
  runs="$*"
else
  runs=$(cat "$build/runs")
fi

failed=0

# A run passes when its last line is BENCH PASS and it reported no error.
# Verilator's closing report lines start with "- " and are skipped.
judge() {
  local log=$1
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  [ "$last" = "BENCH PASS" ] || return 1
  ! grep -q -E 'BENCH FAIL|%Error|ERROR:|Assertion failed' "$log"
}

report() {
  local tool=$1
  local run=$2
  local status=$3
  local log=$4
  local start=$5
  local seconds
  local verdict=pass
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ "$status" -ne 0 ] || ! judge "$log"; then
    verdict=FAIL
    failed=1
  fi
  printf "%-20s %-14s %-5s %6.2f s  %s\n" "$tool" "$run" "$verdict" "$seconds" \
    "$(grep -o 'FIGURE .*' "$log" | head -n 1)"
}

# Verilator, as sign-off runs it, then from random register and memory contents
verilator --binary --timing -j 4 --top-module ntd_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -f "$build/files.f" \
  --Mdir "$build/verilator" -o ntd_tb > "$build/logs/verilator_build.log" 2>&1
built=$?
if [ $built -ne 0 ]; then
  echo "Verilator build failed, see $build/logs/verilator_build.log"
  failed=1
fi

for run in $runs; do
  log="$build/logs/verilator_$run.log"
  start=$(date +%s.%N)
  status=1
  if [ $built -eq 0 ]; then
    "$build/verilator/ntd_tb" +verilator+error+limit+20 "+test=$run" +period_ns=0.68 > "$log" 2>&1
    status=$?
  fi
  report verilator "$run" $status "$log" "$start"
done

for run in $runs; do
  log="$build/logs/verilator_random_$run.log"
  start=$(date +%s.%N)
  status=1
  if [ $built -eq 0 ]; then
    "$build/verilator/ntd_tb" +verilator+error+limit+20 +verilator+rand+reset+2 +verilator+seed+7 \
      "+test=$run" +period_ns=0.68 > "$log" 2>&1
    status=$?
  fi
  report "verilator random" "$run" $status "$log" "$start"
done

# The simulator, four-state, through its hook
for run in $runs; do
  log="$build/logs/simulator_$run.log"
  start=$(date +%s.%N)
  tools/simulate.sh "$build/files.f" ntd_tb "$build/simulator" "+test=$run" +period_ns=0.68 > "$log" 2>&1
  report simulator "$run" $? "$log" "$start"
done

exit $failed
