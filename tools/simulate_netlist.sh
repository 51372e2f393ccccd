#!/usr/bin/env bash
# ============================================================================
# simulate_netlist.sh : four-state simulation hook for gate-level netlists
# ============================================================================
# Usage: tools/simulate_netlist.sh FILES.f TOP CACHE_DIR [+plusarg ...]
set -u
files=$1
top=$2
cache=$3
shift 3
mkdir -p "$cache"

# The kit's cell models carry zero-delay specify blocks and timing checks,
# which are switched off. The netlist runs from an unknown state.
exec poppy sim -f "$files" --top "$top" --timescale 1ns/1ps -nospecify \
  --threads 4 --build-threads 4 --cache "$cache" "$@"
