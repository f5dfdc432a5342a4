#!/usr/bin/env python3
"""Functional patch between a routed layout's netlist and a resynthesized netlist.

Both netlists are simulated from the same random values on their common leaves (register
outputs, clock gate outputs, memory outputs and input ports). An endpoint (a register's D,
a clock gate's enable, a memory input or an output port) whose value differs has changed.
The new netlist's fan-in cone of each changed endpoint is then copied into the layout, and
every net of that cone whose value equals a net already in the layout (or its inverse) is
taken from the layout, so only logic with a new function becomes new cells. The result is a
list of edits in Tcl that the ECO stage applies, and a summary. Random simulation finds the
patch; the equivalence proofs after the ECO decide whether it is right.
"""
import argparse
import gzip
import random
import re
import sys

# Netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|[()\[\]{}.,;:=]")


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        yield token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def parse_range(tokens, index):
    if tokens[index] != "[":
        return None, index
    high = int(tokens[index + 1])
    low = int(tokens[index + 3])
    return (high, low), index + 5


def parse_verilog(path):
    tokens = list(tokens_of(open(path).read()))
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        module = Module(tokens[index + 1])
        index += 2
        if tokens[index] == "(":
            while tokens[index] != ")":
                if tokens[index] not in "(,":
                    module.ports.append(tokens[index])
                index += 1
            index += 1
        index += 1
        while tokens[index] != "endmodule":
            statement_start = index
            while tokens[index] != ";":
                index += 1
            statement = tokens[statement_start:index]
            index += 1
            if not statement:
                continue
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                bits, position = parse_range(statement, 1)
                for name in statement[position:]:
                    if name == ",":
                        continue
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if bits:
                        module.widths[name] = bits
            elif keyword == "assign":
                equal = statement.index("=")
                module.assigns.append((statement[1:equal], statement[equal + 1:]))
            else:
                cell = statement[0]
                name = statement[1]
                pins = {}
                position = 3
                while position < len(statement):
                    if statement[position] == ".":
                        pin = statement[position + 1]
                        depth = 0
                        start = position + 3
                        end = start
                        while True:
                            if statement[end] == "(":
                                depth += 1
                            elif statement[end] == ")":
                                if depth == 0:
                                    break
                                depth -= 1
                            end += 1
                        pins[pin] = statement[start:end]
                        position = end + 1
                    else:
                        position += 1
                module.instances.append((cell, name, pins))
        modules[module.name] = module
        index += 1
    return modules


def expand(expression, widths):
    """Bits of a connection, most significant first: net names, or '0'/'1' for constants."""
    bits = []
    position = 0
    items = expression
    if items and items[0] == "{":
        items = items[1:-1]
    while position < len(items):
        token = items[position]
        if token == ",":
            position += 1
            continue
        if re.match(r"\d+'[bhd]", token):
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0]]
            number = int(value[1:].replace("x", "0").replace("z", "0"), base)
            bits += [str((number >> bit) & 1) for bit in reversed(range(int(width)))]
            position += 1
            continue
        if position + 1 < len(items) and items[position + 1] == "[":
            if items[position + 3] == ":":
                high, low = int(items[position + 2]), int(items[position + 4])
                step = -1 if high >= low else 1
                bits += [f"{token}[{bit}]" for bit in range(high, low + step, step)]
                position += 6
            else:
                bits.append(f"{token}[{items[position + 2]}]")
                position += 4
            continue
        if token in widths:
            high, low = widths[token]
            step = -1 if high >= low else 1
            bits += [f"{token}[{bit}]" for bit in range(high, low + step, step)]
        else:
            bits.append(token)
        position += 1
    return bits


def port_bits(module, port):
    if port in module.widths:
        high, low = module.widths[port]
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
    return [port]


class Flat:
    """A flat netlist: cells with pin-to-net maps, net drivers and readers."""

    def __init__(self):
        self.parent = {}
        self.cells = {}
        self.inputs = []
        self.outputs = []

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Constants and top-level names win, so a net keeps the name the layout gives it
        if second in ("0", "1") or (second.count("/") < first.count("/") and first not in ("0", "1")):
            first, second = second, first
        self.parent[second] = first


def flatten(modules, top):
    flat = Flat()

    def visit(module, prefix):
        def net(name):
            if name in ("0", "1"):
                return name
            return prefix + name
        for left, right in module.assigns:
            for a, b in zip(expand(left, module.widths), expand(right, module.widths)):
                flat.union(net(a), net(b))
        for cell, name, pins in module.instances:
            if cell in modules:
                child = modules[cell]
                for pin, expression in pins.items():
                    for a, b in zip(port_bits(child, pin), expand(expression, module.widths)):
                        flat.union(f"{prefix}{name}/{a}", net(b))
                visit(child, f"{prefix}{name}/")
            else:
                connections = {}
                for pin, expression in pins.items():
                    bits = expand(expression, module.widths)
                    if len(bits) == 1 and not cell.startswith("fake"):
                        connections[pin] = net(bits[0])
                    else:
                        for position, bit in enumerate(bits):
                            connections[f"{pin}[{len(bits) - 1 - position}]"] = net(bit)
                flat.cells[prefix + name] = (cell, connections)

    module = modules[top]
    visit(module, "")
    for port in module.ports:
        for bit in port_bits(module, port):
            (flat.inputs if module.directions[port] == "input" else flat.outputs).append(bit)
    for name, (cell, connections) in flat.cells.items():
        flat.cells[name] = (cell, {pin: flat.find(value) for pin, value in connections.items()})
    flat.inputs = [(bit, flat.find(bit)) for bit in flat.inputs]
    flat.outputs = [(bit, flat.find(bit)) for bit in flat.outputs]
    return flat


# Cell functions from Liberty

def read_liberty(paths, wanted):
    library = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in library:
                continue
            depth = 0
            position = match.end() - 1
            while True:
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            body = text[match.end():position]
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) or "is_macro_cell" in body
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                depth = 0
                end = pin.end() - 1
                while True:
                    if body[end] == "{":
                        depth += 1
                    elif body[end] == "}":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pin_body = body[pin.end():end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                clock = re.search(r"\bclock\s*:\s*true", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None, bool(clock))
            # Buses of memories are listed as bus(...) with pin(...) members above, or as bus only
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)", body):
                pins.setdefault(bus.group(1), (bus.group(2), None, False))
            library[name] = (sequential or not pins, pins)
    return library


def python_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return expression.strip()


# Simulation

class Simulator:
    def __init__(self, flat, library, leaf_value, register_key):
        self.flat = flat
        self.library = library
        self.leaf_value = leaf_value
        self.register_key = register_key
        self.driver = {}
        self.readers = {}
        for name, (cell, pins) in flat.cells.items():
            sequential, cell_pins = library[cell]
            for pin, net in pins.items():
                direction = cell_pins.get(pin, ("input", None, False))[0] if not cell.startswith("fake") \
                    else memory_direction(pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.readers.setdefault(net, []).append((name, pin))
        for bit, net in flat.inputs:
            self.driver.setdefault(net, ("port", bit))
        self.values = {}
        self.compiled = {}

    def leaf_of(self, net):
        """The leaf key of a net that a register, memory, port or constant drives, else None."""
        if net in ("0", "1"):
            return ("const", net)
        source = self.driver.get(net)
        if source is None:
            return ("undriven", net)
        name, pin = source
        if name == "port":
            return ("port", pin)
        cell = self.flat.cells[name][0]
        sequential, pins = self.library[cell]
        if sequential:
            return ("register", self.register_key(name), pin)
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf_of(current)
            if leaf is not None:
                self.values[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, pins = self.flat.cells[name]
            inputs = [pins[p] for p in self.library[cell][1] if p in pins and p != pin
                      and self.library[cell][1][p][0] == "input"]
            missing = [n for n in inputs if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.library[cell][1][pin][1]
            if function is None:
                sys.exit(f"eco_patch: {cell} pin {pin} has no function")
            key = (cell, pin)
            if key not in self.compiled:
                self.compiled[key] = compile(python_function(function), key[0], "eval")
            scope = {p: self.values[pins[p]] for p in self.library[cell][1] if p in pins and p != pin}
            self.values[current] = eval(self.compiled[key], {}, scope) & MASK
            stack.pop()
        return self.values[net]


def memory_direction(pin):
    return "output" if re.sub(r"\[\d+\]$", "", pin).endswith("_out") else "input"


# Exact comparison by binary decision diagrams, for the endpoints and nets inside the scope

class Undecided(Exception):
    pass


class Diagrams:
    def __init__(self, limit):
        self.nodes = [(None, 0, 0), (None, 1, 1)]
        self.unique = {}
        self.computed = {}
        self.limit = limit
        self.order = {}

    def variable(self, leaf):
        if leaf not in self.order:
            self.order[leaf] = len(self.order)
        return self.make(self.order[leaf], 0, 1)

    def make(self, var, low, high):
        if low == high:
            return low
        key = (var, low, high)
        node = self.unique.get(key)
        if node is None:
            if len(self.nodes) >= self.limit:
                raise Undecided()
            node = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = node
        return node

    def ite(self, f, g, h):
        if f == 1:
            return g
        if f == 0:
            return h
        if g == h:
            return g
        if g == 1 and h == 0:
            return f
        key = (f, g, h)
        if key in self.computed:
            return self.computed[key]
        top = min(self.nodes[n][0] for n in (f, g, h) if n > 1)

        def cofactors(n):
            if n <= 1 or self.nodes[n][0] != top:
                return n, n
            return self.nodes[n][1], self.nodes[n][2]
        f0, f1 = cofactors(f)
        g0, g1 = cofactors(g)
        h0, h1 = cofactors(h)
        result = self.make(top, self.ite(f0, g0, h0), self.ite(f1, g1, h1))
        self.computed[key] = result
        return result


class Function:
    def __init__(self, diagrams, node):
        self.diagrams = diagrams
        self.node = node

    def __and__(self, other):
        return Function(self.diagrams, self.diagrams.ite(self.node, other.node, 0))

    def __or__(self, other):
        return Function(self.diagrams, self.diagrams.ite(self.node, 1, other.node))

    def __xor__(self, other):
        inverse = self.diagrams.ite(other.node, 0, 1)
        return Function(self.diagrams, self.diagrams.ite(self.node, inverse, other.node))

    def __invert__(self):
        return Function(self.diagrams, self.diagrams.ite(self.node, 0, 1))


def exact(simulator, diagrams, net, memo):
    """The diagram of a net over the simulator's leaves."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        leaf = simulator.leaf_of(current)
        if leaf is not None:
            if leaf[0] == "const":
                memo[current] = 1 if leaf[1] == "1" else 0
            else:
                memo[current] = diagrams.variable(leaf)
            stack.pop()
            continue
        name, pin = simulator.driver[current]
        cell, pins = simulator.flat.cells[name]
        cell_pins = simulator.library[cell][1]
        inputs = [pins[p] for p in cell_pins if p in pins and p != pin and cell_pins[p][0] == "input"]
        missing = [n for n in inputs if n not in memo]
        if missing:
            stack.extend(missing)
            continue
        scope = {p: Function(diagrams, memo[pins[p]]) for p in cell_pins if p in pins and p != pin}
        key = (cell, pin)
        if key not in simulator.compiled:
            simulator.compiled[key] = compile(python_function(cell_pins[pin][1]), cell, "eval")
        memo[current] = eval(simulator.compiled[key], {}, scope).node
        stack.pop()
    return memo[net]


VECTORS = 1 << 15
MASK = (1 << VECTORS) - 1


def make_leaf_value(seed):
    cache = {}
    blocks = [0.5, 0.5, 0.2, 0.8, 0.05, 0.95, 0.5, 0.3]
    width = VECTORS // len(blocks)

    def leaf_value(leaf):
        if leaf in cache:
            return cache[leaf]
        if leaf[0] == "const":
            value = MASK if leaf[1] == "1" else 0
        else:
            generator = random.Random(f"{seed}:{leaf}")
            value = 0
            for index, share in enumerate(blocks):
                bits = 0
                if share == 0.5:
                    bits = generator.getrandbits(width)
                else:
                    for bit in range(width):
                        if generator.random() < share:
                            bits |= 1 << bit
                value |= bits << (index * width)
        cache[leaf] = value
        return value
    return leaf_value


def register_key(name):
    return re.sub(r"\$.*$", "", name)


# Endpoints: the data pins of sequential cells, and output ports

def endpoints(simulator, library, inserted_ports):
    found = {}
    for name, (cell, pins) in simulator.flat.cells.items():
        sequential, cell_pins = library[cell]
        if not sequential:
            continue
        for pin, net in pins.items():
            if cell.startswith("fake"):
                if memory_direction(pin) != "input" or pin.endswith("clk"):
                    continue
            else:
                direction, function, clock = cell_pins.get(pin, ("input", None, False))
                if direction != "input" or clock or pin in ("CLK", "SE", "SI"):
                    continue
            found[("register", register_key(name), pin)] = (name, pin, net)
    for bit, net in simulator.flat.outputs:
        if re.sub(r"\[\d+\]$", "", bit) not in inserted_ports:
            found[("port", bit)] = ("port", bit, net)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", required=True, help="flat netlist of the routed layout")
    parser.add_argument("--synth", required=True, help="netlist of the patched RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--scope", default="", help="hierarchy whose nets may be reused, as u_unit/")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--node-limit", type=int, default=2000000)
    parser.add_argument("--inserted-ports", default="scan_out",
                        help="output ports that the layout adds or rewires (scan), left out of the comparison")
    args = parser.parse_args()

    layout = flatten(parse_verilog(args.layout), args.top)
    synth = flatten(parse_verilog(args.synth), args.top)
    wanted = {cell for flat in (layout, synth) for cell, _ in flat.cells.values()}
    library = read_liberty(args.liberty, wanted)
    unknown = sorted(cell for cell in wanted if cell not in library and not cell.startswith("fake"))
    if unknown:
        sys.exit(f"eco_patch: no Liberty view of {', '.join(unknown)}")
    for cell in wanted:
        if cell.startswith("fake"):
            library.setdefault(cell, (True, {}))

    leaf_value = make_leaf_value(args.seed)
    old = Simulator(layout, library, leaf_value, register_key)
    new = Simulator(synth, library, leaf_value, register_key)

    # Changed, added and removed endpoints
    inserted_ports = args.inserted_ports.split(",")
    old_ends = endpoints(old, library, inserted_ports)
    new_ends = endpoints(new, library, inserted_ports)
    # Inside the scope each endpoint is compared exactly, since random values rarely reach
    # a state machine's corner. Outside it random values must find no difference at all.
    diagrams = Diagrams(args.node_limit)
    old_memo = {}
    new_memo = {}
    undecided = []

    def same(old_net, new_net):
        try:
            return exact(old, diagrams, old_net, old_memo) == exact(new, diagrams, new_net, new_memo)
        except Undecided:
            return None

    changed = []
    added = []
    for key, (name, pin, net) in sorted(new_ends.items()):
        if key not in old_ends:
            added.append(key)
            continue
        if old.value(old_ends[key][2]) != new.value(net):
            changed.append(key)
        elif key[0] == "register" and key[1].startswith(args.scope):
            verdict = same(old_ends[key][2], net)
            if verdict is None:
                undecided.append(key)
                changed.append(key)
            elif not verdict:
                changed.append(key)
    outside = [key for key in changed if not (key[0] == "register" and key[1].startswith(args.scope))]
    if outside:
        sys.exit(f"eco_patch: endpoints outside {args.scope} changed: {outside[:5]}")
    removed = sorted(key for key in old_ends if key not in new_ends
                     and not (key[0] == "register" and key[2] in ("SE", "SI")))
    removed = [key for key in removed if key[0] != "register" or key[1].split("/")[-1] not in ("",)]

    # Layout nets by value, within the scope and at its inputs
    # Nets that may be reused: those of the scope's cells, the nets between units (top-level
    # names) and the outputs of every register and memory
    index = {}
    for name, (cell, pins) in layout.cells.items():
        in_scope = name.startswith(args.scope)
        sequential = library[cell][0]
        for pin, net in pins.items():
            if net in ("0", "1") or "clk" in net.lower() or "scan" in net.lower():
                continue
            leaf = old.leaf_of(net)
            if in_scope or "/" not in net or (leaf is not None and leaf[0] == "register"):
                index.setdefault(old.value(net), []).append(net)

    def layout_net(value, new_net, inverted=False):
        candidates = index.get(value)
        if not candidates:
            return None
        for candidate in sorted(set(candidates), key=lambda n: (not n.startswith(args.scope), n.startswith("net"), n)):
            try:
                wanted = exact(new, diagrams, new_net, new_memo)
                if inverted:
                    wanted = diagrams.ite(wanted, 0, 1)
                if exact(old, diagrams, candidate, old_memo) == wanted:
                    return candidate
            except Undecided:
                return None
        return None

    # Cones of the changed and added endpoints, copied where no layout net has the value
    edits = []
    new_cells = []
    new_nets = {}
    inverters = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{args.prefix}{kind}{counter[0]}"

    def build(net):
        if net in new_nets:
            return new_nets[net]
        value = new.value(net)
        reuse = layout_net(value, net)
        if reuse is not None:
            new_nets[net] = ("net", reuse)
            return new_nets[net]
        inverse = layout_net(MASK & ~value, net, inverted=True)
        if inverse is not None:
            if inverse not in inverters:
                name = fresh("inv")
                out = fresh("net")
                inverters[inverse] = ("new", out)
                new_cells.append((name, "INVx1_ASAP7_75t_L", {"A": ("net", inverse), "Y": ("new", out)}, None))
            new_nets[net] = inverters[inverse]
            return new_nets[net]
        source = new.driver.get(net)
        if source is None or source[0] == "port":
            sys.exit(f"eco_patch: {net} of the new netlist has no driver in the layout")
        name, pin = source
        cell, pins = synth.cells[name]
        out = fresh("net")
        new_nets[net] = ("new", out)
        sequential = library[cell][0]
        connections = {}
        for other, other_net in pins.items():
            if other == pin:
                connections[other] = ("new", out)
            elif sequential and other in ("CLK",):
                connections[other] = ("clock", other_net)
            else:
                connections[other] = build(other_net)
        register = register_key(name) if sequential else None
        new_cells.append((name if sequential else fresh("cell"), cell, connections, name if sequential else None))
        return new_nets[net]

    for key in changed + added:
        name, pin, net = new_ends[key]
        if key[0] == "port":
            sys.exit(f"eco_patch: output port {key[1]} changed, which needs its driver replaced")
        if key in added:
            continue
        target = build(net)
        edits.append((old_ends[key][0], old_ends[key][1], target))
    for key in added:
        name, pin, net = new_ends[key]
        if name not in {cell[0] for cell in new_cells}:
            sys.exit(f"eco_patch: added endpoint {key} is read by nothing that changed")

    # Edits in Tcl, applied by the ECO stage
    with open(args.edits, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py from the layout and the patched netlist\n")
        for name, cell, connections, source in new_cells:
            handle.write(f"eco_cell {{{name}}} {cell}\n")
        for name, cell, connections, source in new_cells:
            for pin, (kind, net) in sorted(connections.items()):
                handle.write(f"eco_connect {{{name}}} {pin} {kind} {{{net}}}\n")
        for instance, pin, (kind, net) in edits:
            handle.write(f"eco_connect {{{instance}}} {pin} {kind} {{{net}}}\n")

    print(f"eco_patch: {len(new_ends)} endpoints, {len(changed)} changed ({len(undecided)} undecided, "
          f"copied as changed), {len(added)} added, {len(removed)} gone")
    for key in changed:
        print(f"  changed {key[1]} {key[2] if len(key) > 2 else ''}")
    for key in added:
        print(f"  added {key[1]} {key[2] if len(key) > 2 else ''}")
    for key in removed:
        print(f"  gone {key[1]} {key[2] if len(key) > 2 else ''}")
    registers = [cell for cell in new_cells if cell[3]]
    print(f"eco_patch: {len(new_cells)} new cells ({len(registers)} registers), "
          f"{sum(1 for value in new_nets.values() if value[0] == 'net')} nets taken from the layout")
    if removed:
        sys.exit("eco_patch: the patch removes endpoints, which this stage does not do")


if __name__ == "__main__":
    main()
