#!/bin/sh
# Usage: tests/unit/part/run.sh CASE [BUILD_DIR] (from the repository root), CASE = short, raise, sf12, full, held or far.
set -e
case_name=${1:-short}
build=${2:-build/part_unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$build"
python3 tests/unit/part/part_cases.py "$case_name" "$build/$case_name"

simulator=$(tests/tool.sh SIM_RUN)
status=0
$simulator --timescale 1ns/1ps -f tests/unit/part/files.f --top tb \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  +dir="$build/$case_name" > "$build/sim.log" 2>&1 || status=$?
cat "$build/sim.log"
if [ "$status" != 0 ] || ! grep -q '^BENCH PASS' "$build/sim.log"; then
  echo "part $case_name: FAIL (exit $status, see $build/sim.log)"
  exit 1
fi
