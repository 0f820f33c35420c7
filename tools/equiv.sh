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
# Spare cells (spare_*) have no partner in a synthesized netlist, and registers paired
# one to one leave their flops unmatched (exit 2). The netlist proof therefore takes off
# the copy each spare cell whose outputs reach nothing but scan data inputs, through
# buffers, delay cells or inverters, and ties those inputs low.
without_unused_spares() {
python3 - "$1" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
instance = re.compile(r"^ *(\w+) +(\\\S+ |[A-Za-z_][\w$]*) *\((.*?)\);\n", re.M | re.S)
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
outputs = {"X", "Y", "Q", "Q_N", "L_LO", "L_HI"}
cells = []
for match in instance.finditer(text):
    if match.group(1) in keywords:
        continue
    pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
    cells.append((match, match.group(1), match.group(2).strip(), pins))
readers = {}
for match, master, name, pins in cells:
    for pin, net in pins.items():
        if pin not in outputs:
            readers.setdefault(net, []).append((master, name, pin, pins))

def scan_only(net, seen):
    if net in seen or net.startswith("scan_out["):
        return True
    seen.add(net)
    for master, name, pin, pins in readers.get(net, []):
        if (name.startswith("spare_") and name not in used) or pin == "SCD":
            continue
        repeater = re.match(r"sg13g2_(buf|dlygate|inv)", master)
        if repeater and pin == "A" and scan_only(pins.get("X", pins.get("Y", "")), seen):
            continue
        return False
    return True

# A spare that an ECO wired into logic is used, and so is every spare that feeds a used
# one (its tie cells, say). Used spares stay and are compared like any other cell.
used = set()
spares = [cell for cell in cells if cell[2].startswith("spare_")]
while True:
    found = {name for match, master, name, pins in spares if name not in used and
             any(pin in outputs and not scan_only(net, set()) for pin, net in pins.items())}
    if not found:
        break
    used |= found
spares = [cell for cell in spares if cell[2] not in used]
nets = set()
for match, master, name, pins in spares:
    for pin, net in pins.items():
        if pin in outputs:
            nets.add(net)
for match, master, name, pins in reversed(spares):
    text = text[:match.start()] + text[match.end():]
text = re.sub(r"\.(\w+)\(([^()]*)\)",
              lambda pin: f".{pin.group(1)}(1'b0)" if pin.group(2).strip() in nets else pin.group(0), text)
open(sys.argv[1], "w").write(text)
print(f"{len(spares)} unused spare cells taken off {sys.argv[1]}, {len(used)} used ones kept")
PYTHON
}
without_scan_out "$netlist" "$out/in/net.v"
if [ -n "$golden" ]; then
    without_scan_out "$(realpath "$golden")" "$out/in/golden.v"
    without_unused_spares "$out/in/net.v" > "$out/spares.log" || exit 4
    cat "$out/spares.log"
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
