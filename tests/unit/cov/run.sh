#!/bin/sh
# Usage: tests/unit/cov/run.sh [SEED] [BUILD_DIR] [PLUSARGS..] (from the repository root).
set -e
seed=${1:-1}
build=${2:-build/cov_unit}
shift 2 2>/dev/null || shift $#

mkdir -p "$build"
python3 tests/unit/cov/make_vectors.py --seed "$seed" -o "$build/seed$seed"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert --timescale 1ns/1ps --top-module tb \
  -Mdir "$build/obj" -o cov_tb -f tests/unit/cov/files.f > "$build/verilate.log"

"$build/obj/cov_tb" +vectors="$build/seed$seed" +verilator+seed+"$seed" "$@"
