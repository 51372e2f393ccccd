#!/usr/bin/env bash
# ============================================================================
# xcheck_sim.sh : four-state reset simulation of the RTL
# ============================================================================
# Usage: scripts/xcheck_sim.sh [WORK_DIR]
set -u
cd "$(dirname "$0")/.."

work=${1:-build/ntd/xcheck}
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The RTL with the project's own models of the kit cells and macros
{
  sed -e 's://.*$::' -e 's:#.*$::' rtl/ntd.f | grep -v '^[[:space:]]*$'
  ls tb/cells/*.sv tb/macros/*.sv
  echo tb/xcheck/ntd_xcheck_tb.sv
} > "$work/files.f"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Both resets together from the all-X start, and one after the other
passed=0
failed=0

for order in together staggered; do
  log=$work/$order.log
  tools/simulate.sh "$work/files.f" ntd_xcheck_tb "$work/cache" "+order=$order" > "$log" 2>&1
  status=$?

  grep -E '^(PASS|FAIL) ' "$log"
  passed=$((passed + $(grep -c '^PASS ' "$log")))
  failed=$((failed + $(grep -c '^FAIL ' "$log")))

  # A run that ends without its summary line or with an error fails
  if [ $status -ne 0 ] || ! grep -q -E '^[0-9]+ passed, [0-9]+ failed$' "$log"; then
    echo "FAIL run $order: simulation ended with status $status, see $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
