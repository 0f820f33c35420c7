#!/usr/bin/env bash
# Scan shift simulation of the stitched netlists: tests/scan/run.sh [aoa_part] [aoa_top]
set -euo pipefail
cd "$(dirname "$0")/../.."

levels=("$@")
[ ${#levels[@]} -gt 0 ] || levels=(aoa_part aoa_top)
flow_build=${FLOW_BUILD:-build}        # holds LEVEL/placed.odb
scan_build=${SCAN_BUILD:-build/scan}
top_final=${SCAN_TOP_FINAL:-}          # a top folder whose final.odb and final.v are shifted as they stand
part_final=${SCAN_PART_FINAL:-}        # the same for the partition, whose netlist the top then takes
dump=${SCAN_DUMP:-0}                   # 1: the shift run writes LEVEL/shift.vcd over the full chains
stitch=${STITCH:-0}                    # 1: stitch a database that was placed without chains
threads=4
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# TOOLS
pnr=$(tests/tool.sh PNR_RUN THREADS=$threads)
sim=$(tests/tool.sh SIM_RUN SIM_THREADS=$threads)
export DONT_USE_CELLS=${DONT_USE_CELLS:-}

failures=0
fail() {
    echo "FAIL: $*"
    failures=$((failures + 1))
}

part_netlist=$scan_build/aoa_part/netlist.v
[ -z "$part_final" ] || part_netlist=$part_final/final.v

# Runs the shift bench on a chain file; the result is the bench's last line.
simulate() {
    local level=$1 chains=$2 log=$3
    shift 3
    local files=$scan_build/$level/files.f
    {
        echo "--timescale 1ns/1ps"
        echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        echo "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        echo "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
        echo "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
        [ "$level" = aoa_top ] && echo "$part_netlist"
        echo "$netlist"
        echo "tests/scan/scan_check.sv"
        echo "tests/scan/tb_${level#aoa_}.sv"
    } > "$files"
    local plusargs=(+chains=$chains "$@")
    [ "$level" = aoa_top ] && plusargs+=(+part_chains=$scan_build/aoa_part/chains.txt)
    $sim -f "$files" --top tb "${plusargs[@]}" > "$log" 2>&1 &&
        grep -q "^scan: pass" "$log"
}

for level in "${levels[@]}"; do
    out=$scan_build/$level
    mkdir -p "$out"

    # NETLIST
    # A final layout is read as it stands and not stitched again from its placement. A
    # metal-only change edits the top's netlist after the flow, and shift power is
    # estimated on the final netlists.
    layout=$flow_build/$level
    final=$part_final
    [ "$level" = aoa_top ] && final=$top_final
    if [ -n "$final" ]; then
        layout=$final
        database=$final/final.odb
        netlist=$final/final.v
        for file in "$database" "$netlist"; do
            [ -s "$file" ] || { fail "$level: $file is missing"; continue 2; }
        done
        echo "$level: chains of $database, shift of $netlist"
    else
        database=$out/stitched.odb
        netlist=$out/netlist.v
        DB=$flow_build/$level/placed.odb OUT=$out STITCH=$stitch \
            $pnr tests/scan/netlist.tcl > "$out/netlist.log" 2>&1 || { tail -n 20 "$out/netlist.log"; exit 1; }
        grep "^scan:" "$out/netlist.log" || true
    fi

    # CHAIN CHECK
    if BLOCK=$level BUILD_DIR=$layout ODB=$database SCAN_CHAIN_FILE=$out/chains.txt \
        $pnr checks/scan_chains.tcl > "$out/check.log" 2>&1; then
        grep -A 100 "^chain " "$out/check.log" | grep -v "^\[INFO"
    else
        grep "VIOLATION\|Error" "$out/check.log" | head -n 20
        fail "$level chain check"
        continue
    fi

    # SHIFT
    dump_args=()
    [ "$dump" = 1 ] && dump_args=(+dump=$out/shift.vcd)
    if simulate "$level" "$out/chains.txt" "$out/sim.log" "${dump_args[@]}"; then
        tail -n 1 "$out/sim.log"
    else
        grep "^scan:\|ERROR\|rror" "$out/sim.log" | head -n 20
        fail "$level shift"
    fi

    # BAD INPUTS
    # The bench must miss a chain whose length is given one flop long.
    awk 'NR == 1 { $2 = $2 + 1 } { print }' "$out/chains.txt" > "$out/chains_long.txt"
    if simulate "$level" "$out/chains_long.txt" "$out/sim_long.log"; then
        fail "$level shift passed against a wrong length"
    else
        echo "$level: shift against a wrong length fails as it must ($(grep -c 'cycle' "$out/sim_long.log") mismatches shown)"
    fi

    # The chain check must refuse a chain with a flop of another chain spliced in.
    if [ "$level" = aoa_top ]; then
        DB=$database OUT=$out $pnr tests/scan/splice.tcl > "$out/splice.log" 2>&1 || { tail -n 20 "$out/splice.log"; exit 1; }
        grep "^splice:" "$out/splice.log"
        if BLOCK=$level BUILD_DIR=$layout ODB=$out/spliced.odb \
            $pnr checks/scan_chains.tcl > "$out/check_spliced.log" 2>&1; then
            fail "$level chain check passed a spliced chain"
        else
            echo "$level: chain check on the spliced chain fails as it must"
            grep "VIOLATION" "$out/check_spliced.log" | head -n 5
        fi
    fi
done

if [ $failures -gt 0 ]; then
    echo "scan: $failures failures"
    exit 1
fi
echo "scan: pass"
