import argparse
import fnmatch
import sys


def read(path):
    """{(side, kind, port): slack in ns} from a views table or from sign-off's sta.tsv."""
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                side, port_end, slack, end, start = fields[1], fields[3], float(fields[4]), fields[5], fields[6]
                if port_end == "1":
                    key = (side, "output", end)
                elif "/" not in start and start:
                    key = (side, "input", start)
                else:
                    continue
            elif fields[0] in ("max", "min") and len(fields) == 4:
                key, slack = (fields[0], fields[1], fields[2]), float(fields[3])
            else:
                continue
            slacks[key] = min(slack, slacks.get(key, slack))
    if not slacks:
        sys.exit(f"views: no port slack in {path}")
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("views")
parser.add_argument("reference")
parser.add_argument("--margin", type=float, required=True)
parser.add_argument("--label", default="")
parser.add_argument("--skip", action="append", default=[])
parser.add_argument("--wires", help="each input's pin wire delay, which widens that input's margin")
arguments = parser.parse_args()

views = read(arguments.views)
reference = read(arguments.reference)

# PIN WIRES
# A timing view hangs an input's wire from the pin to its first cells on the pin as one
# capacitance, which the driver outside sees unshielded, and times the same wire again
# inside the arc. The view is then later than the flat path by a share of the wire's
# delay, so each input may differ by that delay on top of the margin.
wires = {}
if arguments.wires:
    with open(arguments.wires) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "wire":
                wires[fields[1]] = float(fields[2])
    if not wires:
        sys.exit(f"views: no pin wire in {arguments.wires}")


def margin(key):
    return arguments.margin + (wires.get(key[2], 0.0) if key[1] == "input" else 0.0)

skipped = {key for key in views.keys() | reference.keys() if any(fnmatch.fnmatchcase(key[2], glob) for glob in arguments.skip)}
shared = sorted(views.keys() & reference.keys() - skipped)
failures = []

# GROUPS
# A positive difference is slack that the views show and the reference does not.
print(f"views: {arguments.label}: {len(shared)} port checks compared")
print("side  kind    ports  mean diff  most optimistic        most pessimistic")
for side in ("max", "min"):
    for kind in ("input", "output"):
        keys = [key for key in shared if key[:2] == (side, kind)]
        if not keys:
            continue
        differences = {key: views[key] - reference[key] for key in keys}
        high = max(keys, key=differences.get)
        low = min(keys, key=differences.get)
        print(f"{side:5} {kind:7} {len(keys):5}  {sum(differences.values()) / len(keys):+9.4f}  "
              f"{differences[high]:+8.4f} {high[2]:13} {differences[low]:+8.4f} {low[2]}")
for key in sorted(skipped & views.keys() & reference.keys()):
    print(f"skipped {key[0]} {key[1]} {key[2]}: {views[key]:.4f} against {reference[key]:.4f} ns "
          f"({views[key] - reference[key]:+.4f})")
for key in shared:
    difference = views[key] - reference[key]
    if abs(difference) > margin(key):
        failures.append(f"{key[0]} {key[1]} {key[2]}: {views[key]:.4f} against {reference[key]:.4f} ns "
                        f"({difference:+.4f}, margin {margin(key):.4f})")
if wires:
    widest = max((key for key in shared if key[1] == "input"), key=margin, default=None)
    if widest:
        print(f"views: {arguments.label}: inputs widened by their pin wire, the most {widest[2]} "
              f"to {margin(widest):.4f} ns")

# Every port that the reference times is timed by the views too.
missing = sorted(reference.keys() - views.keys() - skipped)
for key in missing:
    failures.append(f"{key[0]} {key[1]} {key[2]} is timed in {arguments.reference} but not in {arguments.views}")

bound = f"{arguments.margin} ns" + (" and its pin wire's delay" if wires else "")
if failures:
    for failure in failures[:10]:
        print(f"views: FAIL {arguments.label}: {failure}")
    print(f"views: FAIL {arguments.label}: {len(failures)} port checks beyond {bound} or missing")
    sys.exit(1)
print(f"views: PASS {arguments.label}: every port within {bound}")
