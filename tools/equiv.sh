#!/usr/bin/env bash
# Run as: tools/equiv.sh, with the settings below in the environment.
set -euo pipefail

tools=$(cd "$(dirname "$0")" && pwd)
top=$EQUIV_TOP
netlist=$(realpath "$EQUIV_NETLIST")
stages=$(realpath "${EQUIV_STAGES:-$(dirname "$netlist")/stages}")
out=$(realpath -m "$EQUIV_OUT")
clocks=$EQUIV_CLOCKS
threads=${THREADS:-4}
wall=${EQUIV_WALL_S:-3600}

# The checker refuses paths through links and inputs in its working folder, so the
# inputs go one folder below a real working folder.
rm -rf "$out"
mkdir -p "$out/in"

# REFERENCE
# The scan outputs are tied off in the RTL and driven by the chains in the layout, so
# they are left out on both sides. Library cells, the partition's among them, are
# compared at their pins. With EQUIV_GOLDEN set, the reference is that netlist, and
# registers are paired one to one.
lib_args=()
libs=()
for lib in $EQUIV_LIBS; do
    lib_args+=(--lib "$(realpath "$lib")")
    libs+=("$(realpath "$lib")")
done
golden=${EQUIV_GOLDEN:-}
if [ -z "$golden" ]; then
    gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out --threads "$threads" \
        --findings "$out/in/findings.txt" -o "$out/in/ref.v" $EQUIV_FILES > "$out/ref.log" 2>&1 \
        || { tail -n 20 "$out/ref.log"; exit 4; }
fi

# NETLISTS
without_scan_out() {
python3 - "$1" "$2" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = ", ".join(port for port in ports if port != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s*\[[^]]*\])?\s+scan_out;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
if count != 1:
    sys.exit("no scan_out output in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
PYTHON
}
without_scan_out "$netlist" "$out/in/net.v"
if [ -n "$golden" ]; then
    without_scan_out "$(realpath "$golden")" "$out/in/golden.v"
fi

# JOB
quoted() { local item list=""; for item in "$@"; do list+="${list:+, }'$item'"; done; echo "$list"; }
if [ -n "$golden" ]; then
    template=$tools/equiv_netlist_job.yaml
else
    template=$tools/equiv_job.yaml
    cp -r "$stages" "$out/in/stages"
fi
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$(quoted "${libs[@]}")|" \
    -e "s|@CLOCKS@|$(quoted $clocks)|" -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" \
    "$template" > "$out/job.yaml"

# CHECK
# Only exit 0 is a proof. 1 is a difference, 2 no answer within the budget.
cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -v "^Note: \[BASE-00[89]\]" run.log | tail -n 15
echo "equivalence of $top: exit $status"
exit $status
