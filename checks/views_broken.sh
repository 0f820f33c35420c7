#!/bin/bash
# Each read-back must fail on a broken copy of one good partition view, with its own
# message. BROKEN is a scratch folder; OPENROAD, OPENSTA and KLAYOUT name the tools.
set -u -o pipefail
views=$VIEW_DIR
failed=0

# COPIES
# Each case is a folder of links to the good views, with one file replaced.
broken_copy() {
    rm -rf "$BROKEN/$1" && mkdir -p "$BROKEN/$1/aoa_part"
    ln -s "$(realpath "$views")"/* "$BROKEN/$1/aoa_part/"
    rm "$BROKEN/$1/aoa_part/$2"
    echo "$BROKEN/$1/aoa_part/$2"
}

# A SPEF cut short in mid-line, which the reader either rejects or reads as far as the
# cut, and one cut after half its nets, which still parses.
spef=aoa_part_slow.spef
cut=$(broken_copy spef_cut $spef)
head -c $(($(stat -c %s "$views/$spef") / 2)) "$views/$spef" > "$cut"
half=$(broken_copy spef_half $spef)
nets=$(grep -c '^\*D_NET' "$views/$spef")
awk -v keep=$((nets / 2)) '/^\*D_NET/ { count++ } count > keep { exit } { print }' "$views/$spef" > "$half"

# A LEF without one pin.
lef=$(broken_copy lef aoa_part.lef)
awk '/^  PIN snap_ready$/ { skip = 1 } !skip { print } skip && /^  END snap_ready$/ { skip = 0 }' "$views/aoa_part.lef" > "$lef"

# An SDC that still sources the sign-off helper.
sdc=$(broken_copy sdc aoa_part_func_slow.sdc)
{ echo "source /opt/signoff/sdc.tcl"; cat "$views/aoa_part_func_slow.sdc"; } > "$sdc"

# A GDS without one pin label.
gds=$(broken_copy gds aoa_part.gds)
$KLAYOUT -zz -r checks/views_broken_gds.py -rd gds="$views/aoa_part.gds" -rd out="$gds" -rd label=snap_ready

# A fast view that holds the slow corner's delays.
fast=$(broken_copy corners aoa_part_fast.lib)
cp "$views/aoa_part_slow.lib" "$fast"

# CHECKS
expect_failure() {
    local name=$1 pattern=$2 log=$BROKEN/$1.log
    shift 2
    if "$@" > "$log" 2>&1; then
        echo "views: broken $name passed its check"
        failed=1
    elif ! grep -q -- "$pattern" "$log"; then
        echo "views: broken $name failed without '$pattern', see $log"
        failed=1
    else
        echo "views: broken $name failed, as it must: $(grep -m1 -- "$pattern" "$log")"
    fi
}
run() {
    env VIEW_DIR="$BROKEN/$1/aoa_part" VIEW_WORK="$BROKEN/$1" VIEW_CORNER=slow "${@:2}"
}
expect_failure spef_cut "syntax error\|loaded drivers without parasitics" run spef_cut VIEW_SDC= $OPENSTA -no_splash -exit checks/views_netlist.tcl
expect_failure spef_half "loaded drivers without parasitics" run spef_half VIEW_SDC= $OPENSTA -no_splash -exit checks/views_netlist.tcl
expect_failure lef "snap_ready is not in the LEF" run lef $OPENROAD -no_splash -exit checks/views_abstract.tcl
expect_failure sdc "holds 'source" run sdc VIEW_SDC="$sdc" VIEW_SLACKS="$BROKEN/sdc/ports.tsv" \
    $OPENSTA -no_splash -exit checks/views_netlist.tcl
expect_failure gds "LEF pins without a label" $KLAYOUT -zz -r checks/views_gds.py -rd gds="$gds" \
    -rd lef="$views/aoa_part.lef" -rd top=aoa_part
expect_failure corners "at slow, typical, fast" python3 checks/views_corners.py "$BROKEN/corners/aoa_part/aoa_part_slow.lib" \
    "$BROKEN/corners/aoa_part/aoa_part_typ.lib" "$fast"
exit $failed
