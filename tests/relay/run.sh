#!/bin/bash
# Runs one case with unequal relay counts on the four open and snapshot links, against the same expected results.
set -euo pipefail
cd "$(dirname "$0")/../.."
build=${BUILD:-build}/relay
test=${RELAY_TEST:-random}
cases=${RELAY_CASES:-tests/cases}

# RELAY COUNTS: open links 0 to 3, snapshot links 3 to 0
mkdir -p "$build"
tests/bench_files.sh tb/aoa_harness.sv tests/relay/relay_tb.sv > "$build/files.f"
simulator=$(tests/tool.sh SIM_RUN)

log=$build/$test.log
status=0
$simulator -f "$build/files.f" --top relay_tb +test=$test +cases=$cases +seed=1 +period_ns=7.8125 > "$log" 2>&1 || status=$?
grep -E '^(MISMATCH|summary)' "$log" | head -20
if [ $status = 0 ] && [ "$(grep -v '^- ' "$log" | grep . | tail -n 1)" = "BENCH PASS" ]; then
  echo "relay test $test: 1 passed, 0 failed"
else
  echo "relay test $test: 0 passed, 1 failed (exit $status, see $log)"
  exit 1
fi
