#!/bin/bash
# Runs one case with unequal relay counts on the four open and snapshot links, against the same expected results.
set -euo pipefail
cd "$(dirname "$0")/../.."
build=${BUILD:-build}/relay
test=${RELAY_TEST:-random}
cases=${RELAY_CASES:-tests/cases}

# RELAY COUNTS: open links 0 to 3, snapshot links 3 to 0
tests/build_bench.sh "$build" relay_tb tb/aoa_harness.sv tests/relay/relay_tb.sv

log=$build/$test.log
"$build/obj/bench" +test=$test +cases=$cases +seed=1 +period_ns=7.8125 > "$log" 2>&1 || true
grep -E '^(MISMATCH|summary)' "$log" | head -20
if [ "$(grep -v '^- ' "$log" | grep . | tail -n 1)" = "BENCH PASS" ]; then
  echo "relay test $test: 1 passed, 0 failed"
else
  echo "relay test $test: 0 passed, 1 failed (see $log)"
  exit 1
fi
