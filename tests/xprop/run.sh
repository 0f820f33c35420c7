#!/usr/bin/env bash
# Four-state reset check of aoa_top's RTL and netlist: tests/xprop/run.sh [rtl] [netlist]
set -euo pipefail
cd "$(dirname "$0")/../.."

views=("$@")
[ ${#views[@]} -gt 0 ] || views=(rtl netlist)
netlist_build=${NETLIST_BUILD:-build}   # holds aoa_part/synth.v and aoa_top/synth.v
netlists=${XPROP_NETLISTS:-$netlist_build/aoa_part/synth.v $netlist_build/aoa_top/synth.v}
rtl=${XPROP_RTL:-}                      # RTL files in place of those that design.json lists
out=${XPROP_BUILD:-build/xprop}
swap=${XPROP_SWAP:-}                    # RTL_FILE=COPY puts a copy in place of one RTL file
threads=4
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

sim=$(tests/tool.sh SIM_RUN SIM_THREADS=$threads)

mkdir -p "$out"
failures=0
for view in "${views[@]}"; do
    files=$out/$view.f
    log=$out/$view.log

    # FILES
    # The SRAMs use the kit's functional models and the cells the kit's models without
    # their timing, so every register starts unknown.
    {
        echo "--timescale 1ns/1ps"
        echo "+define+FUNCTIONAL"
        echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
        case $view in
            rtl)
                if [ -n "$rtl" ]; then
                    printf '%s\n' $rtl
                else
                    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
                fi |
                    while read -r file; do
                        if [ -n "$swap" ] && [ "$file" = "${swap%%=*}" ]; then
                            echo "${swap#*=}"
                        else
                            echo "$file"
                        fi
                    done
                ;;
            netlist)
                printf '%s\n' $netlists
                ;;
            *)
                echo "unknown view $view" >&2
                exit 2
                ;;
        esac
        echo "tests/xprop/tb_xprop.sv"
    } > "$files"

    # RUN
    start=$SECONDS
    if $sim -f "$files" --top tb > "$log" 2>&1 &&
        grep -q "^xprop: pass" "$log"; then
        echo "$view: $(grep '^xprop: pass' "$log") ($((SECONDS - start)) s)"
    else
        grep "^xprop:\|rror" "$log" | head -n 30 || tail -n 20 "$log"
        echo "$view: FAIL ($((SECONDS - start)) s, see $log)"
        failures=$((failures + 1))
    fi
done

[ $failures -eq 0 ] || exit 1
