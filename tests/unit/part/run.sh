#!/bin/sh
# Usage: tests/unit/part/run.sh CASE [BUILD_DIR] (from the repository root), CASE = short, raise, sf12, full or held.
set -e
case_name=${1:-short}
build=${2:-build/part_unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$build"
python3 tests/unit/part/part_cases.py "$case_name" "$build/$case_name"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert --timescale 1ns/1ps --top-module tb \
  -Mdir "$build/obj" -o part_tb \
  -f tests/unit/part/files.f \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$build/verilate.log"

"$build/obj/part_tb" +dir="$build/$case_name"
