#!/bin/sh
# Usage: tests/unit/cov/run.sh [SEED] [BUILD_DIR] [PLUSARGS..] (from the repository root).
set -e
seed=${1:-1}
build=${2:-build/cov_unit}
shift 2 2>/dev/null || shift $#

mkdir -p "$build"
python3 tests/unit/cov/make_vectors.py --seed "$seed" -o "$build/seed$seed"

simulator=$(tests/tool.sh SIM_RUN SIM_SEED="$seed")
status=0
$simulator --timescale 1ns/1ps -f tests/unit/cov/files.f --top tb \
  +vectors="$build/seed$seed" "$@" > "$build/sim.log" 2>&1 || status=$?
cat "$build/sim.log"
if [ "$status" != 0 ] || ! grep -q '^PASS' "$build/sim.log"; then
  echo "cov: FAIL (exit $status, see $build/sim.log)"
  exit 1
fi
