#!/bin/sh
# Usage: tests/unit/topctl/run.sh BENCH [BUILD_DIR] (from the repository root),
# BENCH = apb, gray, descriptor or queue.
set -e
bench=$1
build=${2:-build/topctl_unit}/$bench
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
list=tests/unit/topctl/$bench.f

mkdir -p "$build"
sed "s|@SRAM@|$sram|" "$list" > "$build/files.f"

simulator=$(tests/tool.sh SIM_RUN)
status=0
$simulator --timescale 1ns/1ps -f "$build/files.f" --top tb > "$build/sim.log" 2>&1 || status=$?
cat "$build/sim.log"
if [ "$status" != 0 ] || ! grep -q '^PASS' "$build/sim.log"; then
  echo "$bench: FAIL (exit $status, see $build/sim.log)"
  exit 1
fi
