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

# Function
step model     make model
step function  signoff run signoff/ntd.toml --only lock,design,bench,coverage,mutants \
                 -j "$THREADS" --out build/signoff/ci_function

# Layout as far as the flow goes
step flow      make flow THREADS="$THREADS"
step reports   make check-flow
step equiv     make equiv THREADS="$THREADS"
step floorplan make check-floorplan
step vt        make check-vt
step repair    make check-repair
step early     signoff run signoff/ntd.toml --early build/ntd/place.def \
                 -j "$THREADS" --out build/signoff/ci_early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
