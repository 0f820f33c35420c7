#!/usr/bin/env python3
import argparse
import os
import sys

GATE_PIN = ".u_cell/GATE"


# SIGN-OFF TIMING TABLE
# Each 'slack' row holds the check, the slack in ns, the endpoint pin and the startpoint.

def read_corner(path):
    worst = {}
    count = {"max": 0, "min": 0}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                raise ValueError(f"{path}:{number}: slack row with {len(fields)} fields")
            kind, check, slack, endpoint, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
            if not endpoint.endswith(GATE_PIN) or check not in ("setup", "hold"):
                continue
            count[kind] += 1
            if kind not in worst or slack < worst[kind][0]:
                worst[kind] = (slack, endpoint[: -len(GATE_PIN)], start)
    if count["max"] == 0 or count["min"] == 0:
        raise ValueError(f"{path}: no setup or hold check at a clock gate's enable")
    return count["max"], worst


def main():
    parser = argparse.ArgumentParser(description="Worst enable slack at the clock gates, from a sign-off run.")
    parser.add_argument("report", help="sign-off output folder of one level, such as build/signoff/aoa_part")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()
    folder = os.path.join(args.report, "timing", args.mode)
    corners = sorted(os.listdir(folder)) if os.path.isdir(folder) else []
    if not corners:
        print(f"gate_slack: no timing corners in {folder}", file=sys.stderr)
        return 1
    print(f"{'Corner':18}  {'Gates':>5}  {'Setup (ns)':>10}  {'Hold (ns)':>9}  Worst setup gate, from")
    for corner in corners:
        path = os.path.join(folder, corner, "sta.tsv")
        try:
            gates, worst = read_corner(path)
        except (OSError, ValueError) as error:
            print(f"gate_slack: {error}", file=sys.stderr)
            return 1
        setup, hold = worst["max"], worst["min"]
        print(f"{corner:18}  {gates:5}  {setup[0]:+10.3f}  {hold[0]:+9.3f}  {setup[1]}, {setup[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
