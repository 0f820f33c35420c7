#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bank_duty import DutyError, Parser, collect_names, split_path, tokenize  # noqa: E402

GATE_MODULE = "lib_clock_gate"
GATE_CELL = "u_cell"
FLOP_CELL = re.compile(r"sg13g2_(?:s?df|dl)\w*")
GATE_CELL_TYPE = re.compile(r"sg13g2_[sl]?lgcp\w*")


# RTL SCAN
# Items are kept with the generate labels that enclose them, so that equal names in two
# generate blocks of one module stay apart.

Item = collections.namedtuple("Item", "scope fields")


class RtlModule:
    def __init__(self, name):
        self.name = name
        self.labels = {}          # generate label: its genvar, or None
        self.parameters = {}
        self.assigns = []         # Item(scope, (target, expression))
        self.instances = []       # Item(scope, (module, instance, ports))
        self.blocks = []          # Item(scope, (clock, registers))


def read_rtl(paths):
    texts = {}
    names = set()
    for path in paths:
        text, tokens = tokenize(path)
        texts[path] = (text, tokens)
        for index, (word, _, _) in enumerate(tokens[:-1]):
            if word == "module":
                names.add(tokens[index + 1][0])
    modules = {}
    for path, (text, tokens) in texts.items():
        index = 0
        while index < len(tokens):
            if tokens[index][0] != "module":
                index += 1
                continue
            end = next((position for position in range(index, len(tokens)) if tokens[position][0] == "endmodule"), None)
            if end is None:
                raise DutyError(f"{path}: module {tokens[index + 1][0]} has no endmodule")
            module = scan_module(path, text, tokens, index + 1, end, names)
            modules[module.name] = module
            index = end + 1
    return modules


def scan_module(path, text, tokens, start, end, names):
    module = RtlModule(tokens[start][0])
    parser = SpanParser(path, text, tokens, start + 1, end)
    scope = []
    pending_genvar = None
    while parser.index < end:
        word = parser.peek()

        # generate blocks
        if word == "for":
            parser.take()
            header = parser.parenthesised()
            match = re.match(r"\s*(?:genvar\s+)?(\w+)\s*=\s*([^;]+);\s*\1\s*(<=?)\s*([^;]+);", header)
            pending_genvar = match.groups() if match else None
            continue
        if word == "begin":
            parser.take()
            label = None
            if parser.peek() == ":":
                parser.take()
                label = parser.take()
                module.labels[label] = pending_genvar
            scope.append(label)
            pending_genvar = None
            continue
        if word == "end":
            parser.take()
            if not scope:
                parser.fail("'end' outside any block")
            scope.pop()
            if parser.peek() == ":":
                parser.take()
                parser.take()
            continue

        # parameters
        if word in ("localparam", "parameter"):
            parser.take()
            body = parser.balanced((";", ")"))
            for part in split_top(body):
                match = re.search(r"(\w+)\s*=\s*(.+)$", part.strip(), flags=re.S)
                if match:
                    module.parameters[match.group(1)] = match.group(2).strip()
            continue

        # continuous assignments
        if word == "assign":
            parser.take()
            statement = parser.balanced((";",))
            parser.take(";")
            target, _, expression = statement.partition("=")
            module.assigns.append(Item(tuple(scope), (compact(target), expression.strip())))
            continue

        # combinational blocks, kept for their plain assignments
        if word == "always_comb":
            parser.take()
            body = parser.statement()
            for target, expression in plain_assignments(parser, body):
                module.assigns.append(Item(tuple(scope), (target, expression)))
            continue

        # clocked blocks
        if word == "always_ff":
            parser.take()
            parser.take("@")
            events = parser.parenthesised()
            clocks = re.findall(r"posedge\s+([\w\[\]+\-* ]+?)(?=\s*(?:,|\bor\b|$))", events)
            if len(clocks) != 1:
                parser.fail(f"always_ff on '{events}'")
            body = parser.statement()
            registers = []
            collect_names(body, registers)
            module.blocks.append(Item(tuple(scope), (compact(clocks[0]), registers)))
            continue

        # instances
        if word in names and parser.peek(1) is not None:
            first = parser.index
            parser.take()
            if parser.peek() == "#":
                parser.take()
                parser.parenthesised()
            instance = parser.peek()
            if instance and re.fullmatch(r"[A-Za-z_]\w*", instance) and parser.peek(1) == "(":
                parser.take()
                body = parser.parenthesised()
                ports = {}
                for part in split_top(body):
                    match = re.fullmatch(r"\s*\.(\w+)\s*\((.*)\)\s*", part, flags=re.S)
                    if match:
                        ports[match.group(1)] = " ".join(match.group(2).split())
                module.instances.append(Item(tuple(scope), (word, instance, ports)))
                continue
            parser.index = first + 1
            continue
        parser.take()
    if scope:
        raise DutyError(f"{path}: module {module.name} ends inside a block")
    return module


class SpanParser(Parser):
    def statement(self):
        first = self.index
        result = super().statement()
        result.text = self.source(first, self.index)
        return result


def plain_assignments(parser, statement):
    """Unconditional assignments of a combinational block, as (target, expression)."""
    if statement.kind == "block":
        return [pair for item in statement.body for pair in plain_assignments(parser, item)]
    if statement.kind == "assign":
        target, _, expression = statement.text.rstrip(";").partition("=")
        return [(compact(target), expression.strip())]
    return []


def split_top(text):
    parts, depth, start = [], 0, 0
    for position, char in enumerate(text):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:position])
            start = position + 1
    return parts + [text[start:]]


def compact(text):
    return re.sub(r"\s+", "", text)


# CONSTANT INDICES

def evaluate(text, values):
    """Value of a constant index expression, or None where a name is unknown."""
    text = re.sub(r"\d+'\(", "(", text)
    text = re.sub(r"\d*'[dD](\d+)", r"\1", text)
    text = re.sub(r"\d*'[hH]([0-9a-fA-F]+)", lambda match: str(int(match.group(1), 16)), text)
    text = re.sub(r"\d*'[bB]([01]+)", lambda match: str(int(match.group(1), 2)), text)
    for _ in range(8):
        changed = False
        for name in re.findall(r"[A-Za-z_]\w*", text):
            if name in values:
                text = re.sub(rf"\b{name}\b", f"({values[name]})", text)
                changed = True
        if not changed:
            break
    if not re.fullmatch(r"[\d\s()+\-*/%<>]*", text) or not text.strip():
        return None
    try:
        return int(eval(text.replace("/", "//"), {"__builtins__": {}}))
    except (SyntaxError, ZeroDivisionError, TypeError):
        return None


def net_key(text, values):
    """A net reference as (name, index), the index an integer, None for none, or '*'."""
    match = re.fullmatch(r"(\w+)(?:\[(.+)\])?", text)
    if not match:
        return None
    if match.group(2) is None:
        return match.group(1), None
    index = evaluate(match.group(2), values)
    return match.group(1), "*" if index is None else index


# GATES OF THE RTL

Gate = collections.namedtuple("Gate", "path module scope values ports")


def resolve_gate(modules, top, path):
    """The module, generate scope and genvar values of a gate instance's path."""
    module = modules[top]
    scope = []
    values = dict(module.parameters)
    parts = split_path(path)
    for position, part in enumerate(parts):
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", part)
        if not match:
            raise DutyError(f"cannot read instance path {path}")
        name, index = match.group(1), match.group(2)
        if name in module.labels:
            scope.append(name)
            if module.labels[name] is not None and index is not None:
                values[module.labels[name][0]] = int(index)
            continue
        found = [item for item in module.instances
                 if item.fields[1] == name and tuple(item.scope) == tuple(scope)]
        if len(found) != 1:
            raise DutyError(f"{path}: no instance {name} in {module.name} at scope {'.'.join(scope) or 'top'}")
        kind, _, ports = found[0].fields
        if position == len(parts) - 1:
            if kind != GATE_MODULE:
                raise DutyError(f"{path}: instance of {kind}, not of {GATE_MODULE}")
            return Gate(path, module, tuple(scope), values, ports)
        if kind not in modules:
            raise DutyError(f"{path}: no RTL for module {kind}")
        module = modules[kind]
        scope = []
        values = dict(module.parameters)
    raise DutyError(f"{path}: not an instance")


def on_one_chain(first, second):
    shorter = min(len(first), len(second))
    return tuple(first[:shorter]) == tuple(second[:shorter])


def loop_values(module, scope, values):
    """Every assignment of the genvars of a scope's loops that the given values leave open."""
    assignments = [{}]
    for label in scope:
        loop = module.labels.get(label)
        if loop is None or loop[0] in values:
            continue
        genvar, start, compare, limit = loop
        first = evaluate(start, values)
        last = evaluate(limit, values)
        if first is None or last is None:
            continue
        stop = last + 1 if compare == "<=" else last
        if stop - first > 4096:
            raise DutyError(f"{module.name}: loop {label} too long")
        assignments = [{**assignment, genvar: value} for assignment in assignments for value in range(first, stop)]
    return assignments


def gate_registers(gate, modules):
    clock = net_key(compact(gate.ports.get("gated_clk", "")), gate.values)
    if clock is None or clock[1] == "*":
        raise DutyError(f"{gate.path}: cannot read gated_clk '{gate.ports.get('gated_clk')}'")
    return clocked_registers(gate.module, clock, gate.scope, gate.values, modules)


def clocked_registers(module, clock, scope, values, modules, depth=0):
    """Registers of a module, and of the instances below it, clocked by one of its nets."""
    if depth > 16:
        raise DutyError(f"{module.name}: instances nested too deep")

    def matches(item):
        return dict(values) if on_one_chain(item.scope, scope) else dict(module.parameters)

    registers = []
    for item in module.blocks:
        local = matches(item)
        keys = [net_key(item.fields[0], {**local, **loop}) for loop in loop_values(module, item.scope, local)]
        if not any(key and key[0] == clock[0] for key in keys):
            continue
        if keys[0][1] is None and not on_one_chain(item.scope, scope):
            continue
        if not any(key[1] in ("*", clock[1]) for key in keys):
            continue
        registers += [name for name in item.fields[1] if name not in registers]

    # clock passed down to an instance
    for item in module.instances:
        kind, instance, ports = item.fields
        if kind not in modules or kind == GATE_MODULE:
            continue
        local = matches(item)
        for port, text in ports.items():
            key = net_key(compact(text), local)
            if key is None or key[0] != clock[0] or key[1] not in ("*", clock[1]):
                continue
            if key[1] is None and not on_one_chain(item.scope, scope):
                continue
            child = modules[kind]
            found = clocked_registers(child, (port, None), (), dict(child.parameters), modules, depth + 1)
            registers += [f"{instance}.{name}" for name in found if f"{instance}.{name}" not in registers]
    return registers


def gate_enable(gate):
    text = gate.ports.get("enable")
    if not text:
        raise DutyError(f"{gate.path}: no enable connected")
    key = net_key(compact(text), gate.values)
    if key is None:
        return text
    for item in gate.module.assigns:
        if not on_one_chain(item.scope, gate.scope):
            continue
        target = net_key(item.fields[0], gate.values)
        if target == key or (target and key[1] is None and target[0] == key[0] and target[1] is None):
            return f"{text} = {' '.join(item.fields[1].split())}"
    return text


# NETLIST

NETLIST_LINE = re.compile(r"""\s*(?:
      (?P<instance>(?P<cell>\w+)\s+(?P<name>\\\S+|\w+)\s*\()
    | (?P<pin>\.(?P<pin_name>\w+)\s*\((?P<net>[^()]*)\)\s*,?)
    | (?P<close>\)\s*;)
    | (?P<declaration>(?:input|output|inout|wire|reg)\b[^;]*;)
    | (?P<assign>assign\b[^;]*;)
    | (?P<module>module\s+\w+\s*\([^;]*|endmodule)
    | (?P<port>(?:\\\S+|\w+)\s*,?|\)\s*;)
    | (?P<attribute>\(\*.*\*\))
    | (?P<comment>//.*|/\*.*\*/)
    |
    )\s*$""", re.X)


def read_netlist(path):
    """Flops by clock net, gates by instance with their input clock and gated clock nets."""
    flops = {}
    gates = {}
    blocks = []
    instance = None
    in_header = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if in_header:
                if not re.fullmatch(r"[\w\\\[\]$.,\s]*(\);)?\s*", line):
                    raise DutyError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
                in_header = ");" not in line
                continue
            match = NETLIST_LINE.fullmatch(line.rstrip("\n"))
            if not match:
                raise DutyError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            if match.group("module"):
                in_header = match.group("module").startswith("module") and not line.rstrip().endswith(";")
                continue
            if match.group("instance"):
                instance = (match.group("cell"), match.group("name").lstrip("\\"), {})
                continue
            if match.group("pin"):
                if instance is None:
                    raise DutyError(f"{path}:{number}: pin outside an instance")
                instance[2][match.group("pin_name")] = match.group("net").strip()
                continue
            if match.group("close") and instance is not None:
                cell, name, pins = instance
                if FLOP_CELL.fullmatch(cell):
                    if "CLK" not in pins:
                        raise DutyError(f"{path}:{number}: flop {name} without CLK")
                    flops[name] = pins["CLK"]
                elif not cell.startswith("sg13g2_"):
                    blocks.append(name)
                elif GATE_CELL_TYPE.fullmatch(cell):
                    if not name.endswith("." + GATE_CELL) or "GCLK" not in pins:
                        raise DutyError(f"{path}:{number}: gate cell {name} outside {GATE_MODULE}")
                    gates[name[:-len(GATE_CELL) - 1]] = (pins.get("CLK"), pins["GCLK"])
                instance = None
                continue
            if match.group("port") and instance is not None:
                raise DutyError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
    if not flops:
        raise DutyError(f"{path}: no flops")
    return flops, gates, blocks


def register_of(flop):
    """Instance path and register name of a flop that synthesis named after its register."""
    match = re.fullmatch(r"(.*)\$_\w+_", flop)
    if not match:
        raise DutyError(f"flop {flop} has no register name")
    parts = split_path(match.group(1))
    return ".".join(parts[:-1]), re.match(r"[^\[]+", parts[-1]).group(0)


# VCD

def read_scopes(path):
    """Variables of a VCD as {scope path: {name: id}}."""
    scopes = []
    variables = collections.defaultdict(dict)
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                if words[-1] != "$end" or len(words) < 6:
                    raise DutyError(f"{path}: cannot read '{line.strip()}'")
                variables[".".join(scopes)][words[4]] = words[3]
            elif words[0] == "$enddefinitions":
                return variables
    raise DutyError(f"{path}: no $enddefinitions")


def measure(path, clocks, enables):
    """Rising edges of each clock id, and for each (clock id, enable id) the edges at which
    the enable held 1 just before the edge."""
    edges = collections.Counter()
    high = collections.Counter()
    by_clock = collections.defaultdict(set)
    for clock, enable in enables:
        by_clock[clock].add(enable)
    watched = set(clocks) | {enable for _, enable in enables}
    values = {}
    changes = {}
    rising = set()

    def close_step():
        for clock in rising:
            edges[clock] += 1
            for enable in by_clock[clock]:
                if values.get(enable) == "1":
                    high[(clock, enable)] += 1
        rising.clear()
        values.update(changes)
        changes.clear()

    with open(path) as handle:
        for line in handle:
            if line.startswith("$enddefinitions"):
                break
        for number, line in enumerate(handle):
            first = line[:1]
            if first == "#":
                close_step()
                if not line[1:].strip().isdigit():
                    raise DutyError(f"{path}: cannot read time '{line.strip()}'")
                continue
            if first in "01xzXZ":
                identifier = line[1:].rstrip("\n")
                value = first
            elif first in "bBrR":
                parts = line[1:].split()
                if len(parts) != 2:
                    raise DutyError(f"{path}: cannot read '{line.strip()}'")
                value, identifier = parts
            elif first == "$" or line.strip() == "":
                continue
            else:
                raise DutyError(f"{path}: cannot read '{line.strip()}'")
            if identifier not in watched:
                continue
            if identifier in clocks and value == "1" and changes.get(identifier, values.get(identifier)) == "0":
                rising.add(identifier)
            changes[identifier] = value
    close_step()
    return edges, high


# LEVEL

def unit_of(path):
    parts = split_path(path)
    end = next((position + 1 for position, part in enumerate(parts) if part.startswith("u_")), 1)
    return ".".join(parts[:end]), ".".join(parts[end:])


def folded(text):
    return re.sub(r"\[\d+\]", "[*]", text)


def run(args):
    with open(args.design) as handle:
        design = json.load(handle)
    root = os.path.dirname(os.path.abspath(args.design))
    if os.path.basename(root) == "designs":
        root = os.path.dirname(root)
    modules = read_rtl([os.path.join(root, name) for name in design["files"]])
    top = design["top"]

    # Gates and flops of the netlist
    flops, netlist_gates, blocks = read_netlist(args.netlist)
    if not netlist_gates:
        raise DutyError(f"{args.netlist}: no clock gates")
    gated_nets = {gclk: path for path, (_, gclk) in netlist_gates.items()}
    source_nets = {clk for clk, _ in netlist_gates.values()}
    behind = collections.defaultdict(list)
    ungated = 0
    for flop, net in flops.items():
        if net in gated_nets:
            behind[gated_nets[net]].append(flop)
        elif net in source_nets or net in args.clock_port:
            ungated += 1
        else:
            raise DutyError(f"{args.netlist}: flop {flop} on clock net {net}, neither a port clock nor a gate's")

    # Enables and clocks in the dump
    variables = read_scopes(args.vcd)
    dut = args.dut
    ports = variables.get(dut)
    if not ports:
        raise DutyError(f"{args.vcd}: no scope {dut}")
    clock_names = {}
    for name in args.clock_port:
        if name not in ports:
            raise DutyError(f"{args.vcd}: no clock {name} in {dut}")
        clock_names[ports[name]] = name
    dumped = {scope[len(dut) + 1:] for scope in variables
              if scope.startswith(dut + ".") and scope.endswith("." + GATE_CELL)
              and "GCLK" in variables[scope]}
    dumped = {scope[:-len(GATE_CELL) - 1] for scope in dumped}
    dumped = {scope for scope in dumped if not any(scope.startswith(block + ".") for block in blocks)}
    missing = sorted(dumped - set(netlist_gates))
    if missing:
        raise DutyError(f"{args.vcd}: gates in the run but not in the netlist: {', '.join(missing[:5])}")

    gates = []
    for path in sorted(netlist_gates):
        scope = variables.get(f"{dut}.{path}", {})
        if "enable" not in scope or "clk" not in scope:
            raise DutyError(f"{args.vcd}: no enable or clk for gate {path}")
        clock = clock_names.get(scope["clk"])
        if clock is None:
            raise DutyError(f"{args.vcd}: the clock of gate {path} is none of {', '.join(args.clock_port)}")
        gate = resolve_gate(modules, top, path)
        registers = gate_registers(gate, modules)
        if not registers:
            raise DutyError(f"{path}: no always_ff block on {gate.ports['gated_clk']}")
        kept = {register_of(flop)[1] for flop in behind[path]}
        for name in registers:
            if name.split(".")[-1] not in kept:
                print(f"gate_duty: {path}: register {name} has no flop behind the gate", file=sys.stderr)
        for flop in behind[path]:
            if register_of(flop)[1] not in {name.split(".")[-1] for name in registers}:
                raise DutyError(f"{path}: flop {flop} is behind the gate but its register is not "
                                f"among {', '.join(registers)}")
        gates.append({"path": path, "registers": registers, "flops": len(behind[path]),
                      "enable": gate_enable(gate), "clock": clock,
                      "clock_id": scope["clk"], "enable_id": scope["enable"]})

    edges, high = measure(args.vcd, set(clock_names), {(gate["clock_id"], gate["enable_id"]) for gate in gates})
    for clock_id, name in clock_names.items():
        if any(gate["clock_id"] == clock_id for gate in gates) and edges[clock_id] == 0:
            raise DutyError(f"{args.vcd}: {name} never rises")
    for gate in gates:
        gate["cycles"] = edges[gate["clock_id"]]
        gate["enabled"] = high[(gate["clock_id"], gate["enable_id"])]
        gate["duty"] = gate["enabled"] / gate["cycles"]
        del gate["clock_id"], gate["enable_id"]

    gated = sum(gate["flops"] for gate in gates)
    result = {"level": args.level, "vcd": os.path.basename(args.vcd), "netlist": os.path.abspath(args.netlist),
              "cycles": {name: edges[identifier] for identifier, name in clock_names.items()},
              "flops": len(flops), "gated_flops": gated, "ungated_flops": len(flops) - gated, "gates": gates}
    print(f"{args.level}: {len(gates)} gates, {gated} of {len(flops)} flops gated")
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
        handle.write("\n")


# DOCUMENT

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        cells = [str(cell) for cell in row]
        lines.append(f"   * - {cells[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in cells[1:]]
    return lines


def duty_text(low, high):
    if f"{low:.2%}" == f"{high:.2%}":
        return f"{low:.2%}"
    return f"{low:.2%} to {high:.2%}"


def document(args):
    results = []
    for path in args.results:
        with open(path) as handle:
            results.append(json.load(handle))
    lines = [f".. Generated by scripts/gate_duty.py from {args.run}. Do not edit by hand.", ""]
    title = "Clock gates of release 1.3"
    lines += [title, "=" * len(title), ""]
    paragraphs = [
        "Every holding register bank of release 1.3 is clocked through a clock gate from its load "
        "condition. The tables list each gate with the registers behind it, their flops in the "
        "synthesized netlist, the enable as the RTL connects it, and the enable's duty on the "
        "workload.",
        "The duty is the fraction of the gate's own clock cycles in which the enable was 1 just "
        "before the rising edge, so it is the fraction of cycles in which the gate passes the "
        "clock. Gates on apb_pclk or tbase_clk are counted in the cycles of that clock and are "
        "marked with it. Where the enable is a named signal, its assignment follows after the "
        "equals sign.",
        "Gates repeated across entries, lanes, links or words are folded into one row with their "
        "count, the flops of all of them together and the range of their duties. Flops are those "
        "that the netlist clocks from the gate's output. A register that synthesis removed counts "
        "no flop. The partitions are not counted at the top.",
    ]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 90) + [""]
    for result in results:
        gates = result["gates"]
        heading = result["level"]
        lines += [heading, "-" * len(heading), ""]
        cycles = ", ".join(f"{count:,} {name} cycles" for name, count in result["cycles"].items() if count)
        share = result["gated_flops"] / result["flops"]
        lines += textwrap.wrap(
            f"The run has {cycles}. {len(gates)} gates clock {result['gated_flops']:,} of the "
            f"level's {result['flops']:,} flops, and {result['ungated_flops']:,} flops stay on their "
            f"clocks, so the gated share is {share:.1%}.", 90) + [""]
        groups = collections.OrderedDict()
        for gate in gates:
            unit, inner = unit_of(gate["path"])
            key = (folded(unit), folded(inner), tuple(gate["registers"]), gate["enable"], gate["clock"])
            groups.setdefault(key, []).append(gate)
        order = list(dict.fromkeys(folded(unit_of(gate["path"])[0]) for gate in gates))
        rows = []
        for unit in order:
            first = True
            for (group_unit, inner, _, _, _), members in groups.items():
                if group_unit != unit:
                    continue
                if len(members) == 1:
                    inner = unit_of(members[0]["path"])[1]
                duties = [member["duty"] for member in members]
                enable = members[0]["enable"]
                clock = members[0]["clock"]
                enable = f"``{enable}``" if clock == "core_clk" else f"``{enable}`` (on {clock})"
                registers = sorted({name for member in members for name in member["registers"]})
                rows.append((f"``{unit}``" if first else "", f"``{inner}``", len(members),
                             ", ".join(f"``{name}``" for name in registers),
                             f"{sum(member['flops'] for member in members):,}", enable,
                             duty_text(min(duties), max(duties))))
                first = False
        total_flops = sum(gate["flops"] for gate in gates)
        rows.append(("Total", "", len(gates), "", f"{total_flops:,}", "", ""))
        lines += list_table(("Unit", "Gate", "Count", "Registers", "Flops", "Enable", "Duty"), rows) + [""]
        lines += table(("Gates", "Gated flops", "Ungated flops", "Gated share"), [
            (f"{len(gates):,}", f"{result['gated_flops']:,}", f"{result['ungated_flops']:,}", f"{share:.1%}")]) + [""]
    with open(args.rst, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Clock gates, the registers behind them and their enable duty on a run.")
    commands = parser.add_subparsers(dest="command", required=True)
    measure_command = commands.add_parser("measure", help="gates of one level into a JSON file")
    measure_command.add_argument("--design", required=True, help="design JSON whose files are the RTL")
    measure_command.add_argument("--netlist", required=True, help="synthesized netlist of the level")
    measure_command.add_argument("--vcd", required=True, help="wave dump of the RTL run")
    measure_command.add_argument("--dut", required=True, help="scope of the DUT in the dump, such as part_bench.dut")
    measure_command.add_argument("--clock-port", action="append", required=True,
                                 help="clock port of the DUT, once for each clock")
    measure_command.add_argument("--level", required=True)
    measure_command.add_argument("--out", required=True)
    write = commands.add_parser("document", help="reStructuredText tables from measured levels")
    write.add_argument("results", nargs="+")
    write.add_argument("--run", required=True, help="what was simulated, after 'from'")
    write.add_argument("--rst", required=True)
    args = parser.parse_args()
    try:
        if args.command == "measure":
            run(args)
        else:
            document(args)
    except (DutyError, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"gate_duty: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
