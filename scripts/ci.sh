#!/usr/bin/env bash
# ============================================================================
# ci.sh : steps of continuous integration and their summary
# ============================================================================
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
out=build/ci
mkdir -p "$out"

passed=0
failed=0
failures=()

# A step passes on exit status 0; its output goes to its own log.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf "PASS %-18s %5d s\n" "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf "FAIL %-18s %5d s (log %s)\n" "$name" $((SECONDS - start)) "$out/$name.log"
    tail -n 25 "$out/$name.log"
  fi
}

# Function, and the 1.6 GHz grade's bench at its own period
step model        make model
step liberty      make test-liberty
step function     signoff run signoff/ntd.toml --only lock,design,bench,coverage,mutants \
                    -j "$THREADS" --out build/signoff/ci_function
step function_1g6 signoff run signoff/ntd_1g6.toml --only lock,design,bench \
                    -j "$THREADS" --out build/signoff/ci_function_1g6
step grade        make check-grade
step window       make check-window

# Layout as far as the flow goes, and the placed design at both grades
step flow         make flow THREADS="$THREADS"
step reports      make check-flow
step equiv        make equiv THREADS="$THREADS"
step floorplan    make check-floorplan
step vt           make check-vt
step repair       make check-repair
step early        signoff run signoff/ntd.toml --early build/ntd/place.def \
                    -j "$THREADS" --out build/signoff/ci_early
step early_1g6    signoff run signoff/ntd_1g6.toml --early build/ntd/place.def \
                    -j "$THREADS" --out build/signoff/ci_early_1g6

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
