#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys
import textwrap

IDLE_DUTY = 0.25
GATED_FLOP_UW = 4.6
CONDITION_WIDTH = 100


class DutyError(Exception):
    pass


# RTL TOKENS

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|'[01xXzZ]|\d+(?:\.\d+)?)
  | (?P<word>[A-Za-z_$][A-Za-z0-9_$]*|\\\S+)
  | (?P<symbol><<<=|>>>=|<<<|>>>|===|!==|<=|>=|==|!=|&&|\|\||<<|>>|\+:|-:|::|\+\+|--|->|\#\#|[-+*/%&|^~!?:;,.(){}\[\]@\#<>='])
""", re.S | re.X)


def tokenize(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise DutyError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append((match.group(0), match.start(), match.end()))
        position = match.end()
    return text, tokens


# LOAD CONDITIONS
# A condition is True, False, or a tuple: ("atom", text), ("not", c), ("and", [c...]), ("or", [c...]).

def negate(condition):
    if condition is True:
        return False
    if condition is False:
        return True
    if condition[0] == "not":
        return condition[1]
    if condition[0] == "atom":
        match = re.fullmatch(r"!\s*([\w.\[\]]+)", condition[1])
        if match:
            return ("atom", match.group(1))
    return ("not", condition)


def conjoin(*parts):
    terms = []
    for part in parts:
        if part is False:
            return False
        if part is True:
            continue
        terms += part[1] if part[0] == "and" else [part]
    if not terms:
        return True
    return terms[0] if len(terms) == 1 else ("and", terms)


def disjoin(*parts):
    terms = []
    for part in parts:
        if part is True:
            return True
        if part is False:
            continue
        for term in part[1] if part[0] == "or" else [part]:
            if term not in terms:
                terms.append(term)
    if not terms:
        return False
    return terms[0] if len(terms) == 1 else ("or", terms)


def show(condition, inside=None):
    if condition is True:
        return "every cycle"
    if condition is False:
        return "never"
    kind = condition[0]
    if kind == "atom":
        text = condition[1]
        simple = re.fullmatch(r"[!~]?[\w.\[\]']+(\s*(==|!=|<=|>=|<|>)\s*[\w.\[\]':]+)?", text)
        return text if simple or inside is None else f"({text})"
    if kind == "not":
        text = show(condition[1], "not")
        if re.fullmatch(r"[\w.\[\]]+", text):
            return f"!{text}"
        return f"!({text})" if not text.startswith("(") else f"!{text}"
    joiner = " && " if kind == "and" else " || "
    text = joiner.join(show(term, kind) for term in condition[1])
    return f"({text})" if inside is not None and inside != kind else text


class Statement:
    def __init__(self, kind, **fields):
        self.kind = kind
        self.__dict__.update(fields)


class Parser:
    def __init__(self, path, text, tokens, start, end):
        self.path = path
        self.text = text
        self.tokens = tokens
        self.index = start
        self.end = end

    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index][0] if index < self.end else None

    def take(self, expected=None):
        if self.index >= self.end:
            self.fail("unexpected end")
        word = self.tokens[self.index][0]
        if expected is not None and word != expected:
            self.fail(f"'{expected}' expected, '{word}' found")
        self.index += 1
        return word

    def fail(self, message):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][1]
        line = self.text.count("\n", 0, position) + 1
        raise DutyError(f"{self.path}:{line}: {message}")

    def source(self, first, last):
        """Source text of tokens first..last-1, on one line."""
        if first >= last:
            return ""
        return " ".join(self.text[self.tokens[first][1]:self.tokens[last - 1][2]].split())

    def balanced(self, closers):
        """Skips to the first of closers at depth 0 and returns the text before it."""
        first = self.index
        depth = 0
        while self.index < self.end:
            word = self.peek()
            if depth == 0 and word in closers:
                return self.source(first, self.index)
            if word in ("(", "[", "{"):
                depth += 1
            elif word in (")", "]", "}"):
                depth -= 1
                if depth < 0:
                    self.fail("unbalanced bracket")
            self.index += 1
        self.fail(f"none of {closers} found")

    def parenthesised(self):
        self.take("(")
        text = self.balanced((")",))
        self.take(")")
        return text

    def statement(self):
        word = self.peek()
        if word in ("unique", "unique0", "priority"):
            self.take()
            word = self.peek()
        if word == "begin":
            self.take()
            if self.peek() == ":":
                self.take()
                self.take()
            body = []
            while self.peek() != "end":
                body.append(self.statement())
            self.take("end")
            if self.peek() == ":":
                self.take()
                self.take()
            return Statement("block", body=body)
        if word == "if":
            self.take()
            condition = self.parenthesised()
            then = self.statement()
            otherwise = None
            if self.peek() == "else":
                self.take()
                otherwise = self.statement()
            return Statement("if", condition=condition, then=then, otherwise=otherwise)
        if word in ("case", "casez", "casex"):
            self.take()
            selector = self.parenthesised()
            items = []
            while self.peek() != "endcase":
                if self.peek() == "default":
                    self.take()
                    if self.peek() == ":":
                        self.take()
                    items.append((None, self.statement()))
                    continue
                labels = []
                while True:
                    labels.append(self.balanced((",", ":")))
                    if self.take() == ":":
                        break
                items.append((labels, self.statement()))
            self.take("endcase")
            return Statement("case", selector=selector, items=items)
        if word in ("for", "foreach"):
            self.take()
            header = self.parenthesised()
            return Statement("for", header=header, body=self.statement())
        if word == ";":
            self.take()
            return Statement("block", body=[])
        first = self.index
        depth = 0
        target = None
        while True:
            word = self.peek()
            if word is None:
                self.fail("statement without ';'")
            if word in ("(", "[", "{"):
                depth += 1
            elif word in (")", "]", "}"):
                depth -= 1
            elif depth == 0 and word == ";":
                break
            elif depth == 0 and word in ("<=", "=") and target is None:
                target = self.source(first, self.index)
            self.index += 1
        self.take(";")
        if target is None:
            return Statement("other")
        return Statement("assign", target=target, names=assigned_names(target))


def assigned_names(target):
    target = target.strip()
    if target.startswith("{"):
        return [assigned_names(part)[0] for part in split_concatenation(target[1:-1])]
    match = re.match(r"[A-Za-z_$][\w$]*", target)
    return [match.group(0)] if match else []


def split_concatenation(text):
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


def load_condition(statement, name, resets):
    kind = statement.kind
    if kind == "assign":
        return True if name in statement.names else False
    if kind == "other":
        return False
    if kind == "block":
        return disjoin(*(load_condition(item, name, resets) for item in statement.body))
    if kind == "for":
        return load_condition(statement.body, name, resets)
    if kind == "if":
        then = load_condition(statement.then, name, resets)
        otherwise = load_condition(statement.otherwise, name, resets) if statement.otherwise else False
        # The reset branch of an asynchronous reset is no load.
        if statement.condition.replace(" ", "") in resets:
            return otherwise
        condition = ("atom", statement.condition)
        if then is True and otherwise is True:
            return True
        if then is True:
            return disjoin(condition, otherwise)
        if otherwise is True:
            return disjoin(negate(condition), then)
        return disjoin(conjoin(condition, then), conjoin(negate(condition), otherwise))
    if kind == "case":
        branches = [(labels, load_condition(body, name, resets)) for labels, body in statement.items]
        if all(load is True for _, load in branches) and any(labels is None for labels, _ in branches):
            return True
        named = [label for labels, _ in branches if labels for label in labels]
        terms = []
        for labels, load in branches:
            if load is False:
                continue
            if labels is None:
                match = ("atom", f"{statement.selector} not in {{{', '.join(named)}}}")
            else:
                match = disjoin(*(("atom", f"{statement.selector} == {label}") for label in labels))
            terms.append(conjoin(match, load))
        return disjoin(*terms)
    raise DutyError(f"statement kind {kind}")


# RTL MODULES

Module = collections.namedtuple("Module", "name blocks instances gates")
Block = collections.namedtuple("Block", "clock resets body")


def read_modules(paths):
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
            name = tokens[index + 1][0]
            end = next((position for position in range(index, len(tokens)) if tokens[position][0] == "endmodule"), None)
            if end is None:
                raise DutyError(f"{path}: module {name} has no endmodule")
            modules[name] = read_module(path, text, tokens, index + 2, end, name, names)
            index = end + 1
    return modules


def read_module(path, text, tokens, start, end, name, names):
    blocks = []
    instances = {}
    gates = []
    index = start
    while index < end:
        word = tokens[index][0]
        if word == "always_ff":
            parser = Parser(path, text, tokens, index + 1, end)
            parser.take("@")
            events = parser.parenthesised()
            edges = [tuple(part.split(None, 1)) for part in re.split(r"\s+or\s+|\s*,\s*", events.strip())]
            if any(len(edge) != 2 or edge[0] not in ("posedge", "negedge") for edge in edges):
                parser.fail(f"always_ff on '{events}'")
            clocks = [signal for edge, signal in edges if edge == "posedge"]
            resets = {f"!{signal}".replace(" ", "") for edge, signal in edges if edge == "negedge"}
            if len(clocks) != 1:
                parser.fail(f"always_ff with {len(clocks)} rising edges")
            blocks.append(Block(clocks[0].replace(" ", ""), resets, parser.statement()))
            index = parser.index
            continue
        if word in names and index + 2 < end:
            parser = Parser(path, text, tokens, index + 1, end)
            if parser.peek() == "#":
                parser.take()
                parser.parenthesised()
            instance = parser.peek()
            if instance and re.fullmatch(r"[A-Za-z_]\w*", instance) and parser.peek(1) == "(":
                parser.take()
                body = parser.parenthesised()
                ports = {}
                for part in split_concatenation(body):
                    match = re.fullmatch(r"\s*\.(\w+)\s*\((.*)\)\s*", part, flags=re.S)
                    if match:
                        ports[match.group(1)] = " ".join(match.group(2).split())
                instances[instance] = (word, ports)
                if word == "lib_clock_gate":
                    if "gated_clk" not in ports or "enable" not in ports:
                        parser.fail(f"clock gate {instance} without gated_clk or enable")
                    gates.append((ports.get("gated_clk", "").replace(" ", ""), ports.get("enable", "")))
                index = parser.index
                continue
        index += 1
    return Module(name, blocks, instances, gates)


def gate_enable(module, clock):
    for gated, enable in module.gates:
        if gated == clock:
            return enable
        match = re.fullmatch(r"(\w+)\[(\w+)\]", gated)
        wanted = re.fullmatch(r"(\w+)\[(.+)\]", clock)
        if match and wanted and match.group(1) == wanted.group(1):
            return re.sub(rf"\b{match.group(2)}\b", wanted.group(2), enable)
    return None


def module_banks(module):
    """Each register of a module with the clock and load condition of each block that assigns it."""
    banks = collections.OrderedDict()
    for block in module.blocks:
        names = []
        collect_names(block.body, names)
        for name in names:
            banks.setdefault(name, []).append((block.clock, load_condition(block.body, name, block.resets)))
    return banks


def trace_clock(clock, chain, modules):
    """The clock as the module that drives it names it, and its gate's enable if it has one.

    chain holds, from the DUT down, each module on the path and the port connections of
    the instance below it. A clock that is a port of the module is followed up to the
    parent's connection."""
    for position in range(len(chain) - 1, -1, -1):
        module = modules[chain[position][0]]
        enable = gate_enable(module, clock)
        if enable is not None:
            return clock, enable
        connections = chain[position][1]
        if connections is None or clock not in connections:
            return clock, None
        clock = connections[clock].replace(" ", "")
    return clock, None


def collect_names(statement, names):
    if statement.kind == "assign":
        for name in statement.names:
            if name not in names:
                names.append(name)
    for child in getattr(statement, "body", []) if statement.kind == "block" else []:
        collect_names(child, names)
    if statement.kind == "for":
        collect_names(statement.body, names)
    if statement.kind == "if":
        collect_names(statement.then, names)
        if statement.otherwise:
            collect_names(statement.otherwise, names)
    if statement.kind == "case":
        for _, body in statement.items:
            collect_names(body, names)


# VCD

def read_header(handle, path):
    """Variables of a VCD by scope path, and the line where the changes begin."""
    scopes = []
    variables = []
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
            variables.append((tuple(scopes), words[4], words[3], int(words[2])))
        elif words[0] == "$enddefinitions":
            return variables
    raise DutyError(f"{path}: no $enddefinitions")


def measure_changes(path, clock_id, watched):
    """Rising edges of the clock, and for each watched id group the cycles in which a
    member changed. Changes are taken per time step, so a register that changes on the
    edge counts in the cycle that this edge starts."""
    groups = collections.defaultdict(list)
    for group, ids in enumerate(watched):
        for identifier in ids:
            groups[identifier].append(group)
    changed_cycles = [0] * len(watched)
    last_cycle = [-1] * len(watched)
    values = {}
    edges = 0
    clock_value = None
    step_changes = set()
    time = None
    end_time = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("$enddefinitions"):
                break
        for line in handle:
            first = line[:1]
            if first == "#":
                if step_changes:
                    for identifier in step_changes:
                        for group in groups[identifier]:
                            if last_cycle[group] != edges:
                                last_cycle[group] = edges
                                changed_cycles[group] += 1
                    step_changes = set()
                try:
                    time = int(line[1:])
                except ValueError:
                    raise DutyError(f"{path}: cannot read time '{line.strip()}'")
                end_time = time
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
            if identifier == clock_id:
                if clock_value == "0" and value == "1":
                    edges += 1
                clock_value = value
            if identifier in groups:
                previous = values.get(identifier)
                values[identifier] = value
                if time is not None and time > 0 and previous is not None and previous != value:
                    step_changes.add(identifier)
    for identifier in step_changes:
        for group in groups[identifier]:
            if last_cycle[group] != edges:
                changed_cycles[group] += 1
    return edges, end_time, changed_cycles


# UNITS AND BANKS

def split_path(path):
    return re.findall(r"(?:[^.\[]|\[[^\]]*\])+", path)


FLOP_NAME = re.compile(r"(.*)\$_(?:S?DFF|DFFE|SDFFE|ALDFF|DFFSR|DLATCH)\w*_")


NETLIST_CELL = re.compile(r"\s*(\w+)\s+\\?(\S+)\s*\(\s*")


def instance_names(path, handle):
    """Instance names of a power table or of a flat synthesized Verilog netlist."""
    if path.endswith(".v"):
        for number, line in enumerate(handle, 1):
            match = NETLIST_CELL.fullmatch(line)
            if match and match.group(1) not in ("module", "assign"):
                yield number, match.group(2)
        return
    if not handle.readline().startswith("instance\t"):
        raise DutyError(f"{path}: neither a power table nor a Verilog netlist")
    for number, line in enumerate(handle, 2):
        yield number, line.split("\t", 1)[0]


def netlist_flops(path):
    """Flops by unit and bank, from the names that synthesis kept."""
    counts = collections.Counter()
    with open(path) as handle:
        for number, name in instance_names(path, handle):
            match = FLOP_NAME.fullmatch(name)
            if not match:
                continue
            parts = split_path(match.group(1))
            unit_end = next((position + 1 for position, part in enumerate(parts[:-1]) if part.startswith("u_")), None)
            if unit_end is None:
                raise DutyError(f"{path}:{number}: flop {name} outside any unit")
            bank = parts[unit_end:-1] + [re.match(r"[^\[]+", parts[-1]).group(0)]
            counts[(".".join(parts[:unit_end]), ".".join(bank))] += 1
    if not counts:
        raise DutyError(f"{path}: no flops")
    return counts


def measure(args):
    with open(args.design) as handle:
        design = json.load(handle)
    root = os.path.dirname(os.path.abspath(args.design))
    if os.path.basename(root) == "designs":
        root = os.path.dirname(root)
    files = [os.path.join(root, name) for name in design["files"]]
    modules = read_modules(files)
    top = args.top or design["top"]
    if top not in modules:
        raise DutyError(f"no module {top} in the design's files")

    with open(args.vcd) as handle:
        variables = read_header(handle, args.vcd)
    dut = tuple(split_path(args.dut))
    clock = tuple(split_path(args.clock))
    clock_id = next((identifier for scopes, name, identifier, _ in variables
                     if scopes + (name,) == clock), None)
    if clock_id is None:
        raise DutyError(f"{args.vcd}: no clock {args.clock}")

    # Module of each instance scope below the DUT. Generate scopes keep their parent's.
    banks = collections.OrderedDict()
    seen_units = set()
    for scopes, name, identifier, width in variables:
        if scopes[:len(dut)] != dut:
            continue
        inner = scopes[len(dut):]
        module = top
        chain = [(top, None)]
        unit_end = None
        known = True
        for position, scope in enumerate(inner):
            if scope.startswith("g_") and re.fullmatch(r"g_\w+(\[\d+\])?", scope):
                continue
            child = modules[module].instances.get(scope) if module in modules else None
            if child is None or child[0] not in modules:
                known = False
                break
            module = child[0]
            chain.append((module, child[1]))
            if unit_end is None:
                unit_end = position + 1
        if not known or unit_end is None:
            continue
        base = re.match(r"[^\[]+", name).group(0)
        found = module_banks_cached(modules, module).get(base)
        if found is None:
            continue
        unit = ".".join(inner[:unit_end])
        seen_units.add(unit)
        if args.unit and unit_key(unit, args.unit) is None:
            continue
        bank = ".".join(list(inner[unit_end:]) + [base])
        key = (unit, bank)
        entry = banks.get(key)
        if entry is None:
            condition, clocks, gated = False, [], False
            for clock, load in found:
                source, enable = trace_clock(clock, chain, modules)
                if enable is not None:
                    load = conjoin(("atom", enable), load)
                    gated = True
                condition = disjoin(condition, load)
                if source not in clocks:
                    clocks.append(source)
            entry = banks[key] = {"module": module, "ids": set(), "elements": {},
                                  "condition": condition, "clocks": clocks, "gated": gated}
        entry["ids"].add(identifier)
        entry["elements"][name] = width

    for pattern in args.unit:
        if not any(unit_key(unit, [pattern]) is not None for unit, _ in banks):
            raise DutyError(f"{args.vcd}: no unit {pattern} with registers below {args.dut} "
                            f"(units: {', '.join(sorted(seen_units))})")
    if not banks:
        raise DutyError(f"{args.vcd}: no register of the RTL below {args.dut}")
    keys = list(banks)
    edges, end_time, counts = measure_changes(args.vcd, clock_id, [banks[key]["ids"] for key in keys])
    if edges == 0:
        raise DutyError(f"{args.vcd}: the clock {args.clock} never rises")
    synthesized = netlist_flops(args.flops) if args.flops else None
    unmatched = []
    if synthesized is not None:
        unmatched = sorted(f"{unit}.{bank} ({count})" for (unit, bank), count in synthesized.items()
                           if (unit, bank) not in banks and (not args.unit or unit_key(unit, args.unit) is not None))
        for item in unmatched:
            print(f"bank_duty: netlist flops with no bank of the RTL: {item}", file=sys.stderr)
    rows = []
    for key, count in zip(keys, counts):
        entry = banks[key]
        declared = sum(entry["elements"].values())
        rows.append({
            "unit": key[0],
            "bank": key[1],
            "module": entry["module"],
            "rtl_bits": declared,
            "flops": synthesized.get(key, 0) if synthesized is not None else declared,
            "condition": show(entry["condition"]),
            "clocks": entry["clocks"],
            "gated": entry["gated"],
            "changed_cycles": count,
            "duty": count / edges,
        })
    result = {"level": args.level, "vcd": os.path.basename(args.vcd), "dut": args.dut,
              "clock": args.clock, "cycles": edges, "end_ps": end_time,
              "flops_from": os.path.abspath(args.flops) if args.flops else "RTL",
              "units": args.unit, "unmatched_flops": unmatched, "banks": rows}
    print(f"{args.level}: {len(rows)} banks, {sum(row['flops'] for row in rows)} flops "
          f"({sum(row['rtl_bits'] for row in rows)} bits in the RTL), {edges} cycles")
    if unmatched:
        raise DutyError(f"{len(unmatched)} banks of the netlist have no register in the run")
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
        handle.write("\n")


_BANKS = {}


def module_banks_cached(modules, name):
    if name not in _BANKS:
        _BANKS[name] = module_banks(modules[name])
    return _BANKS[name]


# DOCUMENT

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def unit_key(unit, units):
    for position, pattern in enumerate(units):
        if re.fullmatch(pattern.replace("[", r"\[").replace("]", r"\]").replace("*", r"[^.]*"), unit):
            return position
    return None


def document(args):
    results = []
    for path in args.results:
        with open(path) as handle:
            results.append(json.load(handle))
    lines = [f".. Generated by scripts/bank_duty.py from simulations {args.run}. Do not edit by hand.", ""]
    title = "Holding register banks"
    lines += [title, "=" * len(title), ""]
    paragraphs = [
        "Each register bank of each unit is listed with its flops, the condition under which the "
        "RTL assigns it, and the fraction of core_clk cycles in which its value changed on the "
        f"workload. The runs are simulations {args.run}. A bank is the bits of one declared register or array, "
        "and a bank inside a generate block or a sub-instance is named by its path in the unit.",
        "The change duty is a lower bound of the load duty, because a load that writes the value "
        "already held changes nothing. A gate driven from the load condition passes the clock in "
        "every load cycle, so its duty is at least the change duty, and equal to it only where "
        "every load writes a new value.",
        f"A bank whose change duty is under {IDLE_DUTY:.0%} and whose clock has no gate in release "
        f"{args.release} is counted as holding. The saving is an estimate, at {GATED_FLOP_UW} uW for each "
        "holding flop moved behind a gate. It leaves out the gate, its enable logic, the clock "
        "tree below it and the enable mux that goes. A holding bank that the RTL loads every "
        "cycle needs an enable of its own (such as the valid bit of its pipeline stage) before it "
        "can be gated.",
        f"Flops are the {args.release} netlist's, which lacks the bits that synthesis removed. Where the RTL "
        "declares more bits, their number follows in parentheses.",
        "A bank on apb_pclk or tbase_clk is marked with its clock. Its duty is still counted in "
        "core_clk cycles, and its flops toggle their clock pins less often than those on "
        "core_clk, so the estimate overstates what gating them would save. Synchronizer stages "
        "are listed like any other bank, although they are no candidates for a gate.",
    ]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 90) + [""]
    for result in results:
        units = result["units"]
        rows = result["banks"]
        heading = f"{result['level']} ({result['cycles']:,} core_clk cycles)"
        lines += [heading, "-" * len(heading), ""]
        summary = collections.OrderedDict()
        for row in sorted(rows, key=lambda item: (unit_key(item["unit"], units) if units else 0, item["unit"])):
            entry = summary.setdefault(row["unit"], {"flops": 0, "gated": 0, "holding": 0, "every": 0})
            entry["flops"] += row["flops"]
            if row["gated"]:
                entry["gated"] += row["flops"]
            elif row["duty"] < IDLE_DUTY:
                entry["holding"] += row["flops"]
                if row["condition"] == "every cycle":
                    entry["every"] += row["flops"]
        total = {key: sum(entry[key] for entry in summary.values()) for key in ("flops", "gated", "holding", "every")}
        lines += ["Summary by unit", "~" * len("Summary by unit"), ""]
        lines += table(("Unit", "Flops", f"Gated in {args.release}", "Holding", "Of these loaded every cycle", "Saving, estimate (mW)"), [
            (f"``{unit}``", f"{entry['flops']:,}", f"{entry['gated']:,}", f"{entry['holding']:,}", f"{entry['every']:,}",
             f"{entry['holding'] * GATED_FLOP_UW / 1000:.2f}")
            for unit, entry in summary.items()] + [
            ("Total", f"{total['flops']:,}", f"{total['gated']:,}", f"{total['holding']:,}", f"{total['every']:,}",
             f"{total['holding'] * GATED_FLOP_UW / 1000:.2f}")])
        lines += [""]
        for unit in summary:
            heading = f"``{unit}``"
            lines += [heading, "~" * len(heading), ""]
            unit_rows = sorted((row for row in rows if row["unit"] == unit), key=lambda item: -item["flops"])
            lines += table(("Bank", "Flops", "Load condition", "Change duty"), [
                (f"``{row['bank']}``", flop_text(row), condition_text(row), f"{row['duty']:.1%}") for row in unit_rows])
            lines += [""]
    with open(args.rst, "w") as handle:
        handle.write("\n".join(lines))


def flop_text(row):
    if row["rtl_bits"] != row["flops"]:
        return f"{row['flops']:,} ({row['rtl_bits']:,})"
    return f"{row['flops']:,}"


def condition_text(row):
    text = row["condition"]
    if len(text) > CONDITION_WIDTH:
        text = text[:CONDITION_WIDTH - 4].rstrip() + " ..."
    if text not in ("every cycle", "never"):
        text = f"``{text}``"
    clocks = [clock for clock in row["clocks"] if clock not in ("clk", "core_clk")]
    if clocks and not row["gated"]:
        text = f"{text} (on {', '.join(clocks)})"
    if row["gated"]:
        text = f"{text} (clock gate)"
    return text


def main():
    parser = argparse.ArgumentParser(description="Register banks, their load conditions and change duty on a run.")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("measure", help="banks of one run's VCD into a JSON file")
    run.add_argument("--design", required=True, help="design JSON whose files are the RTL")
    run.add_argument("--top", help="module of the DUT, default the design's top")
    run.add_argument("--vcd", required=True)
    run.add_argument("--dut", required=True, help="scope of the DUT in the VCD, such as part_bench.dut")
    run.add_argument("--clock", required=True, help="the clock's variable in the VCD, such as part_bench.core_clk")
    run.add_argument("--level", required=True)
    run.add_argument("--unit", action="append", default=[], metavar="PATTERN",
                     help="unit to measure, in the document's order, '*' matching within a name; default every unit")
    run.add_argument("--flops", help="sign-off power table (instances.tsv) or synthesized netlist (.v) "
                     "whose flops are counted per bank")
    run.add_argument("--out", required=True)
    write = commands.add_parser("document", help="reStructuredText tables from measured runs")
    write.add_argument("results", nargs="+")
    write.add_argument("--run", required=True, help="what was simulated, after 'simulations', such as 'of the RTL at ...'")
    write.add_argument("--release", default="1.2", help="release whose netlist and gates are described")
    write.add_argument("--rst", required=True)
    args = parser.parse_args()
    try:
        if args.command == "measure":
            measure(args)
        else:
            document(args)
    except (DutyError, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"bank_duty: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
