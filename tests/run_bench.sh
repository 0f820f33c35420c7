#!/bin/bash
# Runs the bench outside sign-off: tests/run_bench.sh [--long] [--sim] [--part] ["+test=NAME +seed=N" ...]
set -euo pipefail
cd "$(dirname "$0")/.."
build=${BUILD:-build}/bench
long=0
sim=0
part=0
picked=()
for argument in "$@"; do
  case $argument in
    --long) long=1 ;;
    --sim) sim=1 ;;
    --part) part=1 ;;
    *) picked+=("$argument") ;;
  esac
done

# RUNS
# design.json's runs, and with --long the SF12 symbol (4.2 million cycles, about five minutes). With
# --part, the partition bench and the runs of designs/aoa_part.json.
design=design.json
top=aoa_tb
bench_files=(tb/aoa_harness.sv tb/aoa_tb.sv)
if [ $part = 1 ]; then
  design=designs/aoa_part.json
  top=part_bench
  bench_files=(tb/part_bench.sv)
  build=$build/part
fi
if [ ${#picked[@]} -gt 0 ]; then
  runs=("${picked[@]}")
else
  mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('$design'))['bench']['plusargs']))")
  [ $long = 1 ] && [ $part = 0 ] && runs+=("+test=sf12")
fi
mkdir -p "$build/logs"

verdict() {
  if [ "$(grep -v '^- ' "$1" | grep . | tail -n 1)" = "BENCH PASS" ]; then
    echo "PASS  $2"
    return 0
  fi
  echo "FAIL  $2: $(grep -m 1 -E 'MISMATCH|BENCH FAIL|%Error' "$1" || echo 'no verdict') (see $1)"
  return 1
}

# VERILATOR, four runs at a time
tests/build_bench.sh "$build/verilator" $top "${bench_files[@]}"
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -c 'A-Za-z0-9=\n' '_')
  # shellcheck disable=SC2086
  "$build/verilator/obj/bench" $run +period_ns=7.8125 > "$build/logs/verilator.$name.log" 2>&1 &
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    wait -n || true
  done
done
wait || true

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -c 'A-Za-z0-9=\n' '_')
  if verdict "$build/logs/verilator.$name.log" "verilator $run"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

# SIMULATOR SMOKE RUN, four-state, with the command that tools/tools.mk names
if [ $sim = 1 ] && [ $part = 0 ]; then
  simulator=$(make -s --no-print-directory -f tools/tools.mk -f <(printf 'show:\n\t@echo $(SIM_RUN)\n') show)
  sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  {
    echo "+define+FUNCTIONAL"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    echo "$build/verilator/cells.sv"
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
    echo tb/aoa_harness.sv
    echo tb/aoa_tb.sv
  } > "$build/sim.f"
  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -c 'A-Za-z0-9=\n' '_')
    # shellcheck disable=SC2086
    taskset -c 0-3 $simulator -f "$build/sim.f" --top aoa_tb --seed 1 --timescale 1ns/1ps $run +period_ns=7.8125 \
      > "$build/logs/sim.$name.log" 2>&1 || true
    if verdict "$build/logs/sim.$name.log" "simulator $run"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
fi

echo "$passed passed, $failed failed"
[ $failed = 0 ]
