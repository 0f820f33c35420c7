#!/usr/bin/env python3
import argparse
import collections
import csv
import glob
import json
import os
import re
import sys
import textwrap

TOLERANCE = 1e-4
CHECK_TOLERANCE_MW = 0.001
CLASS_ORDER = (
    "flip-flops", "clock gates", "clock tree", "combinational", "SRAMs",
    "other buffers and inverters", "delay cells", "tie cells", "fill and antenna", "partitions",
)


class BreakdownError(Exception):
    pass


# LIBERTY

Cell = collections.namedtuple("Cell", "name pins sequential clock_gate functions macro")

TOKEN = re.compile(r'"(?:[^"\\]|\\[\s\S])*"|\\\n|\n|[{}();:,]|[^\s{}();:,"\\]+|\\')


def liberty_tokens(path):
    """Tokens with their line, and whether a new line (not a continued one) comes before each."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    tokens = []
    line = 1
    fresh = True
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word == "\\\n":
            line += 1
            continue
        if word == "\n":
            line += 1
            fresh = True
            continue
        tokens.append((word, line, fresh))
        fresh = False
        line += word.count("\n")
    return tokens


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


def read_liberty(path, macro):
    """Pins, directions and the kind of each cell. A bus counts as one pin under its own name."""
    tokens = liberty_tokens(path)
    cells = {}
    stack = []
    index = 0
    count = len(tokens)

    def fail(message):
        line = tokens[min(index, count - 1)][1] if tokens else 0
        raise BreakdownError(f"{path}:{line}: {message}")

    while index < count:
        word, line, _ = tokens[index]
        if word == "}":
            if not stack:
                fail("unbalanced '}'")
            group = stack.pop()
            if group["kind"] == "cell":
                cells[group["name"]] = Cell(
                    group["name"], group["pins"], group["sequential"], group["clock_gate"],
                    group["functions"], macro)
            index += 1
            continue
        if word == ";":
            index += 1
            continue
        if index + 1 >= count:
            fail(f"statement cut short at '{word}'")
        following = tokens[index + 1][0]
        if following == ":":
            values = []
            index += 2
            while index < count and tokens[index][0] not in (";", "}") and not tokens[index][2]:
                values.append(tokens[index][0])
                index += 1
            if not values:
                fail(f"attribute {word} has no value")
            attribute(stack, word, unquote(" ".join(values)))
            continue
        if following != "(":
            fail(f"unexpected '{following}' after '{word}'")
        depth = 0
        arguments = []
        index += 1
        while index < count:
            token = tokens[index][0]
            index += 1
            if token == "(":
                depth += 1
                if depth == 1:
                    continue
            elif token == ")":
                depth -= 1
                if depth == 0:
                    break
            arguments.append(token)
        if depth != 0:
            fail(f"unclosed '(' after '{word}'")
        if index < count and tokens[index][0] == "{":
            name = unquote(arguments[0]) if arguments else ""
            stack.append(open_group(stack, word, name))
            index += 1
        continue
    if stack:
        raise BreakdownError(f"{path}: {len(stack)} groups left open at the end")
    return cells


def open_group(stack, kind, name):
    cell = next((group for group in reversed(stack) if group["kind"] == "cell"), None)
    if kind == "cell":
        return {"kind": "cell", "name": name, "pins": {}, "sequential": False,
                "clock_gate": False, "functions": {}}
    if cell is not None and kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
        cell["sequential"] = True
    # Pins of a test_cell group repeat the cell's pins without their clock attribute.
    if cell is not None and kind in ("pin", "bus") and stack[-1] is cell:
        cell["pins"][name] = {"direction": None, "clock": False}
        return {"kind": kind, "name": name, "cell": cell}
    return {"kind": kind, "name": name, "cell": cell}


def attribute(stack, name, value):
    if not stack:
        return
    group = stack[-1]
    if group["kind"] == "cell":
        if name == "clock_gating_integrated_cell":
            group["clock_gate"] = True
        return
    if group["kind"] not in ("pin", "bus"):
        return
    cell = group["cell"]
    if group["name"] not in cell["pins"]:
        return
    pin = cell["pins"][group["name"]]
    if name == "direction":
        pin["direction"] = value
    elif name == "clock" and value == "true":
        pin["clock"] = True
    elif name == "function":
        cell["functions"][group["name"]] = value.replace(" ", "")


# NETLIST

Instance = collections.namedtuple("Instance", "name cell pins")

ESCAPED = re.compile(r"\\(\S+)\s*(\[\d+\])?")
PLAIN = re.compile(r"([A-Za-z_][A-Za-z0-9_$]*)\s*(\[\d+(?::\d+)?\])?")
CONSTANT = re.compile(r"\d*'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+")


def expression_nets(text, where):
    """Nets of a port connection: a net, a bit, a constant or a concatenation of them."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise BreakdownError(f"{where}: unclosed concatenation")
        nets = []
        for part in split_top(text[1:-1], where):
            nets.extend(expression_nets(part, where))
        return nets
    if CONSTANT.fullmatch(text):
        return []
    if text.startswith("\\"):
        match = ESCAPED.fullmatch(text)
    else:
        match = PLAIN.fullmatch(text)
    if not match:
        raise BreakdownError(f"{where}: cannot read connection '{text}'")
    name, bit = match.group(1), match.group(2) or ""
    if ":" in bit:
        high, low = (int(value) for value in bit[1:-1].split(":"))
        step = -1 if high >= low else 1
        return [f"{name}[{value}]" for value in range(high, low + step, step)]
    return [name + bit]


def split_top(text, where):
    parts = []
    depth = 0
    start = 0
    escaped = False
    for position, char in enumerate(text):
        if escaped:
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:position])
            start = position + 1
    if depth != 0:
        raise BreakdownError(f"{where}: unbalanced concatenation")
    parts.append(text[start:])
    return parts


def statements(path):
    """Statements of a flat netlist, with the line each ends on. Escaped names may hold ';'."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    line = 1
    start = 0
    escaped = False
    for position, char in enumerate(text):
        if escaped:
            if char.isspace():
                escaped = False
                if char == "\n":
                    line += 1
            continue
        if char == "\\":
            escaped = True
        elif char == "\n":
            line += 1
        elif char == ";":
            yield text[start:position].strip(), line
            start = position + 1
    rest = text[start:].strip()
    if rest and rest != "endmodule":
        raise BreakdownError(f"{path}:{line}: text after the last statement: {rest[:60]}")


CONNECTION = re.compile(r"\.\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(")


def read_netlist(path):
    module = None
    ports = {}
    instances = {}
    assigns = []
    for text, line in statements(path):
        where = f"{path}:{line}"
        if text.startswith("endmodule"):
            text = text[len("endmodule"):].strip()
            if not text:
                continue
        head = text.split(None, 1)[0] if text else ""
        if head == "module":
            if module is not None:
                raise BreakdownError(f"{where}: more than one module; a flat netlist is expected")
            module = text.split(None, 2)[1].split("(")[0]
            continue
        if head in ("input", "output", "inout"):
            match = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_][\w$]*)", text)
            if not match:
                raise BreakdownError(f"{where}: cannot read port '{text[:60]}'")
            name = match.group(5).lstrip("\\")
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = head
            else:
                ports[name] = head
            continue
        if head == "wire":
            continue
        if head == "assign":
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", text, flags=re.S)
            if not match:
                raise BreakdownError(f"{where}: cannot read '{text[:60]}'")
            assigns.append((expression_nets(match.group(1), where), expression_nets(match.group(2), where)))
            continue
        instance = read_instance(text, where)
        if instance.name in instances:
            raise BreakdownError(f"{where}: instance {instance.name} is declared twice")
        instances[instance.name] = instance
    if module is None:
        raise BreakdownError(f"{path}: no module")
    return module, ports, instances, assigns


def read_instance(text, where):
    match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", text, flags=re.S)
    if not match:
        raise BreakdownError(f"{where}: cannot read '{text[:60]}'")
    cell, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
    pins = {}
    for part in split_top(body, where):
        part = part.strip()
        if not part:
            continue
        connection = CONNECTION.match(part)
        if not connection or not part.endswith(")"):
            raise BreakdownError(f"{where}: cannot read connection '{part[:60]}' of {name}")
        pins[connection.group(1)] = expression_nets(part[connection.end():-1], where)
    return Instance(name, cell, pins)


# CLOCK TREE

def clock_tree(ports, instances, assigns, cells):
    """Cells whose output reaches only clock pins, directly or through other clock tree cells.

    Candidates are the single-output combinational cells reached from an input port or a
    clock gate's output through other candidates. A candidate is dropped when its output
    net reaches a pin that is not a clock pin, a cell that is not in the tree, a port or an
    assign, until none is left to drop. A candidate whose output drives nothing stays, so
    a leaf buffer that the flow left without loads counts with its tree.
    """
    loads = collections.defaultdict(list)
    for instance in instances.values():
        cell = cells[instance.cell]
        for pin, nets in instance.pins.items():
            if cell.pins[pin]["direction"] != "output":
                for net in nets:
                    loads[net].append((instance.name, pin))
    outside = {name for name, direction in ports.items() if direction != "input"}
    for left, right in assigns:
        outside.update(left)
        outside.update(right)

    output_net = {}
    for instance in instances.values():
        cell = cells[instance.cell]
        outputs = [pin for pin, data in cell.pins.items() if data["direction"] == "output"]
        if cell.macro or cell.sequential or cell.clock_gate or len(outputs) != 1:
            continue
        if cell.functions.get(outputs[0], "") in ("0", "1"):
            continue
        nets = instance.pins.get(outputs[0], [])
        if len(nets) == 1:
            output_net[instance.name] = nets[0]

    roots = [name for name, direction in ports.items() if direction == "input"]
    for instance in instances.values():
        cell = cells[instance.cell]
        if cell.clock_gate:
            roots += [net for pin, nets in instance.pins.items()
                      if cell.pins[pin]["direction"] == "output" for net in nets]
    tree = set()
    pending = list(roots)
    seen = set(pending)
    while pending:
        net = pending.pop()
        for load, _ in loads[net]:
            if load in output_net and load not in tree:
                tree.add(load)
                if output_net[load] not in seen:
                    seen.add(output_net[load])
                    pending.append(output_net[load])

    changed = True
    while changed:
        changed = False
        for name in list(tree):
            net = output_net[name]
            if net in outside or not all(
                    cells[instances[load].cell].pins[pin]["clock"] or load in tree for load, pin in loads[net]):
                tree.discard(name)
                changed = True
    return tree


# CLASSES AND UNITS

def cell_class(instance, cell, tree, partitions):
    if instance.cell in partitions:
        return "partitions"
    if cell.macro:
        return "SRAMs"
    if cell.clock_gate:
        return "clock gates"
    if cell.sequential:
        return "flip-flops"
    if instance.name in tree:
        return "clock tree"
    outputs = [pin for pin, data in cell.pins.items() if data["direction"] == "output"]
    if not outputs:
        return "fill and antenna"
    functions = [cell.functions.get(pin, "") for pin in outputs]
    if all(function in ("0", "1") for function in functions):
        return "tie cells"
    inputs = [pin for pin, data in cell.pins.items() if data["direction"] == "input"]
    if len(outputs) == 1 and len(inputs) == 1:
        function = functions[0]
        if function in (inputs[0], f"!{inputs[0]}", f"({inputs[0]})", f"!({inputs[0]})", f"{inputs[0]}'"):
            return "delay cells" if "dly" in instance.cell else "other buffers and inverters"
    return "combinational"


def unit_of(name):
    """Hierarchical prefix up to the first 'u_' instance, or None for a cell with no hierarchy."""
    parts = re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)
    if len(parts) < 2:
        return None
    for position, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:position + 1])
    return parts[0]


def flow_kind(name):
    kind = re.sub(r"\d+", "N", name)
    if kind == "_N_":
        return "level's own module"
    return re.sub(r"(_?N)+(_|$).*", "*", kind, count=1) if "N" in kind else kind


def attribute_flow_cells(ports, instances, assigns, cells, tree):
    """Unit of each flow-inserted cell outside the clock tree, where one unit alone drives
    its inputs and takes its outputs, through other flow-inserted cells. A cell that joins
    two units, or a unit and a port, keeps no unit."""
    drivers = {}
    loads = collections.defaultdict(list)
    for instance in instances.values():
        cell = cells[instance.cell]
        for pin, nets in instance.pins.items():
            for net in nets:
                if cell.pins[pin]["direction"] == "output":
                    drivers[net] = instance.name
                else:
                    loads[net].append(instance.name)
    outside = set(ports)
    for left, right in assigns:
        outside.update(left)
        outside.update(right)

    def nets_of(name, outputs):
        cell = cells[instances[name].cell]
        return [net for pin, nets in instances[name].pins.items()
                if (cell.pins[pin]["direction"] == "output") == outputs for net in nets]

    def reach(start, forward):
        found = set()
        seen = {start}
        pending = [start]
        while pending and len(found) < 2:
            name = pending.pop()
            for net in nets_of(name, forward):
                if net in outside:
                    found.add(None)
                neighbours = loads[net] if forward else [drivers[net]] if net in drivers else []
                for other in neighbours:
                    unit = unit_of(other)
                    if unit is not None:
                        found.add(unit)
                    elif other not in seen and other not in tree:
                        seen.add(other)
                        pending.append(other)
        return found

    owners = {}
    for name, instance in instances.items():
        cell = cells[instance.cell]
        if unit_of(name) is not None or name in tree or cell.sequential or cell.clock_gate or cell.macro:
            continue
        found = reach(name, True) | reach(name, False)
        if len(found) == 1 and None not in found:
            owners[name] = found.pop()
    return owners


# POWER TABLE

def read_instances_tsv(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    with open(path) as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            raise BreakdownError(f"{path}:1: header is not {' '.join(header)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise BreakdownError(f"{path}:{number}: a power figure is not a number")
            if any(value != value for value in values):
                raise BreakdownError(f"{path}:{number}: a power figure is not a number")
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise BreakdownError(f"{path}:{number}: total_w is not the sum of its parts")
            if fields[0] in rows:
                raise BreakdownError(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], values[3])
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
        figures = report["figures"]
        for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
            float(figures[key])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise BreakdownError(f"{path}: not a sign-off report with power figures ({error})")
    return report


def level_breakdown(name, folder, netlist_path, liberty, partition_power):
    report = read_report(os.path.join(folder, "report.json"))
    rows = read_instances_tsv(os.path.join(folder, "power", "instances.tsv"))
    cells = {}
    for path, macro in liberty:
        for cell in read_liberty(path, macro).values():
            cells.setdefault(cell.name, cell)
    module, ports, instances, assigns = read_netlist(netlist_path)

    # The netlist leaves out fill cells. Any other cell of the power table must be in it.
    for instance, (cell, _) in rows.items():
        if instance in instances:
            continue
        if cell not in cells:
            raise BreakdownError(f"{name}: no Liberty cell {cell} ({instance})")
        if any(pin["direction"] == "output" for pin in cells[cell].pins.values()):
            raise BreakdownError(f"{name}: {instance} ({cell}) is in the power table and not in the netlist")
        instances[instance] = Instance(instance, cell, {})
    extra = sorted(set(instances) - set(rows))
    if extra:
        raise BreakdownError(f"{name}: {len(extra)} netlist instances have no power (first: {extra[0]})")
    for instance in instances.values():
        if rows[instance.name][0] != instance.cell:
            raise BreakdownError(f"{name}: {instance.name} is {instance.cell} in the netlist and {rows[instance.name][0]} in the power table")
        if instance.cell not in cells:
            raise BreakdownError(f"{name}: no Liberty cell {instance.cell} ({instance.name})")
        for pin in instance.pins:
            if pin not in cells[instance.cell].pins or cells[instance.cell].pins[pin]["direction"] is None:
                raise BreakdownError(f"{name}: {instance.cell} has no pin {pin} with a direction ({instance.name})")

    tree = clock_tree(ports, instances, assigns, cells)
    owners = attribute_flow_cells(ports, instances, assigns, cells, tree)
    classes = collections.OrderedDict((key, {"count": 0, "mw": 0.0}) for key in CLASS_ORDER)
    srams = collections.defaultdict(float)
    tree_kinds = collections.Counter()
    units = collections.defaultdict(lambda: {"flops": 0, "gates": 0, "cells": 0, "mw": 0.0, "attributed_mw": 0.0})
    flow = collections.defaultdict(lambda: {"cells": 0, "flops": 0, "gates": 0, "mw": 0.0, "attributed_mw": 0.0})
    parts = []
    spare_flops = 0
    for instance in sorted(instances.values(), key=lambda item: item.name):
        mw = rows[instance.name][1] * 1e3
        kind = cell_class(instance, cells[instance.cell], tree, partition_power)
        if kind == "partitions":
            mw = partition_power[instance.cell]
            parts.append(instance.name)
        classes[kind]["count"] += 1
        classes[kind]["mw"] += mw
        if kind == "SRAMs":
            srams[instance.name] += mw
        if kind == "flip-flops" and instance.name.startswith("spare_"):
            spare_flops += 1
        if kind == "clock tree":
            tree_kinds[flow_kind(instance.name) if unit_of(instance.name) is None else "in units"] += 1
        unit = instance.name if kind == "partitions" else unit_of(instance.name)
        if unit is None and re.fullmatch(r"_\d+_", instance.name):
            unit = f"{module} (own logic)"
        entry = flow[flow_kind(instance.name)] if unit is None else units[unit]
        entry["cells"] += 1
        entry["flops"] += kind == "flip-flops"
        entry["gates"] += kind == "clock gates"
        entry["mw"] += mw
        if instance.name in owners:
            units[owners[instance.name]]["attributed_mw"] += mw
            entry["attributed_mw"] += mw

    figures = report["figures"]
    total = sum(entry["mw"] for entry in classes.values())
    expected = float(figures["power_mw"])
    checks = [("total", total, expected)]
    own_macros = classes["SRAMs"]["mw"] + classes["partitions"]["mw"]
    checks += [
        ("clock", classes["clock tree"]["mw"] + classes["clock gates"]["mw"], float(figures["clock_power_mw"])),
        ("sequential", classes["flip-flops"]["mw"], float(figures["sequential_power_mw"])),
        ("macro", own_macros, float(figures["macro_power_mw"])),
        ("combinational", sum(classes[key]["mw"] for key in (
            "combinational", "other buffers and inverters", "delay cells", "tie cells", "fill and antenna")),
         float(figures["combinational_power_mw"])),
    ]
    return {
        "level": name,
        "design": report.get("name", name),
        "top": module,
        "workload_ns": figures.get("workload_ns"),
        "power_mw": expected,
        "total_mw": total,
        "classes": classes,
        "srams": dict(srams),
        "clock_tree_kinds": dict(tree_kinds),
        "spare_flops": spare_flops,
        "partitions": parts,
        "units": dict(units),
        "flow": dict(flow),
        "checks": checks,
    }


def judge(result):
    failures = []
    for name, ours, theirs in result["checks"]:
        if name == "total":
            bad = abs(ours - theirs) > TOLERANCE * abs(theirs)
        else:
            bad = abs(ours - theirs) > max(CHECK_TOLERANCE_MW, TOLERANCE * abs(theirs))
        if bad:
            failures.append(f"{result['level']}: {name} power {ours:.4f} mW, the report says {theirs:.4f} mW")
    return failures


# OUTPUT

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def mw(value):
    return f"{value:.2f}" if value >= 0.005 or value == 0 else f"{value:.4f}"


def class_rows(result):
    classes = result["classes"]
    gated_units = ", ".join(f"{unit} {entry['gates']}" for unit, entry in sorted(result["units"].items()) if entry["gates"])
    rows = []
    for key in CLASS_ORDER:
        entry = classes[key]
        if entry["count"] == 0 and key not in ("flip-flops", "clock gates", "clock tree", "combinational"):
            continue
        note = ""
        if key == "flip-flops":
            note = f"{result['spare_flops']} of them spare flops"
        elif key == "SRAMs":
            note = ", ".join(f"{name.split('.')[0]} {mw(value)}" for name, value in sorted(result["srams"].items()))
        elif key == "partitions":
            note = "each at its own run's power_mw"
        elif key == "clock gates":
            note = gated_units
        elif key == "clock tree":
            note = ", ".join(f"{count:,} {kind}" for kind, count in sorted(
                result["clock_tree_kinds"].items(), key=lambda item: -item[1]))
        elif key == "delay cells":
            note = "buffers of the kit's delay kind"
        rows.append((key.capitalize() if key != "SRAMs" else key, f"{entry['count']:,}", mw(entry["mw"]), note))
    rows.append(("Total", "", mw(result["total_mw"]), f"report.json power_mw {result['power_mw']:.4f}"))
    return rows


def unit_rows(result):
    rows = []
    for unit, entry in sorted(result["units"].items(), key=lambda item: -item[1]["mw"]):
        rows.append((f"``{unit}``", f"{entry['flops']:,}", f"{entry['gates']}", mw(entry["mw"]),
                     mw(entry["mw"] + entry["attributed_mw"])))
    for kind, entry in sorted(result["flow"].items(), key=lambda item: -item[1]["mw"]):
        if entry["mw"] < 0.0005 and entry["flops"] == 0:
            continue
        rows.append((f"flow-inserted ``{kind}``", f"{entry['flops']:,}", f"{entry['gates']}", mw(entry["mw"]),
                     mw(entry["mw"] - entry["attributed_mw"])))
    return rows


def write_rst(path, results, run, notes):
    lines = [f".. Generated by scripts/power_breakdown.py from {run}. Do not edit by hand.", ""]
    title = "Power by class and unit"
    lines += [title, "=" * len(title), ""]
    paragraphs = [
        f"The figures are sign-off's power of each instance at the typical corner on the "
        f"workload's activity, from {run}. A partition counts at the power of its own run.",
        "A cell belongs to the clock tree when it is a single-output combinational cell reached "
        "from a port or a clock gate's output, and its output reaches only clock pins, directly "
        "or through other clock tree cells. A leaf buffer that the flow left without loads stays "
        "in its tree. Clock gates and the clock tree make up sign-off's clock power, and every "
        "level is held to that figure and to the sequential, combinational and macro figures of "
        "its report.",
        "Units are the hierarchical name up to its first ``u_`` instance. Cells without hierarchy "
        "are listed by the pattern of their flow-inserted names, and the level's own cells under "
        "its module. The column \"mW by net\" adds to a unit the flow-inserted cells outside the "
        "clock tree whose inputs come only from that unit and whose outputs reach only that unit, "
        "through other flow-inserted cells. For a flow-inserted pattern it gives the power that "
        "stays unattributed.",
    ]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 90) + [""]
    for result in results:
        heading = f"{result['design']} ({result['top']})"
        lines += [heading, "-" * len(heading), ""]
        lines += ["By class", "~" * len("By class"), ""]
        lines += table(("Class", "Cells", "mW", "Note"), class_rows(result)) + [""]
        lines += ["By unit", "~" * len("By unit"), ""]
        lines += table(("Unit", "Flops", "Gates", "mW by name", "mW by net"), unit_rows(result)) + [""]
        lines += ["Against report.json", "~" * len("Against report.json"), ""]
        lines += table(("Figure", "Breakdown (mW)", "report.json (mW)"), [
            (f"{name}_power_mw" if name != "total" else "power_mw", f"{ours:.4f}", f"{theirs:.4f}")
            for name, ours, theirs in result["checks"]]) + [""]
    if notes:
        with open(notes) as handle:
            lines += [handle.read().rstrip(), ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_figures(path, results):
    if path.endswith(".json"):
        with open(path, "w") as handle:
            json.dump(results, handle, indent=1, sort_keys=True)
            handle.write("\n")
        return
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(("level", "kind", "name", "cells", "flops", "mw"))
        for result in results:
            for key, entry in result["classes"].items():
                writer.writerow((result["level"], "class", key, entry["count"], "", f"{entry['mw']:.6f}"))
            for name, value in sorted(result["srams"].items()):
                writer.writerow((result["level"], "sram", name, 1, "", f"{value:.6f}"))
            for unit, entry in sorted(result["units"].items()):
                writer.writerow((result["level"], "unit", unit, entry["cells"], entry["flops"], f"{entry['mw']:.6f}"))
                writer.writerow((result["level"], "unit by net", unit, "", "", f"{entry['mw'] + entry['attributed_mw']:.6f}"))
            for kind, entry in sorted(result["flow"].items()):
                writer.writerow((result["level"], "flow", kind, entry["cells"], entry["flops"], f"{entry['mw']:.6f}"))
            writer.writerow((result["level"], "total", "power_mw", "", "", f"{result['total_mw']:.6f}"))


def main():
    parser = argparse.ArgumentParser(description="Power of a signed-off level by class and by unit.")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FOLDER",
                        help="sign-off output folder of a level (report.json, power/, layout/final.v); "
                             "partitions first, since a top takes their power_mw")
    parser.add_argument("--netlist", action="append", default=[], metavar="NAME=FILE",
                        help="netlist of a level, default FOLDER/layout/final.v")
    parser.add_argument("--stdcells", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--run", default="the given sign-off run", help="the run, as the document names it")
    parser.add_argument("--notes", help="reStructuredText appended to the document")
    parser.add_argument("--rst", help="document to write")
    parser.add_argument("--figures", help="CSV or JSON (by extension) of the same figures")
    args = parser.parse_args()

    netlists = dict(item.split("=", 1) for item in args.netlist)
    results = []
    partition_power = {}
    failures = []
    try:
        for item in args.level:
            if "=" not in item:
                raise BreakdownError(f"--level {item}: NAME=FOLDER expected")
            name, folder = item.split("=", 1)
            macros = sorted(glob.glob(os.path.join(folder, "power", "macro*.lib")))
            liberty = [(args.stdcells, False)] + [(path, True) for path in macros]
            netlist = netlists.get(name, os.path.join(folder, "layout", "final.v"))
            result = level_breakdown(name, folder, netlist, liberty, partition_power)
            partition_power[result["top"]] = result["power_mw"]
            results.append(result)
            failures += judge(result)
            for check, ours, theirs in result["checks"]:
                print(f"{name}: {check} {ours:.4f} mW, report {theirs:.4f} mW")
    except (BreakdownError, OSError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1

    if args.rst:
        write_rst(args.rst, results, args.run, args.notes)
    if args.figures:
        write_figures(args.figures, results)
    for failure in failures:
        print(f"power_breakdown: {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
