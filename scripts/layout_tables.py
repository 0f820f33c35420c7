#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

LEVELS = ("aoa_part", "aoa_top")
CORNERS = ("slow", "fast")
OFFSET_WINDOW = 0.15
SCRIPT = "scripts/layout_tables.py"
EDGES = ("north", "east", "south", "west")


class TableError(Exception):
    pass


# LAYOUT READERS

Pin = collections.namedtuple("Pin", "name direction use shapes")


def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def read_def(path):
    """Die, pins and offset cells of a DEF. NETS, which follow, are not read."""
    die = None
    design = None
    scale = None
    pins = {}
    cells = []
    section = None
    block = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("DESIGN "):
                    design = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    scale = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    die = tuple(numbers[:4])
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("PINS "):
                    section = "pins"
                elif text.startswith("NETS ") or text.startswith("SPECIALNETS "):
                    if pins:
                        break
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END PINS"):
                section = None
                continue
            if section == "components":
                match = re.match(r"- (skew_\S+) (\S+)", text)
                if match:
                    cells.append((match.group(1), match.group(2)))
            elif section == "pins":
                block.append(text)
                if text.endswith(";"):
                    pin = parse_def_pin(" ".join(block))
                    pins[pin.name] = pin
                    block = []
    if design is None or die is None or scale is None or not pins:
        raise TableError(f"{path}: no design, die area, units or pins")
    return design, scale, die, pins, cells


def parse_def_pin(text):
    name = text.split()[1]
    direction = re.search(r"\+ DIRECTION (\S+)", text)
    use = re.search(r"\+ USE (\S+)", text)
    shapes = []
    for port in text.split("+ PORT")[1:]:
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if not place:
            raise TableError(f"pin {name} has a port without a location")
        origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            x0, y0, x1, y1 = (int(value) for value in box)
            corners = [orient(x0, y0, orientation), orient(x1, y1, orientation)]
            xs = [origin_x + corner[0] for corner in corners]
            ys = [origin_y + corner[1] for corner in corners]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    if not shapes:
        raise TableError(f"pin {name} has no shape")
    return Pin(name, direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", shapes)


def read_lef(path, macro, scale):
    """Size and pins of one macro of a LEF, in the DEF's units."""
    pins = {}
    size = None
    inside = False
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            text = line.split("#")[0].strip()
            if text == f"MACRO {macro}":
                inside = True
                continue
            if not inside:
                continue
            if text == f"END {macro}":
                break
            if text.startswith("SIZE "):
                numbers = re.findall(r"[-\d.]+", text)
                size = (0, 0, round(float(numbers[0]) * scale), round(float(numbers[1]) * scale))
            elif text.startswith("PIN "):
                pin = {"name": text.split()[1], "direction": "", "use": "SIGNAL", "shapes": []}
            elif pin is not None and text.startswith("DIRECTION "):
                pin["direction"] = text.split()[1]
            elif pin is not None and text.startswith("USE "):
                pin["use"] = text.split()[1]
            elif pin is not None and text.startswith("LAYER "):
                layer = text.split()[1]
            elif pin is not None and text.startswith("RECT "):
                x0, y0, x1, y1 = (round(float(value) * scale) for value in text.split()[1:5])
                pin["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif pin is not None and text == f"END {pin['name']}":
                pins[pin["name"]] = Pin(pin["name"], pin["direction"], pin["use"], pin["shapes"])
                pin = None
    if size is None or not pins:
        raise TableError(f"{path}: no macro {macro} with a size and pins")
    return size, pins


def read_figures(path, design, stage):
    figures = {"offset": [], "member": collections.defaultdict(list), "clock": [], "trunk": [], "flat": [],
               "port_flat": [], "parasitics": {},
               "scan_enable": None}
    ended = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "offset":
                group, corner, count = fields[1], fields[2], int(fields[3])
                low, high, intended = (float(value) for value in fields[4:7])
                figures["offset"].append((group, corner, count, low, high, intended))
            elif kind == "member":
                figures["member"][fields[1]].append(fields[2])
            elif kind == "clock":
                name, corner, count = fields[1], fields[2], int(fields[3])
                earliest, latest, mean = float(fields[4]), float(fields[5]), float(fields[6])
                figures["clock"].append((name, corner, count, earliest, latest, mean))
            elif kind == "trunk":
                figures["trunk"].append((fields[1], fields[2], float(fields[3])))
            elif kind == "flat":
                figures["flat"].append((fields[1], fields[2], int(fields[3]), float(fields[4]), float(fields[5])))
            elif kind == "port_flat":
                figures["port_flat"].append((fields[1], int(fields[2]), float(fields[3]), float(fields[4]),
                                             float(fields[5])))
            elif kind == "scan_enable":
                figures["scan_enable"] = tuple(int(value) for value in fields[1:4])
            elif kind == "parasitics":
                figures["parasitics"][fields[1]] = fields[2]
            elif kind == "end":
                ended = fields[1:] == [design, stage]
            else:
                raise TableError(f"{path}: unknown line: {line.strip()}")
    if not ended:
        raise TableError(f"{path}: not closed by 'end {design} {stage}'")
    if (set(figures["parasitics"]) != set(CORNERS) or not figures["offset"] or not figures["clock"]
            or figures["scan_enable"] is None):
        raise TableError(f"{path}: parasitics, offsets, clocks or scan enable missing")
    return figures


def read_scan_check(path):
    """The chain check's table, and the violations that it printed."""
    chains = {}
    violations = []
    summary = None
    in_table = False
    with open(path) as handle:
        for line in handle:
            text = line.rstrip("\n")
            if text.startswith("chain domain"):
                in_table = True
                continue
            if text.startswith("VIOLATION: "):
                violations.append(text[len("VIOLATION: "):])
                in_table = False
                continue
            if text.startswith("scan chains: "):
                summary = text
                continue
            if in_table:
                match = re.match(r"^(\d+)\s+(\S+)\s+(\d+)\s+(yes|no)\s+(yes|no)\s*(\S*)$", text)
                if match:
                    passes = [tuple(item.rsplit(".", 1)) for item in match.group(6).split(",") if item]
                    chains[int(match.group(1))] = {
                        "domain": match.group(2), "length": int(match.group(3)),
                        "crosses": match.group(4), "sync_end": match.group(5), "passes": passes}
                else:
                    in_table = False
    if summary is None or not chains:
        raise TableError(f"{path}: the chain check did not run to its summary")
    return chains, violations, summary


def read_scan_settings(level):
    """Chains by clock as the flow's setup names them."""
    text = pathlib.Path(f"flow/{level}/setup.tcl").read_text()
    match = re.search(r"^set scan_chains \{(.*)\}\s*$", text, re.M)
    if not match:
        raise TableError(f"flow/{level}/setup.tcl: no scan_chains setting")
    tokens = re.findall(r"\{[^}]*\}|\S+", match.group(1))
    settings = {}
    for clock, chains in zip(tokens[0::2], tokens[1::2]):
        for chain in chains.strip("{}").split():
            settings[int(chain)] = clock
    return settings


def read_shift_period(level):
    text = pathlib.Path(f"constraints/{level}_shift.sdc").read_text()
    periods = {float(value) for value in re.findall(r"create_clock .*-period (\S+)", text)}
    if len(periods) != 1:
        raise TableError(f"constraints/{level}_shift.sdc: not one shift period: {periods}")
    return periods.pop()


# FORMATTING

def header(stage, sources):
    return [f".. Generated by {SCRIPT} (make doc-tables) from the {stage} layouts:",
            f"   {', '.join(sources)}. Do not edit.", ""]


def list_table(title, widths, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    lines.append("")
    return lines


def um(dbu, scale):
    return f"{dbu / scale:,.2f}"


def bus_key(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bus_name(base, bits):
    if bits == [None]:
        return f"``{base}``"
    bits = sorted(bits)
    if bits == list(range(bits[0], bits[-1] + 1)):
        return f"``{base}[{bits[-1]}:{bits[0]}]``" if len(bits) > 1 else f"``{base}[{bits[0]}]``"
    return f"``{base}[{','.join(str(bit) for bit in bits)}]``"


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    edges = []
    if y1 >= die[3]:
        edges.append("north")
    if x1 >= die[2]:
        edges.append("east")
    if y0 <= die[1]:
        edges.append("south")
    if x0 <= die[0]:
        edges.append("west")
    if len(edges) != 1:
        raise TableError(f"pin shape {shape} touches edges {edges}")
    return edges[0]


def pin_place(pin, die, scale):
    shape = pin.shapes[0]
    edge = edge_of(shape, die)
    along = (shape[1] + shape[3]) / 2 if edge in ("north", "south") else (shape[2] + shape[4]) / 2
    return f"{edge}, {shape[0]}, {'x' if edge in ('north', 'south') else 'y'} {um(along, scale)}"


def pin_rows(pins, die, scale):
    """One row a bus and edge, with its layers and the pins' span along the edge."""
    groups = collections.OrderedDict()
    for pin in sorted(pins.values(), key=lambda pin: bus_key(pin.name)[0]):
        if pin.use in ("POWER", "GROUND"):
            continue
        if len(pin.shapes) != 1:
            raise TableError(f"signal pin {pin.name} has {len(pin.shapes)} shapes")
        shape = pin.shapes[0]
        edge = edge_of(shape, die)
        base, bit = bus_key(pin.name)
        key = (base, pin.direction, edge)
        groups.setdefault(key, []).append((bit, shape))
    rows = []
    for (base, direction, edge), members in groups.items():
        layer = ", ".join(sorted({shape[0] for _, shape in members}))
        along = [((shape[1] + shape[3]) / 2 if edge in ("north", "south") else (shape[2] + shape[4]) / 2)
                 for _, shape in members]
        axis = "x" if edge in ("north", "south") else "y"
        low, high = min(along), max(along)
        span = f"{axis} {um(low, scale)}" if low == high else f"{axis} {um(low, scale)} to {um(high, scale)}"
        rows.append((EDGES.index(edge), low, [bus_name(base, [bit for bit, _ in members]),
                     {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(direction, direction.lower()),
                     edge, layer, str(len(members)), span]))
    rows.sort(key=lambda row: (row[0], row[1]))
    return [row[2] for row in rows]


def supply_rows(level, pins, die, scale):
    """Straps across the die, and how many of them meet a joint shape at each die edge."""
    rows = []
    width_die, height_die = die[2] - die[0], die[3] - die[1]
    for pin in sorted(pins.values(), key=lambda pin: pin.name):
        if pin.use not in ("POWER", "GROUND"):
            continue
        straps = collections.defaultdict(list)
        joints = []
        for shape in pin.shapes:
            layer, x0, y0, x1, y1 = shape
            if x1 - x0 >= 0.9 * width_die:
                straps[(layer, "horizontal", y1 - y0)].append(shape)
            elif y1 - y0 >= 0.9 * height_die:
                straps[(layer, "vertical", x1 - x0)].append(shape)
            else:
                joints.append(shape)
        if not straps:
            raise TableError(f"{level}: supply pin {pin.name} has no strap across the die")
        for (layer, direction, width), shapes in sorted(straps.items()):
            horizontal = direction == "horizontal"
            centres = sorted((shape[2] + shape[4]) / 2 if horizontal else (shape[1] + shape[3]) / 2 for shape in shapes)
            steps = collections.Counter(round(b - a) for a, b in zip(centres, centres[1:]))
            pitch = f"{um(steps.most_common(1)[0][0], scale)} um" if steps else ""
            axis = "y" if horizontal else "x"
            ends = ("west", "east") if horizontal else ("south", "north")
            joined = 0
            for shape in shapes:
                sides = set()
                for joint in joints:
                    if joint[0] != layer:
                        continue
                    overlap = (min(joint[4], shape[4]) > max(joint[2], shape[2]) if horizontal
                               else min(joint[3], shape[3]) > max(joint[1], shape[1]))
                    if overlap:
                        sides.update(edge for edge, touches in (("west", joint[1] <= die[0]), ("east", joint[3] >= die[2]),
                                                                 ("south", joint[2] <= die[1]), ("north", joint[4] >= die[3]))
                                     if touches)
                joined += set(ends) <= sides
            fed = f", {joined} with joints at both {ends[0]} and {ends[1]} edges" if joints else ""
            rows.append([f"``{level}``", f"``{pin.name}``", layer, f"{len(shapes)} {direction}{fed}",
                         f"{um(width, scale)} um", pitch, f"{axis} {um(centres[0], scale)} to {um(centres[-1], scale)}"])
    return rows


def compare_views(def_pins, lef_pins):
    """The partition's abstract must show every pin where its layout has it."""
    problems = []
    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in def_pins or name not in lef_pins:
            problems.append(f"{name} only in the {'LEF' if name in lef_pins else 'DEF'}")
            continue
        if def_pins[name].direction != lef_pins[name].direction:
            problems.append(f"{name} direction {def_pins[name].direction} against {lef_pins[name].direction}")
        if def_pins[name].use in ("POWER", "GROUND"):
            continue
        if sorted(def_pins[name].shapes) != sorted(lef_pins[name].shapes):
            problems.append(f"{name} at {def_pins[name].shapes} against {lef_pins[name].shapes}")
    if problems:
        raise TableError("partition LEF and DEF disagree: " + "; ".join(problems[:10]))


def member_summary(pins):
    """Group members as buses: instance name without its bit and the register suffix."""
    groups = collections.OrderedDict()
    for pin in pins:
        instance = pin.rsplit("/", 1)[0].replace("\\", "")
        instance = re.sub(r"\$_\w+$", "", instance)
        match = re.match(r"^(.*)\[(\d+)\]$", instance)
        base, bit = (match.group(1), int(match.group(2))) if match else (instance, None)
        groups.setdefault(base, []).append(bit)
    parts = []
    for base, bits in groups.items():
        if bits == [None]:
            parts.append(f"``{base}``")
            continue
        bits = sorted(bit for bit in bits if bit is not None)
        ranges = []
        for bit in bits:
            if ranges and bit == ranges[-1][1] + 1:
                ranges[-1][1] = bit
            else:
                ranges.append([bit, bit])
        text = ",".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(ranges))
        parts.append(f"``{base}[{text}]``")
    return parts


# TABLES

def write(path, lines):
    path.write_text("\n".join(lines).rstrip() + "\n")
    print(f"layout tables: wrote {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--stage", default="final")
    parser.add_argument("--work", required=True, help="folder with the figures and chain check outputs")
    parser.add_argument("--out", default="doc/generated")
    arguments = parser.parse_args()
    build = pathlib.Path(arguments.build)
    work = pathlib.Path(arguments.work)
    out = pathlib.Path(arguments.out)
    stage = arguments.stage
    out.mkdir(parents=True, exist_ok=True)

    layouts = {}
    for level in LEVELS:
        design, scale, die, pins, cells = read_def(build / level / f"{stage}.def")
        if design != level:
            raise TableError(f"{build / level / stage}.def holds {design}, not {level}")
        layouts[level] = {"scale": scale, "die": die, "pins": pins, "cells": cells,
                          "figures": read_figures(work / f"{level}_figures.txt", level, stage),
                          "scan": read_scan_check(work / f"{level}_scan.txt")}
    part = layouts["aoa_part"]
    lef_size, lef_pins = read_lef(build / "aoa_part" / "aoa_part.lef", "aoa_part", part["scale"])
    if lef_size != part["die"]:
        raise TableError(f"partition LEF size {lef_size} against die {part['die']}")
    compare_views(part["pins"], lef_pins)

    # PINS
    for level in LEVELS:
        layout = layouts[level]
        pins = lef_pins if level == "aoa_part" else layout["pins"]
        source = "aoa_part.lef, checked against the DEF" if level == "aoa_part" else f"{stage}.def"
        die = layout["die"]
        lines = header(stage, [f"{level}/{source}"])
        lines.append(f"The {level} die is {um(die[2] - die[0], layout['scale'])} x "
                     f"{um(die[3] - die[1], layout['scale'])} um. Positions are pin centres in um from "
                     "the die's lower left corner, along the pin's edge.")
        lines.append("")
        lines += list_table(f"Signal pins of ``{level}``, {stage} layout", [26, 6, 8, 10, 6, 26],
                            [["Pins", "Dir", "Edge", "Layer", "Count", "Position"]] + pin_rows(pins, die, layout["scale"]))
        write(out / f"pins_{level}.rst", lines)

    # SUPPLY
    rows = [["Level", "Pin", "Layer", "Shapes", "Width", "Pitch", "Position"]]
    for level in LEVELS:
        layout = layouts[level]
        pins = lef_pins if level == "aoa_part" else layout["pins"]
        rows += supply_rows(level, pins, layout["die"], layout["scale"])
    lines = header(stage, ["aoa_part/aoa_part.lef", f"aoa_top/{stage}.def"])
    lines += list_table(f"Supply pins: straps across the die, {stage} layouts", [10, 7, 10, 35, 8, 8, 22], rows)
    write(out / "supply_pins.rst", lines)

    # CLOCKS
    rows = [["Level", "Clock pin", "Registers", "Slow: earliest, mean, latest; skew",
             "Fast: earliest, mean, latest; skew"]]
    for level in LEVELS:
        layout = layouts[level]
        pins = lef_pins if level == "aoa_part" else layout["pins"]
        by_clock = collections.OrderedDict()
        for name, corner, count, earliest, latest, mean in layout["figures"]["clock"]:
            by_clock.setdefault(name, {})[corner] = (count, earliest, latest, mean)
        for name, corners in by_clock.items():
            if name not in pins:
                raise TableError(f"{level}: clock {name} has no pin")
            cells = [f"``{level}``", f"``{name}`` ({pin_place(pins[name], layout['die'], layout['scale'])})",
                     str(corners["slow"][0])]
            for corner in CORNERS:
                _, earliest, latest, mean = corners[corner]
                cells.append(f"{earliest:.3f}, {mean:.3f}, {latest:.3f} ns; {latest - earliest:.3f} ns")
            rows.append(cells)
    flat = collections.OrderedDict()
    for name, corner, count, earliest, latest in layouts["aoa_top"]["figures"]["flat"]:
        flat.setdefault(name, {})[corner] = (count, earliest, latest)
    for name, corners in flat.items():
        rows.append(["both levels", f"``{name}`` (``aoa_top``)", str(corners["slow"][0])] +
                    [f"{corners[corner][1]:.3f}, -, {corners[corner][2]:.3f} ns; "
                     f"{corners[corner][2] - corners[corner][1]:.3f} ns" for corner in CORNERS])
    trunk_rows = [["Partition clock pin", "Slow", "Fast"]]
    trunks = collections.OrderedDict()
    for pin, corner, arrival in layouts["aoa_top"]["figures"]["trunk"]:
        trunks.setdefault(pin, {})[corner] = arrival
    for pin, corners in trunks.items():
        trunk_rows.append([f"``{pin}``"] + [f"{corners[corner]:.3f} ns" for corner in CORNERS])
    sources = [f"{level}: {', '.join(sorted(set(layouts[level]['figures']['parasitics'].values())))}" for level in LEVELS]
    lines = header(stage, [f"{level}/{stage}.odb" for level in LEVELS] + ["scripts/layout_figures.tcl"])
    lines.append("Clock arrival in ns from the level's own clock pin, at the registers outside the offset "
                 f"groups, with propagated clocks and the extracted wires ({'; '.join(sources)}).")
    lines.append("")
    lines += list_table(f"Clock arrival and skew, {stage} layouts", [10, 26, 10, 27, 27], rows)
    lines += list_table(f"Trunk of ``aoa_top`` to the partitions' clock pins, {stage} layout", [40, 30, 30], trunk_rows)
    write(out / "clocks.rst", lines)

    # OFFSETS
    rows = [["Level", "Group", "Pins", "Intended", "Slow corner", "Fast corner", "Worst error", "Within 0.15 ns"]]
    for level in LEVELS:
        by_group = collections.OrderedDict()
        for group, corner, count, low, high, intended in layouts[level]["figures"]["offset"]:
            by_group.setdefault(group, {"count": count, "intended": {}})[corner] = (low, high)
            by_group[group]["intended"][corner] = intended
        if level == "aoa_top":
            for corner, count, low, high, intended in layouts[level]["figures"]["port_flat"]:
                entry = by_group.setdefault("port (flat)", {"count": count, "intended": {}})
                entry[corner] = (low, high)
                entry["intended"][corner] = intended
        for group, entry in by_group.items():
            intended = entry["intended"]
            errors = {corner: max(abs(entry[corner][0] - intended[corner]), abs(entry[corner][1] - intended[corner]))
                      for corner in CORNERS}
            worst = max(CORNERS, key=lambda corner: errors[corner])
            if len(set(intended.values())) == 1:
                aim = f"{intended['slow']:+.2f} ns"
            else:
                aim = ", ".join(f"{intended[corner]:+.3f}" for corner in CORNERS) + " ns"
            rows.append([f"``{level}``", f"``{group}``" if group != "port (flat)" else "``port``, flat",
                         str(entry["count"]), aim] +
                        [f"{entry[corner][0]:+.3f} to {entry[corner][1]:+.3f} ns" for corner in CORNERS] +
                        [f"{errors[worst]:.3f} ns ({worst})", "yes" if errors[worst] <= OFFSET_WINDOW else "**no**"])
    lines = header(stage, [f"{level}/{stage}.odb" for level in LEVELS] + ["scripts/layout_figures.tcl"])
    lines.append("Offset of each pin's clock arrival from the mean arrival at the other registers of "
                 f"``core_clk`` in the same level, on the extracted wires ({'; '.join(sources)}).")
    lines.append("")
    lines += list_table(f"Realized offsets, {stage} layouts", [9, 7, 5, 9, 18, 18, 16, 10], rows)
    write(out / "offsets.rst", lines)

    # OFFSET MEMBERS AND CELLS
    rows = [["Level", "Group", "Pins", "Members"]]
    for level in LEVELS:
        for group, pins in layouts[level]["figures"]["member"].items():
            rows.append([f"``{level}``", f"``{group}``", str(len(pins)), ", ".join(member_summary(pins))])
    cell_rows = [["Level", "Group", "Cells"]]
    for level in LEVELS:
        by_group = collections.OrderedDict()
        for name, master in layouts[level]["cells"]:
            match = re.match(r"skew_([a-z]+)", name)
            by_group.setdefault(match.group(1), collections.Counter())[master] += 1
        for group in layouts[level]["figures"]["member"]:
            counts = by_group.get(group, collections.Counter())
            text = ", ".join(f"{count} ``{master}``" for master, count in sorted(counts.items())) or "none"
            cell_rows.append([f"``{level}``", f"``{group}``", text])
    lines = header(stage, [f"{level}/{stage}.odb" for level in LEVELS] + [f"{level}/{stage}.def" for level in LEVELS])
    lines += list_table(f"Members of the offset groups, {stage} layouts", [10, 8, 6, 76], rows)
    lines += list_table(f"Delay cells of the offset groups (``skew_*``), {stage} layouts", [12, 10, 78], cell_rows)
    write(out / "offset_groups.rst", lines)

    # SCAN CHAINS
    rows = [["Level", "Chains", "Clock", "Ports", "Flops a chain", "Flops"]]
    notes = []
    part_chains, part_violations, _ = layouts["aoa_part"]["scan"]
    for level in LEVELS:
        chains, violations, summary = layouts[level]["scan"]
        settings = read_scan_settings(level)
        period = read_shift_period(level)
        groups = collections.OrderedDict()
        for index, chain in sorted(chains.items()):
            length = chain["length"]
            clock = chain["domain"]
            if chain["passes"]:
                (instance, inner), = chain["passes"]
                inner_chain = part_chains[int(inner)]
                length += inner_chain["length"]
                clock = f"{inner_chain['domain']} (``{instance}``)"
            elif settings.get(index) != chain["domain"]:
                raise TableError(f"{level} chain {index}: traced in {chain['domain']}, set for {settings.get(index)}")
            groups.setdefault(clock, []).append((index, length))
        missing = set(settings) - set(chains)
        if missing:
            raise TableError(f"{level}: chains {sorted(missing)} of the settings were not traced")
        for clock, members in groups.items():
            indices = [index for index, _ in members]
            lengths = [length for _, length in members]
            ports = f"``scan_in[{indices[-1]}:{indices[0]}]``" if len(indices) > 1 else f"``scan_in[{indices[0]}]``"
            spread = f"{min(lengths)} to {max(lengths)}" if min(lengths) != max(lengths) else str(lengths[0])
            rows.append([f"``{level}``", str(len(members)), clock, ports, spread, str(sum(lengths))])
        even, odd, broken = layouts[level]["figures"]["scan_enable"]
        notes.append(f"- ``{level}``: {len(chains)} chains, shift period {period:g} ns ({1000 / period:g} MHz). "
                     f"``scan_en`` reaches {even + odd + broken} SCE pins of flops and clock gates: {even} "
                     f"through an even number of inverters, {odd} through an odd number, {broken} through "
                     "other cells or not at all. "
                     f"The chain check ends '{summary}'.")
        for violation in violations:
            notes.append(f"  It reports: {violation}.")
    lines = header(stage, [f"{level}/{stage}.def" for level in LEVELS] + ["checks/scan_chains.tcl"])
    lines += list_table(f"Scan chains traced in the {stage} layouts", [10, 7, 22, 20, 14, 10], rows)
    lines += notes
    write(out / "scan_chains.rst", lines)


if __name__ == "__main__":
    try:
        main()
    except (TableError, OSError, KeyError, ValueError) as error:
        print(f"layout tables: {error}", file=sys.stderr)
        sys.exit(1)
