import argparse
import collections
import itertools
import re
import sys

PREFIX = "u_apb_regs."
WRITE = PREFIX + "access_write"
WRITE_BITS = {PREFIX + "access_wdata[0]": "late", PREFIX + "access_wdata[16]": "link"}
REPEATER = re.compile(r"^sg13g2_(buf|inv)_\d+$")


# Output pins of each cell, and their functions in Python's syntax.
def liberty_outputs(path):
    outputs = collections.defaultdict(set)
    functions = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        if cell and pin and re.match(r'\s*direction\s*:\s*"?output', line):
            outputs[cell].add(pin)
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if cell and pin and match:
            text = match.group(1)
            for old, new in (("!", " not "), ("*", " and "), ("+", " or "), ("^", " != ")):
                text = text.replace(old, new)
            functions[(cell, pin)] = text
    return outputs, functions


def plain(name):
    return name.strip().lstrip("\\").replace("\\[", "[").replace("\\]", "]")


class Netlist:
    def __init__(self, path, outputs, functions):
        text = open(path).read()
        body = text[text.index(");", text.index("module")) + 2:]
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.outputs = outputs
        self.functions = functions
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
        for match in pattern.finditer(body):
            kind, name, connections = match.group(1), plain(match.group(2)), match.group(3)
            if kind in ("wire", "input", "output", "assign"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
                if pin.group(2).strip():
                    pins[pin.group(1)] = plain(pin.group(2))
            self.cells[name] = (kind, pins)
            for pin, net in pins.items():
                if pin in outputs.get(kind, ()):
                    self.driver[net] = name
                else:
                    self.loads[net].append((name, pin))

    def is_register(self, name):
        kind = self.cells[name][0]
        return kind not in self.outputs or "df" in kind or kind.startswith("RM_")

    def output(self, name):
        kind, pins = self.cells[name]
        nets = [pins[pin] for pin in sorted(self.outputs.get(kind, ())) if pin in pins]
        return nets[0] if nets else None

    def register_q(self, prefix):
        for name, (kind, pins) in self.cells.items():
            if name.startswith(prefix + "$") and self.is_register(name):
                return pins["Q"]
        sys.exit("no register " + prefix)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    arguments = parser.parse_args()
    netlist = Netlist(arguments.netlist, *liberty_outputs(arguments.liberty))

    errors = {name for name in netlist.cells if netlist.is_register(name)
              and re.match(re.escape(PREFIX) + r"l(ate|ink)_errors\[\d+\]\$", name)}
    if len(errors) != 32:
        sys.exit(f"{len(errors)} ERRORS registers, not 32")
    half_of = {name: ("late" if "late_errors" in name else "link") for name in errors}

    # ERRORS registers reached from a net, None when it reaches anything else.
    reached = {}

    def reach(net):
        if net in reached:
            return reached[net]
        reached[net] = frozenset()
        found = set()
        for name, _ in netlist.loads[net]:
            if netlist.is_register(name):
                if name not in errors:
                    reached[net] = None
                    return None
                found.add(name)
                continue
            below = netlist.output(name)
            if below is None:
                continue
            further = reach(below)
            if further is None:
                reached[net] = None
                return None
            found |= further
        reached[net] = frozenset(found)
        return reached[net]

    # Forward cone of access_write, and where it first feeds ERRORS alone.
    write_nets = set()
    pending = [netlist.register_q(WRITE)]
    while pending:
        net = pending.pop()
        if net in write_nets:
            continue
        write_nets.add(net)
        for name, _ in netlist.loads[net]:
            if not netlist.is_register(name) and netlist.output(name):
                pending.append(netlist.output(name))
    roots = []
    for net in sorted(write_nets):
        if not reach(net) or net not in netlist.driver:
            continue
        kind, pins = netlist.cells[netlist.driver[net]]
        inputs = [value for pin, value in pins.items() if pin not in netlist.outputs[kind]]
        if any(value in write_nets and reach(value) is None for value in inputs):
            roots.append(net)
    if not roots:
        sys.exit("no clear root")

    # Value of a net with access_write at 0 and every other register free: 0, 1 or None.
    write_q = netlist.register_q(WRITE)
    idle = {}

    def idle_value(net):
        if net == write_q:
            return 0
        if net in idle:
            return idle[net]
        idle[net] = None
        name = netlist.driver.get(net)
        if name is None or netlist.is_register(name):
            return None
        kind, pins = netlist.cells[name]
        pin = [pin for pin, value in pins.items() if value == net][0]
        inputs = {other: idle_value(value) for other, value in pins.items() if other not in netlist.outputs[kind]}
        free = [other for other, value in inputs.items() if value is None]
        results = set()
        for values in itertools.product((False, True), repeat=len(free)):
            assignment = {other: bool(value) for other, value in inputs.items() if value is not None}
            assignment.update(zip(free, values))
            results.add(bool(eval(netlist.functions[(kind, pin)], {}, assignment)))
        idle[net] = int(results.pop()) if len(results) == 1 else None
        return idle[net]

    write_bits = {netlist.register_q(name): half for name, half in WRITE_BITS.items()}
    counts = collections.Counter()
    kinds = collections.Counter()

    def walk(net, level, depth):
        for name, pin in sorted(netlist.loads[net]):
            kind, pins = netlist.cells[name]
            below = netlist.output(name)
            if below is None:
                continue
            bits = [write_bits[value] for value in pins.values() if value in write_bits]
            if REPEATER.match(kind) or bits:
                if kind.startswith("sg13g2_inv_") or kind.startswith("sg13g2_nand") or kind.startswith("sg13g2_nor"):
                    next_level = "low" if level == "high" else "high"
                else:
                    next_level = level
                extra = f" with write bit of {bits[0]}" if bits else ""
                print(f"{'  ' * depth}{kind} {name}.{pin}{extra} -> {below} "
                      f"(active {next_level}, {len(netlist.loads[below])} loads)")
                kinds[kind] += 1
                walk(below, next_level, depth + 1)
                continue
            halves = {half_of[register] for register in reach(below)}
            half = halves.pop() if len(halves) == 1 else "both"
            counts[(half, level)] += 1
            print(f"{'  ' * depth}load {kind} {name}.{pin} ({half}, active {level})")

    for root in roots:
        driver = netlist.driver[root]
        value = idle_value(root)
        if value is None:
            sys.exit(f"{root} is not held by access_write = 0")
        level = "high" if value == 0 else "low"
        print(f"root {root}, driven by {netlist.cells[driver][0]} {driver}, active {level}, "
              f"{len(netlist.loads[root])} loads, reaches {len(reach(root))} ERRORS registers")
        walk(root, level, 1)
    print("tree cells: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    print("load pins: " + ", ".join(f"{half} active {level} {count}"
                                    for (half, level), count in sorted(counts.items())))


if __name__ == "__main__":
    main()
