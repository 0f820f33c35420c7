#!/bin/sh
# Usage: tests/unit/topctl/run.sh BENCH [BUILD_DIR] (from the repository root),
# BENCH = apb, gray, descriptor or queue. With SIM_RUN set (see tools/tools.mk) the bench
# also runs in the simulator.
set -e
bench=$1
build=${2:-build/topctl_unit}/$bench
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
list=tests/unit/topctl/$bench.f

mkdir -p "$build"
sed "s|@SRAM@|$sram|" "$list" > "$build/files.f"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert --timescale 1ns/1ps \
  --top-module tb -Mdir "$build/obj" -o tb -f "$build/files.f" > "$build/verilate.log" 2>&1
"$build/obj/tb" | tee "$build/verilator.log"
grep -q '^PASS' "$build/verilator.log"

if [ -n "$SIM_RUN" ]; then
  $SIM_RUN -f "$build/files.f" --top tb --seed 1 | tee "$build/sim.log"
  grep -q '^PASS' "$build/sim.log"
fi
