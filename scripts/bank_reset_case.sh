#!/usr/bin/env bash
# ============================================================================
# bank_reset_case.sh : RTL and bank enable mutant on one reset case
# ============================================================================
# Usage: scripts/bank_reset_case.sh [WORK_DIR]
set -u
cd "$(dirname "$0")/.."

work=${1:-build/ntd/checks/bank_reset_case}
rm -rf "$work"
mkdir -p "$work"

# The reset term of the codebook bank enable held at 1. BANK_TERM replaces
# it with another term, so that the check can be seen to fail.
term=${BANK_TERM:-"1'b1"}
original='assign bank_en\[b\]    = rst_n \&'
replacement="assign bank_en[b]    = $term \&"

sed "s/$original/$replacement/" rtl/ntd_cb_fetch.sv > "$work/ntd_cb_fetch.sv"
changed=$(diff rtl/ntd_cb_fetch.sv "$work/ntd_cb_fetch.sv" | grep -c '^>' || true)
if [ "$changed" -ne 1 ] && [ "$term" != rst_n ]; then
  echo "FAIL bank_reset_case: the substitution changed $changed lines, not one"
  exit 1
fi

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
sources() {
  sed -e 's://.*$::' -e 's:#.*$::' rtl/ntd.f | grep -v '^[[:space:]]*$' | sed "s:^rtl/ntd_cb_fetch.sv$:$1:"
  ls tb/cells/*.sv tb/macros/*.sv
  echo tb/mutant/ntd_bank_reset_tb.sv
}

sources rtl/ntd_cb_fetch.sv > "$work/rtl.f"
sources "$work/ntd_cb_fetch.sv" > "$work/mutant.f"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# The RTL drops the write that the reset cuts, so its second result comes
# from the old word. The mutant writes the new word in reset.
failed=0

for design in rtl mutant; do
  log=$work/$design.log
  tools/simulate.sh "$work/$design.f" ntd_bank_reset_tb "$work/cache_$design" > "$log" 2>&1
  status=$?
  outcome=$(grep -o '^CASE [A-Z]*' "$log" | tail -n 1 | cut -d' ' -f2)
  grep -E '^CASE | ns ' "$log" | sed "s/^/$design: /"

  wanted=OLD
  [ "$design" = mutant ] && wanted=NEW
  if [ $status -ne 0 ] || [ "${outcome:-none}" != "$wanted" ]; then
    echo "FAIL bank_reset_case/$design: outcome ${outcome:-none}, not $wanted (status $status), see $log"
    failed=1
  fi
done

if [ $failed -eq 0 ]; then
  echo "PASS bank_reset_case: the RTL returns the old word and the mutant the new one"
fi
exit $failed
