#!/bin/bash
# Runs the bench outside sign-off: tests/run_bench.sh [--long] [--part] [--verilator] [--design FILE] ["+test=NAME +seed=N" ...]
set -euo pipefail
cd "$(dirname "$0")/.."
build=${BUILD:-build}/bench
long=0
part=0
verilator=0
given_design=
picked=()
while [ $# -gt 0 ]; do
  case $1 in
    --long) long=1 ;;
    --part) part=1 ;;
    --verilator) verilator=1 ;;
    --design)
      [ $# -ge 2 ] || { echo "--design needs a file" >&2; exit 2; }
      given_design=$2
      shift
      ;;
    --*) echo "unknown option $1" >&2; exit 2 ;;
    *) picked+=("$1") ;;
  esac
  shift
done

# RUNS
# design.json's runs, and with --long the SF12 symbol (4.2 million cycles) and the far starts (2.4
# million cycles, most of them fast chunks). With --part, the
# partition bench and the runs of designs/aoa_part.json. With --design, the RTL, the bench
# and the runs of another design file of aoa_top, such as an ECO's patched copy.
design=design.json
top=aoa_tb
bench_files=(tb/aoa_harness.sv tb/aoa_tb.sv)
if [ $part = 1 ]; then
  design=designs/aoa_part.json
  top=part_bench
  bench_files=(tb/part_bench.sv)
  build=$build/part
fi
if [ -n "$given_design" ]; then
  if [ $part = 1 ] || [ $verilator = 1 ]; then
    echo "--design takes neither --part nor --verilator" >&2
    exit 2
  fi
  [ -f "$given_design" ] || { echo "no design file $given_design" >&2; exit 2; }
  design=$given_design
  top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
  mapfile -t bench_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
fi
if [ ${#picked[@]} -gt 0 ]; then
  runs=("${picked[@]}")
else
  mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
  [ $long = 1 ] && [ $part = 0 ] && runs+=("+test=sf12" "+test=far_start")
fi
[ ${#runs[@]} -gt 0 ] || { echo "no runs in $design" >&2; exit 2; }
mkdir -p "$build/logs"

verdict() {
  if [ "$(grep -v '^- ' "$1" | grep . | tail -n 1)" = "BENCH PASS" ]; then
    echo "PASS  $2"
    return 0
  fi
  echo "FAIL  $2: $(grep -m 1 -E 'MISMATCH|BENCH FAIL|%Error|: error' "$1" || echo 'no verdict') (see $1)"
  return 1
}

passed=0
failed=0
count() {
  if verdict "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# SIMULATOR
# Four-state, one run after another on four threads.
if [ $verilator = 0 ]; then
  simulator=$(tests/tool.sh SIM_RUN SIM_THREADS=4)
  tests/bench_files.sh --design "${given_design:-design.json}" "${bench_files[@]}" > "$build/files.f"
  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -c 'A-Za-z0-9=\n' '_')
    # shellcheck disable=SC2086
    status=0
    $simulator -f "$build/files.f" --top $top $run +period_ns=7.8125 > "$build/logs/sim.$name.log" 2>&1 || status=$?
    if [ $status = 0 ]; then
      count "$build/logs/sim.$name.log" "simulator $run"
    else
      echo "FAIL  simulator $run: exit $status (see $build/logs/sim.$name.log)"
      failed=$((failed + 1))
    fi
  done
fi

# VERILATOR
# Built as sign-off builds the bench, four runs at a time.
if [ $verilator = 1 ]; then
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
  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -c 'A-Za-z0-9=\n' '_')
    count "$build/logs/verilator.$name.log" "verilator $run"
  done
fi

echo "$passed passed, $failed failed"
[ $failed = 0 ]
