#!/bin/bash
# Prints the simulator's file list of a bench of aoa_top: tests/bench_files.sh [--design FILE] BENCH_FILE...
set -euo pipefail
cd "$(dirname "$0")/.."
design=design.json
if [ "${1:-}" = "--design" ]; then
  design=$2
  shift 2
fi

# KIT MODELS
# The SRAMs and the clock-gate cell use the kit's own models, which the simulator takes as
# they are.
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
echo "--timescale 1ns/1ps"
echo "+define+FUNCTIONAL"
echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"

# RTL IN THE ORDER OF THE DESIGN FILE, THEN THE BENCH
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design"
printf '%s\n' "$@"
