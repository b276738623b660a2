import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

GENERATED = re.compile(r"^_\d+_$")
FLAVOUR = re.compile(r"_ASAP7_75t_[A-Z]+$")


# LIBERTY
class Master:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clocks = set()
        self.sequential = False

    def combinational(self):
        return not self.sequential and bool(self.functions) and all(
            self.functions.get(pin) is not None for pin, direction in self.directions.items() if direction == "output"
        )


def read_liberty(paths):
    masters = {}
    group = re.compile(r"^\s*(\w+)\s*\(([^{]*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lines:
            stack = []
            master = None
            for line in lines:
                found = group.match(line)
                if found:
                    kind, name = found.group(1), found.group(2).split(",")[0].strip().strip('"')
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 2:
                        master = masters.setdefault(name, Master(name))
                    elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank") and len(stack) == 3:
                        master.sequential = True
                    line = line[found.end():]
                found = attribute.match(line)
                if found and master is not None and len(stack) >= 2 and stack[1][0] == "cell":
                    key, value = found.groups()
                    value = value.strip()
                    if key == "clock_gating_integrated_cell" and len(stack) == 2:
                        master.sequential = True
                    elif len(stack) == 3 and stack[2][0] in ("pin", "bus"):
                        pin = stack[2][1]
                        if key == "direction":
                            master.directions[pin] = value
                        elif key == "function":
                            master.functions[pin] = value
                        elif key == "clock" and value == "true":
                            master.clocks.add(pin)
                for _ in range(line.count("}")):
                    if stack:
                        stack.pop()
    for master in list(masters.values()):
        masters.setdefault(FLAVOUR.sub("", master.name), master)
    return masters


def find_master(masters, name):
    master = masters.get(name) or masters.get(FLAVOUR.sub("", name))
    if master is None:
        sys.exit(f"no Liberty cell for the master {name}")
    return master


def pin_direction(master, pin):
    return master.directions.get(pin, master.directions.get(pin.split("[")[0]))


# Liberty functions become Python expressions, on random words or on diagram nodes
def compile_function(text, pins):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return "(" + " | ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return "(" + " ^ ".join(terms) + ")"

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return "(" + " & ".join(terms) + ")"

    def parse_unary():
        if peek() == "!":
            take()
            term = "(~" + parse_unary() + ")"
        elif peek() == "(":
            take()
            term = parse_or()
            take()
        else:
            token = take()
            if token in ("0", "1"):
                term = "mask" if token == "1" else "(mask ^ mask)"
            elif token in pins:
                term = f"values[{pins.index(token)}]"
            else:
                raise ValueError(f"unknown pin {token} in {text}")
        while peek() == "'":
            take()
            term = "(~" + term + ")"
        return term

    return eval(f"lambda values, mask: {parse_or()} & mask")


# VERILOG
class Netlist:
    def __init__(self):
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.driver = {}
        self.loads = defaultdict(list)


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]", text)


def read_modules(path):
    with open(path) as source:
        tokens = tokenize(source.read())
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        name = tokens[position + 1].lstrip("\\")
        end = tokens.index("endmodule", position)
        modules[name] = tokens[position + 2 : end]
        position = end + 1
    return modules


def parse_module(tokens):
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    ranges = {}
    ports = {"input": [], "output": [], "inout": []}
    instances = []
    for statement in statements[1:]:
        if not statement:
            continue
        if statement[0] in ("input", "output", "inout", "wire"):
            words = statement[1:]
            width = None
            if words and words[0] == "[":
                width = (int(words[1]), int(words[3]))
                words = words[5:]
            for word in words:
                if word == ",":
                    continue
                name = word.lstrip("\\")
                if width:
                    ranges[name] = width
                if statement[0] != "wire":
                    ports[statement[0]].append(name)
        elif statement[0] == "assign":
            sys.exit("continuous assignments are not expected in a mapped netlist")
        else:
            instances.append(statement)
    return ranges, ports, instances


def expand(name, ranges):
    if name in ranges:
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def parse_expression(tokens, ranges):
    # A list of bit nets, msb first; None for an open pin
    position = 0

    def item():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "{":
            bits = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                bits.extend(item())
            position += 1
            return bits
        constant = re.match(r"(\d+)'[bB]([01]+)", token)
        if constant:
            return [f"const{bit}" for bit in constant.group(2).zfill(int(constant.group(1)))]
        name = token.lstrip("\\")
        if position < len(tokens) and tokens[position] == "[":
            name = f"{name}[{tokens[position + 1]}]"
            position += 3
            return [name]
        return expand(name, ranges)

    bits = []
    while position < len(tokens):
        if tokens[position] == ",":
            position += 1
            continue
        bits.extend(item())
    return bits


def flatten(modules, top, masters):
    netlist = Netlist()
    parsed = {name: parse_module(tokens) for name, tokens in modules.items()}

    def walk(name, prefix, bindings):
        ranges, ports, instances = parsed[name]

        def net_of(bit):
            if bit.startswith("const"):
                return bit
            return bindings.get(bit, prefix + bit)

        for statement in instances:
            master_name = statement[0].lstrip("\\")
            position = 1
            if statement[position] == "#":
                depth = 0
                while True:
                    depth += statement[position] == "("
                    depth -= statement[position] == ")"
                    position += 1
                    if depth == 0 and statement[position - 1] == ")":
                        break
            instance = statement[position].lstrip("\\")
            body = statement[position + 2 : -1]
            connections = {}
            index = 0
            while index < len(body):
                if body[index] != ".":
                    index += 1
                    continue
                pin = body[index + 1].lstrip("\\")
                depth = 0
                start = index + 2
                end = start
                while True:
                    depth += body[end] == "("
                    depth -= body[end] == ")"
                    end += 1
                    if depth == 0:
                        break
                connections[pin] = parse_expression(body[start + 1 : end - 1], ranges)
                index = end
            if master_name in parsed:
                inner_ranges, inner_ports, _ = parsed[master_name]
                inner = {}
                for pin, bits in connections.items():
                    for formal, actual in zip(expand(pin, inner_ranges), bits):
                        inner[formal] = net_of(actual)
                walk(master_name, f"{prefix}{instance}/", inner)
                continue
            pins = {}
            for pin, bits in connections.items():
                if len(bits) == 1:
                    pins[pin] = net_of(bits[0])
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = net_of(bit)
            netlist.cells[prefix + instance] = (master_name, pins)

        if not prefix:
            for kind in ("input", "output"):
                bits = [bit for port in ports[kind] for bit in expand(port, ranges)]
                getattr(netlist, kind + "s").extend(bits)

    walk(top, "", {})
    for port in netlist.inputs:
        netlist.driver[port] = ("port", port)
    # Taps and other cells without pins have no Liberty view and no function
    for name in [name for name, (master_name, pins) in netlist.cells.items() if not pins]:
        del netlist.cells[name]
    for name, (master_name, pins) in netlist.cells.items():
        master = find_master(masters, master_name)
        for pin, net in pins.items():
            direction = pin_direction(master, pin)
            if direction is None:
                sys.exit(f"{master_name} has no pin {pin}")
            if direction == "output":
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))
    return netlist


# EVALUATION
# One evaluator serves three kinds of values: random words, structural hashes and decision diagrams
class Evaluator:
    def __init__(self, netlist, masters, anchors, leaf_value, gate):
        self.netlist = netlist
        self.masters = masters
        self.anchors = anchors
        self.leaf_value = leaf_value
        self.gate = gate
        self.values = {}

    def leaf(self, net):
        # The key under which a net is a leaf, or None where a gate of the cone drives it
        if net.startswith("const"):
            return ("constant", net)
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port":
            return ("port", driver[1])
        cell, pin = driver
        if cell in self.anchors or not find_master(self.masters, self.netlist.cells[cell][0]).combinational():
            return ("pin", cell, pin)
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf(current)
            if key is not None:
                self.values[current] = self.leaf_value(key)
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            master_name, pins = self.netlist.cells[cell]
            master = find_master(self.masters, master_name)
            inputs = [name for name, direction in master.directions.items() if direction == "input"]
            missing = [pins[name] for name in inputs if name in pins and pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            arguments = [self.values[pins[name]] if name in pins else self.leaf_value(("constant", "const0"))
                         for name in inputs]
            self.values[current] = self.gate(master, pin, inputs, arguments)
            stack.pop()
        return self.values[net]


compiled = {}


def logic_gate(mask):
    def gate(master, pin, inputs, arguments):
        function = compiled.get((master.name, pin))
        if function is None:
            function = compile_function(master.functions[pin], inputs)
            compiled[(master.name, pin)] = function
        return function(arguments, mask)
    return gate


def random_words(width, seed):
    mask = (1 << width) - 1

    def leaf_value(key):
        if key[0] in ("constant", "undriven"):
            return mask if key[1] == "const1" else 0
        return random.Random(f"{seed}:{key}").getrandbits(width)
    return leaf_value, logic_gate(mask)


def structure(master, pin, inputs, arguments):
    # Gates of equal function on equal inputs hash alike, and buffers pass their input on
    if is_buffer(master, pin):
        return arguments[0]
    return hash((master.functions[pin], tuple(inputs), tuple(arguments)))


def structural_leaf(key):
    return hash(key)


class Limit(Exception):
    pass


class Diagrams:
    # Reduced ordered decision diagrams; node 0 is false and 1 true, others index (variable, low, high)
    def __init__(self, order, limit):
        self.order = order
        self.limit = limit
        self.nodes = [None, None]
        self.unique = {}
        self.cache = {}

    def node(self, variable, low, high):
        if low == high:
            return low
        key = (variable, low, high)
        found = self.unique.get(key)
        if found is None:
            if len(self.nodes) > self.limit:
                raise Limit()
            found = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = found
        return found

    def variable(self, key):
        return self.node(self.order[key], 0, 1)

    def top(self, node):
        return self.nodes[node][0] if node > 1 else len(self.order)

    def apply(self, operator, left, right):
        if operator == "and":
            if left == 0 or right == 0:
                return 0
            if left == 1:
                return right
            if right == 1 or left == right:
                return left
        elif operator == "or":
            if left == 1 or right == 1:
                return 1
            if left == 0:
                return right
            if right == 0 or left == right:
                return left
        else:
            if left == 0:
                return right
            if right == 0:
                return left
            if left == right:
                return 0
        if left > right:
            left, right = right, left
        key = (operator, left, right)
        found = self.cache.get(key)
        if found is not None:
            return found
        variable = min(self.top(left), self.top(right))
        left_low, left_high = self.nodes[left][1:] if self.top(left) == variable else (left, left)
        right_low, right_high = self.nodes[right][1:] if self.top(right) == variable else (right, right)
        found = self.node(variable, self.apply(operator, left_low, right_low),
                          self.apply(operator, left_high, right_high))
        self.cache[key] = found
        return found


class Function:
    # A diagram node with the operators of the compiled Liberty functions
    def __init__(self, diagrams, node):
        self.diagrams = diagrams
        self.node = node

    def __and__(self, other):
        return Function(self.diagrams, self.diagrams.apply("and", self.node, other.node))

    def __or__(self, other):
        return Function(self.diagrams, self.diagrams.apply("or", self.node, other.node))

    def __xor__(self, other):
        return Function(self.diagrams, self.diagrams.apply("xor", self.node, other.node))

    def __invert__(self):
        return Function(self.diagrams, self.diagrams.apply("xor", self.node, 1))


def diagram_values(diagrams):
    true = Function(diagrams, 1)

    def leaf_value(key):
        if key[0] in ("constant", "undriven"):
            return Function(diagrams, 1 if key[1] == "const1" else 0)
        return Function(diagrams, diagrams.variable(key))

    def gate(master, pin, inputs, arguments):
        function = compiled.get((master.name, pin))
        if function is None:
            function = compile_function(master.functions[pin], inputs)
            compiled[(master.name, pin)] = function
        return function(arguments, true)
    return leaf_value, gate


def support(evaluator, net):
    keys = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        key = evaluator.leaf(current)
        if key is not None:
            if key[0] in ("pin", "port"):
                keys.add(key)
            continue
        cell = evaluator.netlist.driver[current][0]
        stack.extend(evaluator.netlist.cells[cell][1].values())
    return keys


def bit_order(key):
    # Bits of equal significance sit together, which keeps adders and comparators small
    found = re.findall(r"\[(\d+)\]", key[1])
    return (int(found[-1]) if found else -1, key)


def is_buffer(master, pin):
    inputs = [name for name, direction in master.directions.items() if direction == "input"]
    return len(inputs) == 1 and master.functions.get(pin, "").strip("() ") == inputs[0]


def through_buffers(netlist, simulator, named, net):
    # Synthesis's buffers are left out of the copy, since repair buffers the new nets as the layout needs
    while simulator.leaf(net) is None:
        cell, pin = netlist.driver[net]
        master_name, pins = netlist.cells[cell]
        master = find_master(simulator.masters, master_name)
        if cell in named or not is_buffer(master, pin):
            break
        net = next(pins[name] for name, direction in master.directions.items() if direction == "input")
    return net


def cone(netlist, simulator, named, net, cells):
    # Gates between a net and its leaves, added to cells; a cell named in the RTL is a leaf too
    stack = [through_buffers(netlist, simulator, named, net)]
    while stack:
        current = through_buffers(netlist, simulator, named, stack.pop())
        if simulator.leaf(current) is not None:
            continue
        cell = netlist.driver[current][0]
        if cell in cells or cell in named:
            continue
        cells.add(cell)
        master_name, pins = netlist.cells[cell]
        master = find_master(simulator.masters, master_name)
        stack.extend(pins[name] for name, direction in master.directions.items()
                     if direction == "input" and name in pins)
    return cells


def endpoints(netlist, masters, anchors):
    # Input pins of registers, clock gates, macros and named cells, clocks aside
    found = {}
    for name in anchors:
        master_name, pins = netlist.cells[name]
        master = find_master(masters, master_name)
        for pin, net in pins.items():
            if pin_direction(master, pin) == "input" and pin.split("[")[0] not in master.clocks:
                found[(name, pin)] = net
    return found


def word(name):
    return "{" + name + "}"


def new_name(kind, name):
    return f"eco1_{kind}_" + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


# GATE CHANGES
# Both synthesized netlists are flattened, and each register's D pin is compared as a function of the leaves the
# two share: register, clock gate and macro outputs and input ports. Cones of equal structure are equal, the
# others are compared as decision diagrams, and random words decide only those too large for a diagram. The union
# of the changed registers' new cones is copied from the patched netlist, each gate once and its buffers left
# out, and it also stops at cells instantiated by name in the RTL. Its leaves join the layout's nets on the same
# instance pins and ports, once the layout's own cones are shown equal to the base netlist's over random words.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="canceller")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--words", type=int, default=4)
    parser.add_argument("--width", type=int, default=1024)
    parser.add_argument("--diagram-limit", type=int, default=20000)
    arguments = parser.parse_args()

    masters = read_liberty(arguments.liberty)
    netlists = {}
    for role in ("base", "patched", "layout"):
        netlists[role] = flatten(read_modules(getattr(arguments, role)), arguments.top, masters)
        print(f"{role}: {len(netlists[role].cells)} cells")
    base, patched, layout = netlists["base"], netlists["patched"], netlists["layout"]

    # LEAVES
    def sequential(netlist):
        return {name for name, (master, _) in netlist.cells.items() if not find_master(masters, master).combinational()}

    named = {
        name for name in base.cells.keys() & patched.cells.keys() & layout.cells.keys()
        if not GENERATED.match(name.split("/")[-1])
    }
    anchors = {role: sequential(netlist) for role, netlist in netlists.items()}
    registers = {role: {name for name in anchors[role] if find_master(masters, netlist.cells[name][0]).sequential}
                 for role, netlist in netlists.items()}
    if registers["base"] != registers["patched"]:
        added = sorted(registers["patched"] - registers["base"])
        removed = sorted(registers["base"] - registers["patched"])
        sys.exit(f"the netlists' registers differ: added {added[:10]}, removed {removed[:10]}")
    missing = sorted(anchors["base"] - layout.cells.keys())
    if missing:
        sys.exit(f"{len(missing)} registers, clock gates and macros of the base netlist are not in the layout: "
                 f"{missing[:10]}")
    print(f"leaves: {len(registers['base'])} registers and clock gates, {len(anchors['base'] - registers['base'])} "
          f"macros, {len(base.inputs)} input ports; {len(named)} cells named in the RTL")

    # COMPARE
    # Cones of equal structure are equal. The others are compared as decision diagrams over their leaves, and
    # random words decide only where a diagram outgrows its limit.
    base_points = endpoints(base, masters, anchors["base"])
    patched_points = endpoints(patched, masters, anchors["patched"])
    layout_points = endpoints(layout, masters, anchors["layout"])
    points = [(point, base_points[point], patched_points[point])
              for point in sorted(base_points.keys() & patched_points.keys())]
    points += [(("port", port), port, port) for port in sorted(set(base.outputs) & set(patched.outputs))]
    hashes = {role: Evaluator(netlists[role], masters, anchors[role], structural_leaf, structure)
              for role in ("base", "patched")}
    candidates = [(point, base_net, patched_net) for point, base_net, patched_net in points
                  if hashes["base"].value(base_net) != hashes["patched"].value(patched_net)]
    print(f"compared {len(points)} endpoints: {len(points) - len(candidates)} of equal structure")

    changed = set()
    undecided = []
    for point, base_net, patched_net in candidates:
        keys = set()
        for role, net in (("base", base_net), ("patched", patched_net)):
            keys |= support(Evaluator(netlists[role], masters, anchors[role], None, None), net)
        order = {key: index for index, key in enumerate(sorted(keys, key=bit_order))}
        diagrams = Diagrams(order, arguments.diagram_limit)
        leaf_value, gate = diagram_values(diagrams)
        try:
            functions = [Evaluator(netlists[role], masters, anchors[role], leaf_value, gate).value(net).node
                         for role, net in (("base", base_net), ("patched", patched_net))]
        except Limit:
            undecided.append((point, base_net, patched_net))
            continue
        if functions[0] != functions[1]:
            changed.add(point)
    print(f"  {len(candidates) - len(undecided)} by decision diagrams, {len(changed)} of them changed")

    for index in range(arguments.words):
        evaluators = {role: Evaluator(netlists[role], masters, anchors[role], *random_words(arguments.width, index))
                      for role in ("base", "patched")}
        for point, base_net, patched_net in undecided:
            if evaluators["base"].value(base_net) != evaluators["patched"].value(patched_net):
                changed.add(point)
    if undecided:
        print(f"  {len(undecided)} by {arguments.words * arguments.width} random vectors: "
              f"{sorted(point for point, _, _ in undecided)[:10]}")

    # The layout's own cones must equal the base's, or its leaves are not the netlists' leaves
    layout_mismatch = set()
    for index in range(arguments.words):
        evaluators = {role: Evaluator(netlists[role], masters, anchors[role], *random_words(arguments.width, index))
                      for role in ("base", "layout")}
        for point, base_net, _ in points:
            if point in layout_points and evaluators["layout"].value(layout_points[point]) != \
                    evaluators["base"].value(base_net):
                layout_mismatch.add(point)
    if layout_mismatch:
        sys.exit(f"the layout's cones differ from the base netlist's at {sorted(layout_mismatch)[:10]}")
    print(f"the layout's cones equal the base netlist's at {len(layout_points.keys() & base_points.keys())} "
          f"endpoints over {arguments.words * arguments.width} random vectors")

    if not changed:
        sys.exit("no register's next state changes")
    if any(point[0] == "port" for point in changed):
        sys.exit(f"output ports change: {sorted(point for point in changed if point[0] == 'port')}")
    for name, pin in sorted(changed):
        print(f"changed: {name} {pin}")

    # NEW CONES
    simulator = Evaluator(patched, masters, anchors["patched"], None, None)
    cells = set()
    for point in sorted(changed):
        cone(patched, simulator, named, patched_points[point], cells)

    used = set()
    for name in cells:
        master_name, pins = patched.cells[name]
        master = find_master(masters, master_name)
        used.update(through_buffers(patched, simulator, named, net) for pin, net in pins.items()
                    if pin_direction(master, pin) == "input")
    used.update(through_buffers(patched, simulator, named, patched_points[point]) for point in changed)

    def reference(net):
        net = through_buffers(patched, simulator, named, net)
        key = simulator.leaf(net)
        driver = patched.driver.get(net)
        if driver and driver[0] in named:
            key = ("pin",) + driver
        if key is None:
            return ["net", word(new_name("net", net))]
        if key[0] == "port":
            return ["port", word(key[1])]
        if key[0] == "pin":
            return ["pin", word(key[1]), key[2]]
        sys.exit(f"the new cones read the {key[0]} net {net}")

    lines = []
    masters_added = defaultdict(int)
    for name in sorted(cells):
        master_name, _ = patched.cells[name]
        lines.append(f"cell {word(new_name('gate', name))} {master_name}")
        masters_added[master_name] += 1
    for name in sorted(cells):
        master_name, pins = patched.cells[name]
        master = find_master(masters, master_name)
        for pin, net in sorted(pins.items()):
            if pin_direction(master, pin) == "output" and net not in used:
                continue
            lines.append(f"connect {word(new_name('gate', name))} {pin} " + " ".join(reference(net)))
    for name, pin in sorted(changed):
        lines.append(f"reconnect {word(name)} {pin} " + " ".join(reference(patched_points[(name, pin)])))
    with open(arguments.edits, "w") as edits:
        edits.write("\n".join(lines) + "\n")

    registers_changed = sorted({name for name, _ in changed})
    print(f"registers changed: {len(registers_changed)}")
    print(f"gates in the new cones: {len(cells)}")
    for master_name, count in sorted(masters_added.items()):
        print(f"  {master_name} {count}")
    print(f"wrote {arguments.edits}")


if __name__ == "__main__":
    main()
