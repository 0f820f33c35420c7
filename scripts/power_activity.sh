#!/usr/bin/env bash
# Workload run of a layout's netlist, dumping its nets: scripts/power_activity.sh LEVEL OUT [PART_NETLIST]
set -euo pipefail
cd "$(dirname "$0")/.."

level=$1
out=$2
part_netlist=${3:-}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# BENCH AND RUN
case $level in
    aoa_part) design=designs/aoa_part.json run=+case=workload ;;
    aoa_top) design=design.json run=+test=workload ;;
    *) echo "power: no bench for $level" >&2; exit 2 ;;
esac
read -r top period < <(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(d["bench"]["top"], d["clocks"][0]["period_ns"])' "$design")
mapfile -t bench_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
python3 -c 'import json, sys; sys.exit(sys.argv[2] not in json.load(open(sys.argv[1]))["bench"]["plusargs"])' "$design" "$run" ||
    { echo "power: $design has no run $run" >&2; exit 2; }

# FILES
# The nets are dumped one level below the bench, so every cell pin takes the value of its net.
{
    echo "--timescale 1ns/1ps"
    echo "+define+FUNCTIONAL"
    echo "+define+POWER_SCOPE=$top.dut"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    echo "rtl/aoa_pkg.sv"
    [ -n "$part_netlist" ] && echo "$part_netlist"
    echo "$out/netlist.v"
    printf '%s\n' "${bench_files[@]}"
    echo "scripts/power_dump.sv"
} > "$out/files.f"

# RUN
sim=$(tests/tool.sh SIM_RUN SIM_THREADS=4)
start=$SECONDS
rm -f "$out/activity.vcd"
# shellcheck disable=SC2086
if ! $sim -f "$out/files.f" --top "$top" --top power_dump $run +period_ns=$period \
    +power_vcd="$out/activity.vcd" > "$out/sim.log" 2>&1; then
    tail -n 20 "$out/sim.log"
    echo "power: simulation failed, see $out/sim.log"
    exit 1
fi
if ! grep -qx "BENCH PASS" "$out/sim.log" || grep -q "BENCH FAIL" "$out/sim.log"; then
    grep -m 5 -E 'MISMATCH|BENCH FAIL|rror' "$out/sim.log" || tail -n 10 "$out/sim.log"
    echo "power: the workload did not pass, see $out/sim.log"
    exit 1
fi
[ -s "$out/activity.vcd" ] || { echo "power: no dump in $out"; exit 1; }
echo "power: $level $run on $out/netlist.v in $((SECONDS - start)) s, $(du -h "$out/activity.vcd" | cut -f 1) of dump"
