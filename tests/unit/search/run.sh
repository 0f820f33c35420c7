#!/bin/sh
# Usage: tests/unit/search/run.sh [SEED] [BUILD_DIR] [PLUSARGS..] (from the repository root).
set -e
seed=${1:-1}
build=${2:-build/search_unit}
shift 2 2>/dev/null || shift $#

mkdir -p "$build"
python3 tests/unit/search/make_vectors.py --seed "$seed" -o "$build/vectors$seed.hex"

simulator=$(tests/tool.sh SIM_RUN SIM_SEED="$seed")
status=0
$simulator --timescale 1ns/1ps -f tests/unit/search/files.f --top top_search_tb \
  +vectors="$build/vectors$seed.hex" +seed="$seed" "$@" > "$build/sim.log" 2>&1 || status=$?
cat "$build/sim.log"
if [ "$status" != 0 ] || ! grep -q '^BENCH PASS' "$build/sim.log"; then
  echo "search: FAIL (exit $status, see $build/sim.log)"
  exit 1
fi
