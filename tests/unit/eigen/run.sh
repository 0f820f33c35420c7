#!/bin/sh
# Usage: tests/unit/eigen/run.sh [SEED] [BUILD_DIR] [PLUSARGS..] (from the repository root).
# With SIM_RUN set (see tools/tools.mk) the bench also runs in the simulator.
set -e
seed=${1:-1}
build=${2:-build/eigen_unit}
shift 2 2>/dev/null || shift $#

mkdir -p "$build"
python3 tests/unit/eigen/make_vectors.py --seed "$seed" -o "$build/vectors$seed.hex"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert --top-module top_eigen_tb \
  -Mdir "$build/obj" -o tb -f tests/unit/eigen/files.f > "$build/verilate.log" 2>&1
"$build/obj/tb" +vectors="$build/vectors$seed.hex" +seed="$seed" "$@" | tee "$build/verilator.log"
grep -q '^BENCH PASS' "$build/verilator.log"

if [ -n "$SIM_RUN" ]; then
  $SIM_RUN -f tests/unit/eigen/files.f --top top_eigen_tb --seed "$seed" +vectors="$build/vectors$seed.hex" +seed="$seed" "$@" \
    | tee "$build/sim.log"
  grep -q '^BENCH PASS' "$build/sim.log"
fi
