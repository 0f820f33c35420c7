import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

# DOMAINS
# Each reset port with the clock of its own domain. A register without an asynchronous
# clear belongs to the reset of its clock.
RESETS = {"core_rst_n": "core_clk", "apb_presetn": "apb_pclk", "tbase_rst_n": "tbase_clk"}
CLOCKS = sorted(set(RESETS.values()))
HOME = {clock: reset for reset, clock in RESETS.items()}
SCAN_PINS = {"SCD", "SCE"}
STATIC = {"scan_mode", "scan_en"}   # held at 0 in functional operation


def fail(text):
    print(f"reset-domains: cannot check, {text}")
    sys.exit(1)


# LIBERTY
def read_liberty(path, cells):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []
    cell = None
    pieces = re.split(r"([{};])", text)
    for index in range(0, len(pieces), 2):
        statement = pieces[index].strip()
        delimiter = pieces[index + 1] if index + 1 < len(pieces) else ""
        if delimiter == "{":
            header = re.fullmatch(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)", statement)
            kind, name = (header.group(1), header.group(2).strip()) if header else (statement, "")
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                cell = {"pins": {}, "state": {}, "gate": False}
                cells[name] = cell
            continue
        attribute = re.fullmatch(r"(\w+)\s*:\s*\"?([^\"]*)\"?", statement, flags=re.S)
        if attribute:
            key, value = attribute.group(1), attribute.group(2).strip()
            if cell is None or not stack:
                continue
            kind = stack[-1][0]
            if kind == "cell" and key == "clock_gating_integrated_cell":
                cell["gate"] = True
            elif kind in ("pin", "bus") and len(stack) == 3:
                pin = cell["pins"].setdefault(stack[-1][1], {})
                pin[key] = value
            elif kind in ("ff", "latch") and len(stack) == 3:
                cell["state"][key] = value
                cell["state"]["kind"] = kind
        if delimiter == "}" and stack:
            group = stack.pop()
            if group[0] == "cell":
                cell = None


def pins_of(expression):
    return set(re.findall(r"[A-Za-z_]\w*", expression or ""))


def classify(name, cell):
    inputs = [pin for pin, info in cell["pins"].items() if info.get("direction") == "input"]
    outputs = [pin for pin, info in cell["pins"].items() if info.get("direction") == "output"]
    role = {"inputs": set(inputs), "outputs": set(outputs), "clock": set(), "clear": set(),
            "data": set(), "enable": set()}
    state = cell["state"]
    if cell["gate"]:
        role["kind"] = "gate"
        for pin, info in cell["pins"].items():
            if info.get("clock_gate_clock_pin") == "true":
                role["clock"].add(pin)
            if info.get("clock_gate_enable_pin") == "true":
                role["enable"].add(pin)
    elif state:
        role["kind"] = "register"
        role["clock"] = pins_of(state.get("clocked_on", "")) | pins_of(state.get("enable", ""))
        role["clear"] = pins_of(state.get("clear", "")) | pins_of(state.get("preset", ""))
        role["data"] = set(inputs) - role["clock"] - role["clear"] - SCAN_PINS
    elif any(info.get("clock") == "true" for info in cell["pins"].values()):
        role["kind"] = "macro"
        role["clock"] = {pin for pin, info in cell["pins"].items() if info.get("clock") == "true"}
        role["data"] = set(inputs) - role["clock"]
    else:
        role["kind"] = "logic"
        if not outputs:
            role["kind"] = "empty"
    return role


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=]")


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    modules = [tokens[i + 1] for i, token in enumerate(tokens) if token == "module"]
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, a flat netlist holds one")
    return modules[0], tokens


def parse(tokens):
    widths = {}
    ports = {}
    instances = []
    assigns = []
    position = 0
    count = len(tokens)

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def bits(expression):
        result = []
        index = 0
        while index < len(expression):
            token = expression[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            if re.fullmatch(r"\d+'[bBhHdDoO].*", token):
                size = int(token.split("'")[0])
                result.extend(["<const>"] * size)
                index += 1
                continue
            name = name_of(token)
            if index + 1 < len(expression) and expression[index + 1] == "[":
                high = int(expression[index + 2])
                if expression[index + 3] == ":":
                    low = int(expression[index + 4])
                    step = -1 if high >= low else 1
                    result.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                    index += 6
                else:
                    result.append(f"{name}[{high}]")
                    index += 4
                continue
            if name in widths:
                high, low = widths[name]
                step = -1 if high >= low else 1
                result.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                result.append(name)
            index += 1
        return result

    while position < count:
        token = tokens[position]
        if token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            body = tokens[position + 1:end]
            bounds = None
            if body and body[0] == "[":
                bounds = (int(body[1]), int(body[3]))
                body = body[5:]
            for item in body:
                if item == ",":
                    continue
                name = name_of(item)
                if bounds:
                    widths[name] = bounds
                if token != "wire":
                    ports[name] = token
            position = end + 1
            continue
        if token == "assign":
            end = tokens.index(";", position)
            body = tokens[position + 1:end]
            equal = body.index("=")
            assigns.append((bits(body[:equal]), bits(body[equal + 1:])))
            position = end + 1
            continue
        if token in ("module", "endmodule"):
            position = tokens.index(";", position) + 1 if token == "module" else position + 1
            continue
        # cell instance: CELL NAME ( .PIN(expr), ... );
        if position + 2 < count and tokens[position + 2] == "(":
            cell = token
            instance = name_of(tokens[position + 1])
            end = position + 3
            connections = {}
            depth = 1
            while depth:
                if tokens[end] == "." and depth == 1:
                    pin = tokens[end + 1]
                    start = end + 3
                    level = 1
                    stop = start
                    while level:
                        if tokens[stop] == "(":
                            level += 1
                        elif tokens[stop] == ")":
                            level -= 1
                        stop += 1
                    connections[pin] = bits(tokens[start:stop - 1])
                    end = stop
                    continue
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                end += 1
            instances.append((cell, instance, connections))
            position = tokens.index(";", end) + 1
            continue
        position += 1

    bit_ports = {}
    for name, direction in ports.items():
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            for bit in range(high, low + step, step):
                bit_ports[f"{name}[{bit}]"] = direction
        else:
            bit_ports[name] = direction
    return bit_ports, instances, assigns


# CHECK
def main():
    if len(sys.argv) < 3:
        fail("usage: reset_domains.py NETLIST.v LIBERTY.lib [LIBERTY.lib ...]")
    netlist = sys.argv[1]
    cells = {}
    for path in sys.argv[2:]:
        read_liberty(path, cells)
    top, tokens = read_netlist(netlist)
    ports, instances, assigns = parse(tokens)
    for name in list(RESETS) + CLOCKS:
        if ports.get(name) != "input":
            fail(f"{top} has no input port {name}")

    roles = {}
    unknown = sorted({cell for cell, _, _ in instances if cell not in cells})
    if unknown:
        fail(f"no Liberty for {len(unknown)} cells, first {', '.join(unknown[:5])}")
    for name, cell in cells.items():
        roles[name] = classify(name, cell)

    # Connectivity: each net bit has one driver and its loads.
    driver = {}
    loads = defaultdict(list)
    kinds = {}
    for name, direction in ports.items():
        if direction == "input":
            driver[name] = ("port", name, None)
        else:
            loads[name].append(("port", name, None))
    for cell, instance, connections in instances:
        role = roles[cell]
        kinds[instance] = (cell, role, connections)
        for pin, nets in connections.items():
            if pin in role["outputs"]:
                for net in nets:
                    if net != "<const>":
                        driver[net] = ("cell", instance, pin)
            elif pin in role["inputs"]:
                for net in nets:
                    if net != "<const>":
                        loads[net].append(("cell", instance, pin))
    for left, right in assigns:
        for target, source in zip(left, right):
            driver[target] = ("assign", source, None)
            loads[source].append(("assign", target, None))

    def inputs_of(instance):
        cell, role, connections = kinds[instance]
        return [net for pin in role["inputs"] for net in connections.get(pin, [])]

    # Clock of each net, traced back through logic and clock gates to a clock port.
    clock_memo = {}

    def clock_of(net):
        if net in clock_memo:
            return clock_memo[net]
        clock_memo[net] = set()
        found = set()
        source = driver.get(net)
        if source is None or net == "<const>":
            pass
        elif source[0] == "port":
            if net in CLOCKS:
                found = {net}
        elif source[0] == "assign":
            found = clock_of(source[1])
        else:
            cell, role, connections = kinds[source[1]]
            if role["kind"] == "gate":
                for pin in role["clock"]:
                    for bit in connections.get(pin, []):
                        found |= clock_of(bit)
            elif role["kind"] == "logic":
                for bit in inputs_of(source[1]):
                    found |= clock_of(bit)
        clock_memo[net] = found
        return found

    def register_clock(instance):
        cell, role, connections = kinds[instance]
        found = set()
        for pin in role["clock"]:
            for bit in connections.get(pin, []):
                found |= clock_of(bit)
        return found

    # Resets that can change a net at once, without a clock edge: the reset ports
    # themselves and every register output whose asynchronous clear or preset they reach.
    async_memo = {}
    clear_memo = {}

    def clears_of(instance):
        if instance not in clear_memo:
            clear_memo[instance] = set()
            cell, role, connections = kinds[instance]
            found = set()
            for pin in role["clear"]:
                for bit in connections.get(pin, []):
                    found |= async_of(bit)
            clear_memo[instance] = found
        return clear_memo[instance]

    def async_of(net):
        if net in async_memo:
            return async_memo[net]
        async_memo[net] = set()
        found = set()
        source = driver.get(net)
        if source is None or net == "<const>":
            pass
        elif source[0] == "port":
            if net in RESETS:
                found = {net}
        elif source[0] == "assign":
            found = async_of(source[1])
        else:
            instance = source[1]
            cell, role, connections = kinds[instance]
            if role["kind"] == "register":
                found = clears_of(instance)
            elif role["kind"] == "logic":
                for bit in inputs_of(instance):
                    found |= async_of(bit)
        async_memo[net] = found
        return found

    static_memo = {}

    def static(net):
        if net == "<const>":
            return True
        if net not in static_memo:
            static_memo[net] = False
            source = driver.get(net)
            if source is None:
                found = True
            elif source[0] == "port":
                found = net in STATIC
            elif source[0] == "assign":
                found = static(source[1])
            else:
                cell, role, connections = kinds[source[1]]
                found = role["kind"] == "logic" and all(static(bit) for bit in inputs_of(source[1]))
            static_memo[net] = found
        return static_memo[net]

    def through_buffers(net, direction):
        """Follows cells with one live input (buffers, inverters and the scan_mode terms)
        from a net, back to its source or on to its loads."""
        if direction == "back":
            while True:
                source = driver.get(net)
                if source is None or source[0] == "port":
                    return source
                if source[0] == "assign":
                    net = source[1]
                    continue
                cell, role, connections = kinds[source[1]]
                live = [bit for bit in inputs_of(source[1]) if not static(bit)]
                if role["kind"] == "logic" and len(live) == 1:
                    net = live[0]
                    continue
                return source
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for kind, name, pin in loads.get(current, []):
                if kind == "assign":
                    pending.append(name)
                    continue
                if kind == "port":
                    found.append((kind, name, pin))
                    continue
                cell, role, connections = kinds[name]
                if role["kind"] == "logic" and len(role["inputs"]) == 1:
                    for output in role["outputs"]:
                        pending.extend(connections.get(output, []))
                    continue
                found.append((kind, name, pin))
        return found

    def first_stage(instance):
        """A synchronizer's first stage: its data comes straight from a register or a port,
        and its output feeds the data pin of one register of its own clock and nothing else."""
        cell, role, connections = kinds[instance]
        data = [bit for pin in role["data"] for bit in connections.get(pin, [])]
        if len(data) != 1:
            return False
        source = through_buffers(data[0], "back")
        if source is None:
            return False
        if source[0] == "cell" and kinds[source[1]][1]["kind"] != "register":
            return False
        outputs = [bit for pin in role["outputs"] for bit in connections.get(pin, [])]
        targets = []
        for bit in outputs:
            for kind, name, pin in through_buffers(bit, "forward"):
                if kind == "cell" and pin in SCAN_PINS:
                    continue
                targets.append((kind, name, pin))
        if len(targets) != 1:
            return False
        kind, name, pin = targets[0]
        if kind != "cell" or kinds[name][1]["kind"] != "register" or pin not in kinds[name][1]["data"]:
            return False
        return register_clock(name) == register_clock(instance)

    def domain_of(instance):
        cell, role, connections = kinds[instance]
        clocks = register_clock(instance)
        if role["kind"] == "register":
            own = clears_of(instance)
            if own:
                return clocks, own
        return clocks, {HOME[clock] for clock in clocks if clock in HOME}

    # REGISTERS BY CLOCK AND RESET
    registers = [name for name, (cell, role, _) in kinds.items() if role["kind"] == "register"]
    if not registers:
        fail(f"{netlist} has no registers")
    unclocked = sorted(name for name in registers if not register_clock(name) & set(CLOCKS))
    if unclocked:
        fail(f"{len(unclocked)} registers have no clock of {', '.join(CLOCKS)}, first {unclocked[0]}")
    summary = defaultdict(int)
    for name in registers:
        clocks, resets = domain_of(name)
        summary[(",".join(sorted(clocks)) or "no clock", ",".join(sorted(clears_of(name))) or "none")] += 1
    print(f"reset-domains: {netlist}, top {top}, {len(instances)} cells, {len(registers)} registers")
    for (clocks, resets), number in sorted(summary.items()):
        print(f"  {number:6d} registers on {clocks:24s} cleared by {resets}")

    # CROSSINGS
    # Every register, clock gate and macro input that a reset outside its own domain can
    # change at once. A qualifier synchronized into the receiving clock cannot hold such a
    # load off, because it follows the reset by two edges, so only a synchronizer's first
    # stage may take the change.
    def sources(net, reset, seen):
        """Registers (or reset ports) behind a net that the reset clears at once."""
        if net in seen:
            return set()
        seen.add(net)
        if reset not in async_of(net):
            return set()
        source = driver.get(net)
        if source[0] == "port":
            return {f"port {net}"}
        if source[0] == "assign":
            return sources(source[1], reset, seen)
        instance = source[1]
        cell, role, connections = kinds[instance]
        if role["kind"] == "register":
            return {instance}
        found = set()
        for bit in inputs_of(instance):
            found |= sources(bit, reset, seen)
        return found

    crossings = defaultdict(set)
    synchronized = 0
    for name, (cell, role, connections) in kinds.items():
        if role["kind"] == "register":
            pins = role["data"]
        elif role["kind"] == "gate":
            pins = role["enable"]
        elif role["kind"] == "macro":
            pins = role["data"]
        else:
            continue
        nets = [bit for pin in pins for bit in connections.get(pin, []) if bit != "<const>"]
        foreign = set()
        clocks, resets = domain_of(name)
        for bit in nets:
            foreign |= async_of(bit) - resets
        if not foreign:
            continue
        if role["kind"] == "register" and first_stage(name):
            synchronized += 1
            continue
        for reset in foreign:
            starts = set()
            for bit in nets:
                starts |= sources(bit, reset, set())
            for start in starts:
                crossings[(start, reset)].add((name, ",".join(sorted(clocks)), ",".join(sorted(resets))))

    print(f"  {synchronized} synchronizer first stages take a reset-driven signal")
    for (start, reset), ends in sorted(crossings.items()):
        ends = sorted(ends)
        where = "" if start.startswith("port") else " on " + ",".join(sorted(register_clock(start)))
        print(f"VIOLATION: {start}{where}, cleared by {reset} at once, reaches {len(ends)} "
              f"inputs of another reset domain")
        for end, clocks, resets in ends[:6]:
            print(f"    {end} ({clocks}, reset {resets})")
        if len(ends) > 6:
            print(f"    ... {len(ends) - 6} more")
    if crossings:
        print(f"reset-domains: FAIL, {len(crossings)} registers cleared by another domain's reset")
        sys.exit(1)
    print("reset-domains: pass")


if __name__ == "__main__":
    main()
