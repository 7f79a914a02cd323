#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import hashlib
import re
import sys

# Random simulation width: a limit that changes one value in 256 still differs in about 64 of them.
WIDTH = 16384
MASK = (1 << WIDTH) - 1

# Pins that carry test or clock, never the functional next state
SKIPPED_PINS = {"CLK", "SE", "SI"}

# Ports held in functional mode
HELD_PORTS = {"scan_en": 0, "test_mode": 0}


# LIBERTY
def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(path, cells):
    """Pin directions and output functions of every cell; sequential cells and macros have none."""
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open_text(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
            if match and cell is None:
                cell = {"pins": {}, "sequential": False}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match and pin is None:
                    pin = cell["pins"].setdefault(match.group(2), {"direction": None, "function": None})
                    pin_depth = depth
                elif re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", text):
                    cell["sequential"] = True
                elif pin is not None:
                    match = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
                    if match and depth == pin_depth + 1:
                        pin["direction"] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                    if match and depth == pin_depth + 1:
                        pin["function"] = match.group(1)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None


# FUNCTIONS
# Liberty's operators: ! or ' for not, * & or juxtaposition for and, + | for or, ^ for xor.
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values) ^ MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# VERILOG
def name_of(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_top(text, separator):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        if character == separator and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current)
    return parts


def expand(expression, widths):
    """The bits of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1], ","):
            bits.extend(expand(part, widths))
        return bits
    match = re.fullmatch(r"(\d+)'b([01]+)", expression)
    if match:
        return [f"1'b{bit}" for bit in match.group(2)]
    name = name_of(expression)
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


class Netlist:
    def __init__(self, path, top):
        self.ports = {}          # bit -> input or output
        self.instances = {}      # name -> (master, {pin: net})
        self.aliases = {}        # net -> net it copies
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = re.search(r"module\s+" + re.escape(top) + r"\b(.*?)endmodule", text, re.S)
        if not body:
            raise ValueError(f"no module {top} in {path}")
        widths = {}
        statements = [s.strip() for s in body.group(1).split(";")]
        for statement in statements:
            match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if match:
                names = [name_of(n) for n in match.group(5).split(",") if n.strip()]
                for name in names:
                    if match.group(2):
                        widths[name] = (int(match.group(3)), int(match.group(4)))
                    if match.group(1) in ("input", "output"):
                        for bit in expand(name, widths):
                            self.ports[bit] = match.group(1)
        for statement in statements:
            if re.match(r"(input|output|inout|wire)\b", statement) or statement.startswith("(") or not statement:
                continue
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if match:
                for left, right in zip(expand(match.group(1), widths), expand(match.group(2), widths)):
                    self.aliases[left] = right
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise ValueError(f"unparsed statement in {path}: {statement[:120]!r}")
            master, name, connections = match.group(1), name_of(match.group(2)), match.group(3)
            pins = {}
            for connection in split_top(connections, ","):
                connection = connection.strip()
                if not connection:
                    continue
                pin_match = re.match(r"\.(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$", connection, re.S)
                if not pin_match:
                    raise ValueError(f"unparsed connection of {name}: {connection!r}")
                pin = name_of(pin_match.group(1))
                value = pin_match.group(2).strip()
                if not value:
                    continue
                bits = expand(value, widths)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            self.instances[name] = (master, pins)


# SIMULATION
def leaf_value(identity):
    seed = hashlib.sha256(identity.encode()).digest()
    generator = __import__("random").Random(seed)
    return generator.getrandbits(WIDTH)


class Model:
    """Values of every net for random register outputs and inputs, one bit per pattern."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None and not pins:
                continue
            if cell is None:
                raise ValueError(f"no Liberty for {master} ({name})")
            for pin, net in pins.items():
                direction = pin_direction(cell, pin)
                if direction == "output":
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}
        self.trees = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            needed = self.inputs_needed(current)
            missing = [n for n in needed if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = self.compute(current)
            stack.pop()
        return self.values[net]

    def source(self, net):
        """What defines a net: a constant, a port, an alias, a gate or a leaf."""
        if net in ("1'b0", "1'b1"):
            return ("const", int(net[-1]))
        if net in self.netlist.aliases:
            return ("alias", self.netlist.aliases[net])
        if net in self.driver:
            name, pin = self.driver[net]
            master = self.netlist.instances[name][0]
            cell = self.cells[master]
            function = cell["pins"].get(pin.split("[")[0], {}).get("function")
            if cell["sequential"] or not function:
                return ("leaf", f"{name}/{pin}")
            return ("gate", name, pin)
        if self.netlist.ports.get(net) == "input":
            if net in HELD_PORTS:
                return ("const", HELD_PORTS[net])
            return ("leaf", f"port:{net}")
        return ("const", 0)

    def inputs_needed(self, net):
        source = self.source(net)
        if source[0] == "alias":
            return [source[1]]
        if source[0] == "gate":
            name, pin = source[1], source[2]
            pins = self.netlist.instances[name][1]
            tree = self.tree(name, pin)
            return [pins[p] for p in tree_pins(tree) if p in pins]
        return []

    def tree(self, name, pin):
        master = self.netlist.instances[name][0]
        key = (master, pin)
        if key not in self.trees:
            self.trees[key] = compile_function(self.cells[master]["pins"][pin]["function"])
        return self.trees[key]

    def compute(self, net):
        source = self.source(net)
        if source[0] == "const":
            return MASK if source[1] else 0
        if source[0] == "leaf":
            return leaf_value(source[1])
        if source[0] == "alias":
            return self.values[source[1]]
        name, pin = source[1], source[2]
        pins = self.netlist.instances[name][1]
        tree = self.tree(name, pin)
        values = {p: self.values[pins[p]] if p in pins else 0 for p in tree_pins(tree)}
        return evaluate(tree, values)


def pin_direction(cell, pin):
    entry = cell["pins"].get(pin) or cell["pins"].get(pin.split("[")[0])
    if entry is None:
        raise ValueError(f"pin {pin} not in Liberty")
    return entry["direction"]


def tree_pins(tree):
    if tree[0] == "pin":
        return [tree[1]]
    if tree[0] == "const":
        return []
    found = []
    for child in tree[1:]:
        for pin in tree_pins(child):
            if pin not in found:
                found.append(pin)
    return found


# ENDPOINTS
def endpoints(model):
    """Every input pin of a register or macro, and every output port, by name."""
    found = {}
    netlist = model.netlist
    for name, (master, pins) in netlist.instances.items():
        cell = model.cells.get(master)
        if cell is None:
            continue
        if not cell["sequential"] and any(p["function"] for p in cell["pins"].values()):
            continue
        for pin, net in pins.items():
            if pin_direction(cell, pin) == "input" and pin not in SKIPPED_PINS:
                found[f"{name}/{pin}"] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            found[f"port:{port}"] = port
    return found


def main():
    parser = argparse.ArgumentParser(description="Find the registers whose next state a new netlist changes, "
                                     "and the gates that bring the new cones into a placed netlist.")
    parser.add_argument("--placed", required=True, help="netlist written from the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--def", dest="def_file", help="placed DEF, to prefer nearby nets")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True, help="the edits, one per line, for the layout script")
    parser.add_argument("--inserted", action="append", default=[],
                        help="output ports that the layout adds or rewires (scan), not compared")
    parser.add_argument("--expect", type=int, help="fail unless exactly this many endpoints change")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    placed = Netlist(arguments.placed, arguments.top)
    new = Netlist(arguments.new, arguments.top)
    placed_model = Model(placed, cells)
    new_model = Model(new, cells)

    # CHANGED ENDPOINTS
    placed_ends = endpoints(placed_model)
    new_ends = endpoints(new_model)
    missing = sorted(set(new_ends) - set(placed_ends))
    if missing:
        raise SystemExit(f"endpoints of the new netlist missing from the placed one: {missing[:10]}")
    changed = []
    for end in sorted(new_ends):
        if any(fnmatch.fnmatchcase(end, f"port:{pattern}") for pattern in arguments.inserted):
            continue
        if placed_model.value(placed_ends[end]) != new_model.value(new_ends[end]):
            changed.append(end)
    print(f"{len(new_ends)} endpoints compared, {len(changed)} changed")
    for end in changed:
        print(f"  changed {end}")
    if arguments.expect is not None and len(changed) != arguments.expect:
        raise SystemExit(f"expected {arguments.expect} changed endpoints, found {len(changed)}")
    if not changed:
        raise SystemExit("the new netlist changes no endpoint of the placed one")
    if any(end.startswith("port:") for end in changed):
        raise SystemExit("an output port changed; only register and macro inputs are patched")

    # PLACED NETS BY VALUE
    # Every net of the placed netlist that a gate, a register or a port defines
    for net in list(placed_model.driver) + [p for p, d in placed.ports.items() if d == "input"]:
        placed_model.value(net)
    by_value = {}
    for net, value in placed_model.values.items():
        if net.startswith("1'b"):
            continue
        by_value.setdefault(value, []).append(net)
    locations = read_locations(arguments.def_file) if arguments.def_file else {}

    # NEW CONES
    # A new net whose value some placed net already has is taken from that net, the one driven
    # nearest to the register; the rest of the cone is copied gate by gate.
    edits = []
    made = {}
    counter = [0]

    def realize(net, near):
        if net in made:
            return made[net]
        value = new_model.value(net)
        if value in by_value:
            candidates = by_value[value]
            made[net] = min(candidates, key=lambda c: (distance(placed_model, locations, c, near), c))
            return made[net]
        source = new_model.source(net)
        if source[0] == "alias":
            made[net] = realize(source[1], near)
            return made[net]
        if source[0] != "gate":
            raise SystemExit(f"new net {net} ({source}) matches no placed net")
        name = source[1]
        master, pins = new.instances[name]
        cell_name = f"{arguments.prefix}_{counter[0]}"
        counter[0] += 1
        connections = {}
        outputs = {}
        for pin, pin_net in pins.items():
            if pin_direction(cells[master], pin) == "output":
                outputs[pin] = pin_net
        for pin, pin_net in outputs.items():
            made[pin_net] = f"{cell_name}_{pin}"
            connections[pin] = made[pin_net]
        for pin, pin_net in pins.items():
            if pin not in outputs:
                connections[pin] = realize(pin_net, near)
        edits.append(("cell", cell_name, master, name, connections))
        return made[net]

    rewires = []
    for end in changed:
        instance, pin = end.split("/", 1)
        new_net = realize(new_ends[end], instance)
        rewires.append(("connect", instance, pin, placed_ends[end], new_net))

    # DEAD GATES
    # Gates of the old cones that drive nothing once the registers take the new cones
    loads = {net: list(entries) for net, entries in placed_model.loads.items()}
    for _, instance, pin, old_net, new_net in rewires:
        loads[old_net] = [entry for entry in loads.get(old_net, []) if entry != (instance, pin)]
    for edit in edits:
        for pin, net in edit[4].items():
            if pin_direction(cells[edit[2]], pin) == "input":
                loads.setdefault(net, []).append((edit[1], pin))
    removed = []
    queue = [old_net for _, _, _, old_net, _ in rewires]
    while queue:
        net = queue.pop()
        if loads.get(net) or placed.ports.get(net) == "output" or net not in placed_model.driver:
            continue
        if any(placed.aliases.get(alias) == net for alias in placed.aliases):
            continue
        name, _ = placed_model.driver[net]
        master, pins = placed.instances[name]
        cell = cells[master]
        if cell["sequential"] or name in removed:
            continue
        outputs = [n for p, n in pins.items() if pin_direction(cell, p) == "output"]
        if any(loads.get(n) for n in outputs):
            continue
        removed.append(name)
        for pin, input_net in pins.items():
            if pin_direction(cell, pin) == "input":
                loads[input_net] = [entry for entry in loads.get(input_net, []) if entry[0] != name]
                queue.append(input_net)

    # CHECK
    # The placed netlist with the edits applied must give every endpoint the
    # new netlist's value.
    removed_masters = {name: placed.instances[name][0] for name in removed}
    for kind, cell_name, master, source_name, connections in edits:
        placed.instances[cell_name] = (master, dict(connections))
    for _, instance, pin, old_net, new_net in rewires:
        placed.instances[instance][1][pin] = new_net
    for name in removed:
        del placed.instances[name]
    patched_model = Model(placed, cells)
    patched_ends = endpoints(patched_model)
    wrong = [end for end in changed if patched_model.value(patched_ends[end]) != new_model.value(new_ends[end])]
    wrong += [end for end in sorted(new_ends) if end not in changed and not end.startswith("port:scan_out")
              and patched_model.value(patched_ends[end]) != placed_model.value(placed_ends[end])]
    if wrong:
        raise SystemExit(f"the edits leave {len(wrong)} endpoints wrong: {wrong[:10]}")
    print(f"edits checked: all {len(new_ends)} endpoints take the new netlist's values")

    # EDITS
    with open(arguments.out, "w") as handle:
        for kind, cell_name, master, source_name, connections in edits:
            pairs = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
            handle.write(f"cell {cell_name} {master} {{{source_name}}} {{{pairs}}}\n")
        for kind, instance, pin, old_net, new_net in rewires:
            handle.write(f"connect {{{instance}}} {pin} {{{old_net}}} {{{new_net}}}\n")
        for name in removed:
            handle.write(f"remove {{{name}}} {removed_masters[name]}\n")
    print(f"{len(edits)} cells added, {len(rewires)} pins moved, {len(removed)} cells removed")
    for kind, cell_name, master, source_name, connections in edits:
        print(f"  add    {cell_name} {master} (as {source_name})")
    for name in removed:
        print(f"  remove {name} {removed_masters[name]}")


def read_locations(path):
    locations = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    locations[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return locations


def distance(model, locations, net, near):
    here = locations.get(near)
    source = model.driver.get(net)
    if here is None or source is None or source[0] not in locations:
        return float("inf")
    there = locations[source[0]]
    return abs(here[0] - there[0]) + abs(here[1] - there[1])


if __name__ == "__main__":
    sys.exit(main())
