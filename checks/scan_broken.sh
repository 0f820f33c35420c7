#!/bin/bash
# The chain check must fail on a copy of a good placed layout with one chain broken, with
# its own message. PART and TOP are the levels' build folders, BROKEN a scratch folder and
# OPENROAD the tool that reads and writes DEF.
set -u -o pipefail
mkdir -p "$BROKEN"
failed=0

# Writes the broken copy of a level's placed DEF and checks it.
expect_failure() {
    local level=$1 case=$2 pattern=$3 build=$4
    local def=$BROKEN/${level}_$case.def log=$BROKEN/${level}_$case.log
    if ! BLOCK=$level BUILD_DIR=$build DEF=$build/placed.def CASE=$case OUT=$def \
        $OPENROAD -no_splash -exit checks/scan_broken.tcl > "$BROKEN/${level}_${case}_make.log" 2>&1 ||
        [ ! -s "$def" ]; then
        echo "scan: the broken $level case $case was not written, see $BROKEN/${level}_${case}_make.log"
        failed=1
        return
    fi
    grep "^broken:" "$BROKEN/${level}_${case}_make.log"
    if BLOCK=$level BUILD_DIR=$build DEF=$def $OPENROAD -no_splash -exit checks/scan_chains.tcl > "$log" 2>&1; then
        echo "scan: broken $level case $case passed the chain check"
        failed=1
    elif ! grep -q -- "$pattern" "$log"; then
        echo "scan: broken $level case $case failed without '$pattern', see $log"
        failed=1
    else
        echo "scan: broken $level case $case failed, as it must:"
        grep "^VIOLATION\|^scan chains:" "$log" | head -n 6 | sed 's/^/    /'
    fi
}

# CASES
# One chain's scan-in connection cut, two chains' scan inputs swapped, a scan output
# removed and one added, a flop moved between chains of one clock, between clocks and
# ahead of the late registers, and at the top a partition's clock pin on another clock
# and two partition chains' outputs swapped.
expect_failure aoa_part cut 'scan_out\[3\] is reached from unconnected' "$PART"
expect_failure aoa_part swap 'scan_out\[3\] is reached from scan_in\[4\]' "$PART"
expect_failure aoa_part port 'chain 10 lacks its' "$PART"
expect_failure aoa_part extra 'port scan_out\[11\] belongs to no chain' "$PART"
expect_failure aoa_part moved 'chain 0 holds [0-9]* flops, not the [0-9]* of an even cut' "$PART"
expect_failure aoa_top domain 'chain 44 (core_clk) holds .* of apb_pclk' "$TOP"
expect_failure aoa_top late 'late register .* follows an earlier-clocked flop' "$TOP"
expect_failure aoa_top clock 'the clock pin u_part2/core_clk is not on core_clk' "$TOP"
expect_failure aoa_top pass 'chain 0 passes u_part1.0 ' "$TOP"
exit $failed
