#!/bin/bash
# Builds a bench of aoa_top in Verilator: tests/build_bench.sh FOLDER TOP BENCH_FILE... [-- VERILATOR_OPTION...]
set -euo pipefail
cd "$(dirname "$0")/.."

folder=$1
top=$2
shift 2
bench=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  bench+=("$1")
  shift
done
[ $# -gt 0 ] && shift

# KIT MODELS
# The SRAMs use the kit's functional models. The clock-gate cell gets a latch model of its own,
# since the kit's model is built from a primitive that Verilator does not take.
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$folder"
cat > "$folder/cells.sv" <<'MODEL'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  logic enabled;
  always_latch if (!CLK) enabled = GATE | SCE;
  assign GCLK = CLK & enabled;
endmodule
MODEL

# RTL IN THE ORDER OF design.json
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -Wno-INITIALDLY -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
  --top-module "$top" --Mdir "$folder/obj" -o bench "$@" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$folder/cells.sv" "${rtl[@]}" "${bench[@]}" > "$folder/build.log" 2>&1 \
  || { grep -m 5 '%Error' "$folder/build.log"; echo "build failed: see $folder/build.log"; exit 1; }
