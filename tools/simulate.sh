#!/usr/bin/env bash
# ============================================================================
# simulate.sh : four-state simulation hook for the testbench runs
# ============================================================================
# Usage: tools/simulate.sh FILES.f TOP CACHE_DIR [+plusarg ...]
set -u
files=$1
top=$2
cache=$3
shift 3
mkdir -p "$cache"
exec poppy sim -f "$files" --top "$top" --timescale 1ns/1ps --threads 1 --cache "$cache" "$@"
