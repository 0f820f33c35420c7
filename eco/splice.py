#!/usr/bin/env python3
"""Splices the routed ECO nets into the edited DEF and checks that nothing else moved."""
import argparse
import re
import sys

NET_START = re.compile(r"^\s+- (\S+)")


def sections(path):
    """Splits a DEF into the text before NETS, the NETS entries by name, and the rest."""
    lines = open(path).read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        match = NET_START.match(line)
        if match and name is None:
            name = match.group(1)
            entries[name] = []
            order.append(name)
        if name is None:
            raise SystemExit(f"splice: {path}: unparsed line in NETS: {line!r}")
        entries[name].append(line)
        if line.rstrip().endswith(";"):
            name = None
    if name is not None:
        raise SystemExit(f"splice: {path}: net {name} has no end")
    return lines[:start + 1], entries, order, lines[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="final DEF of the release the change starts from")
    parser.add_argument("--edited", required=True, help="DEF after the edit, touched nets without wires")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="touched nets, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    touched = [line.strip() for line in open(args.nets) if line.strip()]
    base_head, base_nets, _, base_tail = sections(args.base)
    head, nets, order, tail = sections(args.edited)
    routed_head, routed_nets, _, routed_tail = sections(args.routed)
    failures = []

    # BEFORE AND AFTER NETS
    # The edit adds and moves no cell, so the components, pins, special nets and the rest
    # read as in the base, but for the count of nets.
    count = lambda text: [re.sub(r"^NETS \d+ ;$", "NETS ;", line) for line in text]
    if count(head) != count(base_head) or tail != base_tail:
        failures.append("the edited DEF differs from the base outside its NETS section")
    if routed_head != head or routed_tail != tail:
        failures.append("the routing session changed the DEF outside its NETS section")

    # NETS
    unknown = [name for name in touched if name not in nets or name not in routed_nets]
    if unknown:
        failures.append(f"touched nets missing from a DEF: {' '.join(unknown)}")
    new = [name for name in order if name not in base_nets]
    gone = [name for name in base_nets if name not in nets]
    if gone:
        failures.append(f"nets of the base missing after the edit: {' '.join(gone)}")
    if any(name not in touched for name in new):
        failures.append("new nets outside the touched list: " + " ".join(n for n in new if n not in touched))
    changed = [name for name in order if name not in touched and nets[name] != base_nets.get(name)]
    if changed:
        failures.append(f"{len(changed)} untouched nets differ from the base, first {changed[0]}")
    unrouted = [name for name in touched if name in routed_nets and "ROUTED" not in " ".join(routed_nets[name])]
    if unrouted:
        failures.append(f"touched nets without wires after routing: {' '.join(unrouted)}")

    if failures:
        for failure in failures:
            print(f"splice: {failure}", file=sys.stderr)
        sys.exit(1)

    with open(args.out, "w") as out:
        out.write("\n".join(head) + "\n")
        for name in order:
            out.write("\n".join(routed_nets[name] if name in touched else nets[name]) + "\n")
        out.write("\n".join(tail))
    with open(args.report, "w") as report:
        report.write(f"nets in the base {len(base_nets)}, after the change {len(order)}, new {len(new)}\n")
        report.write(f"nets rerouted {len(touched)}, nets held as in the base {len(order) - len(touched)}\n")
        for name in touched:
            state = "new" if name in new else "rerouted"
            report.write(f"{state:9s} {name}\n")
    print(f"splice: {len(touched)} nets spliced, {len(order) - len(touched)} held as in the base")


if __name__ == "__main__":
    main()
