#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
ENABLE_KINDS = {"DFFE", "SDFFE", "SDFFCE", "DFFSRE", "ADFFE", "ALDFFE"}
PLAIN_KINDS = {"DFF", "SDFF", "DFFSR", "ADFF", "ALDFF"}
REGISTER = re.compile(r"^(?P<register>.*?)(?P<bits>(?:\[\d+\])*)\$_(?P<kind>[A-Z]+)_(?P<polarity>[PN01]+)_$")
FAMILIES = ("flop", "ICG", "inverter/buffer", "AO/OA", "AND/OR/NAND/NOR", "XOR/XNOR", "FA/HA", "tie", "other", "macro")
BAND_TOP = 55.0
TARGET = 54.0


def fail(message):
    sys.exit(f"hold_muxes: {message}")


def family(master, macros):
    if master in macros:
        return "macro"
    stem = master.split("_ASAP7")[0]
    for prefixes, name in ((("DFF", "SDF", "DHL", "DLL"), "flop"), (("ICG",), "ICG"), (("INV", "BUF", "HB"), "inverter/buffer"),
                           (("AO", "OA"), "AO/OA"), (("AND", "OR", "NAND", "NOR"), "AND/OR/NAND/NOR"),
                           (("XOR", "XNOR"), "XOR/XNOR"), (("FA", "HA"), "FA/HA"), (("TIE",), "tie")):
        if stem.startswith(prefixes):
            return name
    return "other"


# LIBERTY
def liberty_paths(settings):
    # The flow's settings are Tcl, so tclsh builds the library lists the flow itself uses
    script = f"source {settings}\nforeach lib [concat $slow_libs $memory_libs] {{ puts $lib }}\nputs \"MACROS $memory_libs\"\n"
    try:
        run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    except OSError as error:
        fail(f"cannot run tclsh: {error.strerror}")
    if run.returncode:
        fail(f"cannot read the library lists from {settings}: {run.stderr.strip()}")
    lines = run.stdout.splitlines()
    return lines[:-1], set(lines[-1].split()[1:])


LIBERTY = re.compile(r"(?<![\w])(cell|pin|bus|direction|area)\s*([(:])\s*\"?([^)\";\s]+)")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror or error}")
        cell = pin = None
        for match in LIBERTY.finditer(text):
            word, _, value = match.groups()
            if word == "cell":
                cell = cells.setdefault(value, {"area": None, "outputs": set(), "inputs": set(), "file": path})
                pin = None
            elif cell is None:
                continue
            elif word == "area" and cell["area"] is None:
                cell["area"] = float(value)
            elif word in ("pin", "bus"):
                pin = value
            elif word == "direction" and pin is not None:
                cell["outputs" if value == "output" else "inputs"].add(pin)
    return cells


# NETLIST
class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = ""

    def where(self, offset):
        return f"{self.path}:{self.text.count(chr(10), 0, offset) + 1}"

    def error(self, offset, message):
        fail(f"{self.where(offset)}: {message}")


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
MODULE = re.compile(rf"module\s+({IDENTIFIER})\s*\(([^()]*)\)\s*$", re.S)
DECLARATION = re.compile(r"(input|output|inout|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)$", re.S)
ASSIGN = re.compile(r"assign\s+(.+?)\s*=\s*(.+)$", re.S)
INSTANCE = re.compile(rf"({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\s*\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*((?:[^()])*?)\s*\)\s*(,|$)", re.S)
BIT = re.compile(rf"^({IDENTIFIER})\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$", re.S)
CONSTANT = re.compile(r"^(\d*)'[sS]?([bBhHdD])([0-9a-fA-FxXzZ_]+)$")


def excerpt(text):
    return " ".join(text.split())[:60]


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def expand(expression, ranges, netlist, offset):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            netlist.error(offset, f"cannot parse connection '{excerpt(expression)}'")
        bits = []
        for part in expression[1:-1].split(","):
            bits.extend(expand(part, ranges, netlist, offset))
        return bits
    constant = CONSTANT.match(expression)
    if constant:
        width, base, digits = constant.groups()
        if re.search(r"[xXzZ]", digits):
            netlist.error(offset, f"undefined constant '{expression}'")
        value = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10}[base.lower()])
        width = int(width) if width else 32
        return [f"1'b{(value >> i) & 1}" for i in reversed(range(width))]
    bit = BIT.match(expression)
    if not bit:
        netlist.error(offset, f"cannot parse connection '{excerpt(expression)}'")
    name, high, low = unescape(bit.group(1)), bit.group(2), bit.group(3)
    if high is None:
        if name in ranges and ranges[name] is not None:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]
    if low is None:
        return [f"{name}[{high}]"]
    high, low = int(high), int(low)
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


def parse_netlist(path):
    netlist = Netlist(path)
    try:
        netlist.text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    text = netlist.text
    text = re.sub(r"/\*.*?\*/|//[^\n]*", lambda m: re.sub(r"[^\n]", " ", m.group(0)), text, flags=re.S)

    modules = {}
    module = None
    for statement in re.finditer(r"[^;]*;|[^;]+$", text):
        body = statement.group(0)
        offset = statement.start()
        stripped = body.rstrip().rstrip(";")
        lead = len(stripped) - len(stripped.lstrip())
        offset += lead
        stripped = stripped.strip()
        while stripped.startswith("endmodule"):
            if module is None:
                netlist.error(offset, "endmodule outside a module")
            module = None
            rest = stripped[len("endmodule"):]
            offset += len(stripped) - len(rest.lstrip())
            stripped = rest.strip()
        if not stripped:
            continue
        if not body.rstrip().endswith(";"):
            netlist.error(offset, f"statement without ';': '{excerpt(stripped)}'")
        if stripped.startswith("module"):
            match = MODULE.match(stripped)
            if not match or module is not None:
                netlist.error(offset, f"cannot parse module header '{excerpt(stripped)}'")
            ports = [unescape(port.strip()) for port in match.group(2).split(",") if port.strip()]
            module = Module(unescape(match.group(1)), ports)
            modules[module.name] = module
            continue
        if module is None:
            netlist.error(offset, f"statement outside a module: '{excerpt(stripped)}'")
        word = stripped.split(None, 1)[0]
        if word in ("input", "output", "inout", "wire"):
            match = DECLARATION.match(stripped)
            if not match:
                netlist.error(offset, f"cannot parse declaration '{excerpt(stripped)}'")
            kind, high, low, names = match.groups()
            span = (int(high), int(low)) if high is not None else None
            for name in names.split(","):
                name = name.strip()
                if not re.fullmatch(IDENTIFIER, name):
                    netlist.error(offset, f"cannot parse declaration '{excerpt(stripped)}'")
                name = unescape(name)
                module.ranges[name] = span
                if kind != "wire":
                    module.directions[name] = kind
            continue
        if word == "assign":
            match = ASSIGN.match(stripped)
            if not match:
                netlist.error(offset, f"cannot parse assignment '{excerpt(stripped)}'")
            module.assigns.append((match.group(1), match.group(2), offset))
            continue
        match = INSTANCE.match(stripped)
        if not match:
            netlist.error(offset, f"cannot parse instance '{excerpt(stripped)}'")
        master, name, pins_text = unescape(match.group(1)), unescape(match.group(2)), match.group(3)
        connections = {}
        cursor = 0
        while cursor < len(pins_text) and pins_text[cursor:].strip():
            pin = CONNECTION.match(pins_text, cursor)
            if not pin:
                netlist.error(offset, f"cannot parse the connections of instance '{name}' near "
                                      f"'{excerpt(pins_text[cursor:cursor + 40])}'")
            if pin.group(1) in connections:
                netlist.error(offset, f"instance '{name}' connects pin {pin.group(1)} twice")
            connections[pin.group(1)] = pin.group(2)
            cursor = pin.end()
            if pin.group(3) == "," and not pins_text[cursor:].strip():
                netlist.error(offset, f"instance '{name}' ends with a dangling ','")
        module.instances.append((master, name, connections, offset))
    if module is not None:
        fail(f"{path}: module {module.name} has no endmodule (truncated netlist)")
    if not modules:
        fail(f"{path}: no module found")
    return netlist, modules


class Design:
    def __init__(self):
        self.cells = {}
        self.parent = {}
        self.inputs = set()
        self.outputs = set()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Constants, then the names nearest the top, stand for a joined net
        if (not second.startswith("1'b"), second.count(".")) < (not first.startswith("1'b"), first.count(".")):
            first, second = second, first
        self.parent[second] = first


def flatten(netlist, modules, library):
    used = {master for module in modules.values() for master, _, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        fail(f"{netlist.path}: expected one top module, found {', '.join(tops) or 'none'}")
    top = modules[tops[0]]
    design = Design()
    design.top = top.name
    for port in top.ports:
        bits = expand(port, top.ranges, netlist, 0)
        direction = top.directions.get(port)
        if direction is None:
            fail(f"{netlist.path}: port {port} of {top.name} has no direction")
        (design.inputs if direction == "input" else design.outputs).update(bits)

    def walk(module, prefix, depth):
        if depth > 20:
            fail(f"{netlist.path}: hierarchy deeper than 20 levels at {prefix}")

        def local(bit):
            return bit if bit.startswith("1'b") else prefix + bit

        for lhs, rhs, offset in module.assigns:
            left, right = expand(lhs, module.ranges, netlist, offset), expand(rhs, module.ranges, netlist, offset)
            if len(left) != len(right):
                netlist.error(offset, "assignment with unequal widths")
            for first, second in zip(left, right):
                design.join(local(first), local(second))
        for master, name, connections, offset in module.instances:
            full = prefix + name
            pins = {pin: [local(bit) for bit in expand(value, module.ranges, netlist, offset)]
                    for pin, value in connections.items()}
            if master in modules:
                child = modules[master]
                for pin, bits in pins.items():
                    if pin not in child.directions:
                        netlist.error(offset, f"instance '{full}' connects {pin}, which {master} lacks")
                    formal = expand(pin, child.ranges, netlist, offset)
                    if len(formal) != len(bits) and bits:
                        netlist.error(offset, f"instance '{full}' connects {len(bits)} bits to {len(formal)}-bit {pin}")
                    for inner, outer in zip(formal, bits):
                        design.join(f"{full}.{inner}", outer)
                walk(child, full + ".", depth + 1)
                continue
            cell = library.get(master)
            if cell is None:
                netlist.error(offset, f"unknown cell master '{master}' of instance '{full}'")
            if cell["area"] is None:
                netlist.error(offset, f"no Liberty area for cell '{master}' of instance '{full}' ({cell['file']})")
            for pin in pins:
                if pin not in cell["outputs"] and pin not in cell["inputs"]:
                    netlist.error(offset, f"instance '{full}' connects {pin}, which {master} lacks")
            design.cells[full] = {"master": master, "pins": pins, "offset": offset}

    walk(top, "", 0)

    # Net tables
    drivers = {}
    loads = defaultdict(list)
    for net in design.inputs:
        drivers[design.find(net)] = ("port", net)
    for net in design.outputs:
        loads[design.find(net)].append(("port", net))
    for name, cell in design.cells.items():
        outputs = library[cell["master"]]["outputs"]
        resolved = {}
        for pin, bits in cell["pins"].items():
            resolved[pin] = [design.find(bit) for bit in bits]
            for bit in resolved[pin]:
                if pin in outputs:
                    if bit.startswith("1'b"):
                        netlist.error(cell["offset"], f"output {pin} of '{name}' drives a constant")
                    if bit in drivers:
                        netlist.error(cell["offset"], f"net {bit} has two drivers, {drivers[bit][1]} and {name}/{pin}")
                    drivers[bit] = (name, pin)
                else:
                    loads[bit].append((name, pin))
        cell["pins"] = resolved
    design.drivers = drivers
    design.loads = loads
    return design


# ANALYSIS
def is_buffer(master):
    return master.startswith(("INV", "BUF", "HB"))


def single_net(cell, pin):
    bits = cell["pins"].get(pin, [])
    return bits[0] if len(bits) == 1 else None


def analyse(path, library, macros):
    netlist, modules = parse_netlist(path)
    design = flatten(netlist, modules, library)
    cells = design.cells
    area = {name: library[cell["master"]]["area"] for name, cell in cells.items()}

    def driver_cell(net):
        source = design.drivers.get(net)
        if source is None or source[0] == "port":
            return None
        return source[0]

    # Flops and registers
    flops = {}
    for name, cell in cells.items():
        if family(cell["master"], macros) != "flop":
            continue
        match = REGISTER.match(name)
        if not match:
            netlist.error(cell["offset"], f"flop '{name}' has no register suffix from synthesis")
        kind = match.group("kind")
        if kind not in ENABLE_KINDS and kind not in PLAIN_KINDS:
            netlist.error(cell["offset"], f"flop '{name}' has an unknown suffix ${kind}")
        for pin in ("CLK", "D", "QN"):
            if single_net(cell, pin) is None:
                netlist.error(cell["offset"], f"flop '{name}' has no single net on {pin}")
        flops[name] = {"register": match.group("register"), "enable": kind in ENABLE_KINDS, "suffix": f"${kind}",
                       "gate": None, "clock": "", "mux": "", "mux_master": "", "feedback": "", "mux_area": 0.0}
    if not flops:
        fail(f"{path}: no flop found")

    # Clock gates
    gates = {}
    for name, cell in cells.items():
        if family(cell["master"], macros) == "ICG":
            for pin in ("CLK", "ENA", "GCLK"):
                if single_net(cell, pin) is None:
                    netlist.error(cell["offset"], f"clock gate '{name}' has no single net on {pin}")
            prefix = name.rsplit(".", 1)[0] if "." in name else name
            gates[name] = {"prefix": prefix, "flops": 0, "muxes": 0, "mux_area": 0.0, "area": area[name],
                           "reset": None, "reset_area": 0.0, "enable_cells": 0, "enable_area": 0.0}
    if not gates:
        fail(f"{path}: no clock gate found")

    # Clock of each flop
    for name, flop in flops.items():
        net = single_net(cells[name], "CLK")
        seen = set()
        while True:
            source = design.drivers.get(net)
            if source is None:
                flop["clock"] = f"undriven {net}"
                break
            if source[0] == "port":
                flop["clock"] = f"port {source[1]}"
                break
            master = cells[source[0]]["master"]
            if source[0] in gates and source[1] == "GCLK":
                flop["gate"] = source[0]
                flop["clock"] = source[0]
                break
            if is_buffer(master) and source[0] not in seen:
                seen.add(source[0])
                net = single_net(cells[source[0]], "A")
                continue
            flop["clock"] = f"cell {source[0]} ({master})"
            break

    # Hold multiplexers
    def feeds_only(net, cell):
        return all(load[0] == cell for load in design.loads[net])

    def takes_back(mux, output):
        # How a cell sees the flop's output: on a pin, or through inverters and buffers, private or shared
        found = None
        inputs = library[cells[mux]["master"]]["inputs"]
        for pin, bits in cells[mux]["pins"].items():
            if pin not in inputs:
                continue
            if bits[0] == output:
                return "QN", []
            chain, net, reader = [], bits[0], mux
            private = True
            while len(chain) < 4:
                stage = driver_cell(net)
                if stage is None or not is_buffer(cells[stage]["master"]):
                    break
                private = private and feeds_only(net, reader)
                chain.append(stage)
                net, reader = single_net(cells[stage], "A"), stage
                if net == output:
                    kind = ("private inverter", chain) if private else ("shared inverter", [])
                    if found is None or kind[0] == "private inverter":
                        found = kind
                    break
        return found

    attributed = set()
    for name, flop in flops.items():
        output = single_net(cells[name], "QN")
        data = single_net(cells[name], "D")
        mux = driver_cell(data)
        # An inverter or buffer that drives only this D pin is taken as part of the multiplexer behind it
        through = []
        while mux is not None and is_buffer(cells[mux]["master"]) and len(through) < 3 and feeds_only(data, name):
            through.append(mux)
            data = single_net(cells[mux], "A")
            mux = driver_cell(data)
        if mux is None or mux in gates or family(cells[mux]["master"], macros) in ("flop", "macro"):
            continue
        found = takes_back(mux, output)
        label = ""

        # Where the D cell merges the hold term, the term comes from a cell that serves only the D cell
        if found is None:
            inputs = library[cells[mux]["master"]]["inputs"]
            for pin, bits in cells[mux]["pins"].items():
                term = driver_cell(bits[0]) if pin in inputs else None
                if term is None or term in gates or not feeds_only(bits[0], mux) \
                        or family(cells[term]["master"], macros) in ("flop", "macro"):
                    continue
                found = takes_back(term, output)
                if found:
                    mux, through, label = term, [], ", term behind D cell"
                    break
        if found is None:
            continue
        if not flop["enable"]:
            flop["feedback"] = "plain"
            continue
        flop["mux"] = mux
        flop["mux_master"] = cells[mux]["master"]
        flop["feedback"] = found[0] + (", D inverter" if through else "") + label
        share = 0.0
        for cell in [mux] + through + found[1]:
            if cell not in attributed:
                attributed.add(cell)
                share += area[cell]
        flop["mux_area"] = share

    # Reset copies and private enable logic
    registers = defaultdict(list)
    for name, flop in flops.items():
        registers[flop["register"]].append(name)
    pending = {}
    for name, cell in cells.items():
        outputs = library[cell["master"]]["outputs"]
        pending[name] = sum(len(design.loads[bit]) for pin, bits in cell["pins"].items() if pin in outputs for bit in bits)
    combinational = {name for name, cell in cells.items()
                     if family(cell["master"], macros) not in ("flop", "ICG", "macro")}
    for name, gate in gates.items():
        copy = registers.get(f"{gate['prefix']}.g_reset.reset_hold")
        if copy:
            gate["reset"] = copy[0]
            gate["reset_area"] = sum(area[flop] for flop in copy)
        remaining = dict()
        work = [driver_cell(single_net(cells[name], "ENA"))]
        cone = set()
        while work:
            candidate = work.pop()
            if candidate is None or candidate not in combinational or candidate in cone:
                continue
            remaining[candidate] = remaining.get(candidate, pending[candidate]) - 1
            if remaining[candidate]:
                continue
            cone.add(candidate)
            inputs = library[cells[candidate]["master"]]["inputs"]
            for pin, bits in cells[candidate]["pins"].items():
                if pin in inputs:
                    work.extend(driver_cell(bit) for bit in bits)
        gate["enable_cells"] = len(cone)
        gate["enable_area"] = sum(area[cell] for cell in cone)

    for name, flop in flops.items():
        if flop["gate"]:
            gate = gates[flop["gate"]]
            gate["flops"] += 1
            if flop["mux"]:
                gate["muxes"] += 1
                gate["mux_area"] += flop["mux_area"]

    families = defaultdict(float)
    counts = defaultdict(int)
    for name, cell in cells.items():
        families[family(cell["master"], macros)] += area[name]
        counts[family(cell["master"], macros)] += 1
    return {"path": path, "top": design.top, "flops": flops, "gates": gates, "registers": registers,
            "families": families, "counts": counts, "cells": len(cells)}


# KEEP LIST
def read_keep(path, registers):
    rules = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split(None, 2)
        if len(words) < 3 or not words[1].isdigit():
            fail(f"{path}:{number}: expected '<register pattern> <rule number> <reason>', got '{line.strip()}'")
        register_pattern = words[0].split("@", 1)[0]
        if not any(fnmatch.fnmatchcase(register, register_pattern) for register in registers):
            fail(f"{path}:{number}: pattern {words[0]} matches no register")
        rules.append((words[0], int(words[1]), words[2]))
    if not rules:
        fail(f"{path}: no kept bank listed")
    return rules


# A pattern REGISTER@GATE also asks for the clock gate in front of the bank
def kept_rule(register, gate, rules):
    for index, (pattern, rule, reason) in enumerate(rules):
        register_pattern, _, gate_pattern = pattern.partition("@")
        if fnmatch.fnmatchcase(register, register_pattern) and fnmatch.fnmatchcase(gate, gate_pattern or "*"):
            return rule, reason, index
    return None


# TABLES
def table(headers, rows, title):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(header)] + [len(row[i]) for row in cells]) for i, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.rjust(width) if i else value.ljust(width)
                         for i, (value, width) in enumerate(zip(values, widths))).rstrip()

    out = [title, "-" * len(title), "", rule, line(headers), rule]
    out += [line(row) for row in cells] if cells else [line(["(none)"] + [""] * (len(headers) - 1))]
    out += [rule, ""]
    return "\n".join(out)


def figure(value):
    return f"{value:,.1f}"


def bank_rows(result, rules):
    gates = result["gates"]
    flops = result["flops"]
    rows = {}
    for register, names in result["registers"].items():
        members = [flops[name] for name in names]
        gate_names = sorted({flop["gate"] or flop["clock"] for flop in members})
        row = {"flops": len(members), "enable": sum(flop["enable"] for flop in members),
               "muxes": sum(bool(flop["mux"]) for flop in members),
               "missing": sum(flop["enable"] and not flop["mux"] for flop in members),
               "mux_area": sum(flop["mux_area"] for flop in members),
               "gated_mux_area": sum(flop["mux_area"] for flop in members if flop["gate"]),
               "gate": gate_names[0] if len(gate_names) == 1 else f"{len(gate_names)} clocks",
               "gate_area": 0.0, "reset_area": 0.0, "enable_area": 0.0, "keep": None}
        # A gate's own cells are split over the banks behind it by their flop counts
        for flop in members:
            if flop["gate"]:
                gate = gates[flop["gate"]]
                for key, source in (("gate_area", "area"), ("reset_area", "reset_area"), ("enable_area", "enable_area")):
                    row[key] += gate[source] / gate["flops"]
        if rules is not None:
            row["keep"] = kept_rule(register, row["gate"], rules)
        rows[register] = row
    return rows


def report(result, rules, options, other):
    flops, gates = result["flops"], result["gates"]
    banks = bank_rows(result, rules)
    out = []

    # By gate
    rows = []
    for name in sorted(gates, key=lambda name: -gates[name]["mux_area"]):
        gate = gates[name]
        rows.append([name, "reset_hold" if gate["reset"] else "none", gate["flops"], gate["muxes"],
                     f"{gate['mux_area']:.3f}", f"{gate['area']:.3f}", f"{gate['reset_area']:.3f}",
                     f"{gate['enable_area']:.3f}", gate["enable_cells"]])
    out.append(table(["clock gate", "reset", "flops", "hold muxes", "mux um2", "gate um2", "reset copy um2",
                      "enable logic um2", "enable cells"], rows, "Hold multiplexers by clock gate"))

    # By bank
    rows = []
    for register in sorted(banks, key=lambda register: (-banks[register]["mux_area"], register)):
        bank = banks[register]
        if not bank["enable"] and not bank["muxes"]:
            continue
        keep = bank["keep"]
        row = [register, bank["gate"], bank["flops"], bank["enable"], bank["muxes"], bank["missing"],
               f"{bank['mux_area']:.3f}", f"{bank['gate_area']:.3f}", f"{bank['reset_area']:.3f}",
               f"{bank['enable_area']:.3f}"]
        if rules is not None:
            row.append(f"{keep[0]}: {keep[1]}" if keep else "removable" if bank["gated_mux_area"] else "")
        rows.append(row)
    headers = ["register", "clock", "flops", "enable flops", "hold muxes", "no feedback cell", "mux um2",
               "gate um2", "reset copy um2", "enable logic um2"]
    if rules is not None:
        headers.append("kept by rule")
    out.append(table(headers, rows, "Hold multiplexers by register (banks with an enable; gate figures shared by flop count)"))

    # By unit
    units = defaultdict(lambda: [0, 0, 0, 0.0, 0.0])
    for register, bank in banks.items():
        unit = units[register.split(".", 1)[0] if "." in register else "(top)"]
        for i, key in enumerate(("flops", "enable", "muxes", "mux_area", "gated_mux_area")):
            unit[i] += bank[key]
    rows = [[unit, flops_count, enable, muxes, f"{mux_area:.1f}", f"{gated:.1f}"]
            for unit, (flops_count, enable, muxes, mux_area, gated) in sorted(units.items(), key=lambda item: -item[1][3])]
    out.append(table(["unit", "flops", "enable flops", "hold muxes", "mux um2", "gated mux um2"], rows,
                     "Hold multiplexers by unit"))

    # Totals
    enable_flops = [flop for flop in flops.values() if flop["enable"]]
    with_mux = [flop for flop in enable_flops if flop["mux"]]
    gated = [flop for flop in with_mux if flop["gate"]]
    ungated = [flop for flop in with_mux if not flop["gate"]]
    standard = sum(area for name, area in result["families"].items() if name != "macro")
    totals = [
        ["synthesized cells", result["cells"], figure(sum(result["families"].values()))],
        ["standard cells (no macros)", result["cells"] - result["counts"]["macro"], figure(standard)],
        ["flops", len(flops), figure(result["families"]["flop"])],
        ["flops with an enable suffix", len(enable_flops), ""],
        ["hold muxes, all", len(with_mux), figure(sum(flop["mux_area"] for flop in with_mux))],
        ["hold muxes behind a clock gate", len(gated), figure(sum(flop["mux_area"] for flop in gated))],
        ["hold muxes not behind a clock gate", len(ungated), figure(sum(flop["mux_area"] for flop in ungated))],
        ["clock gates", len(gates), figure(sum(gate["area"] for gate in gates.values()))],
        ["reset copies", sum(bool(gate["reset"]) for gate in gates.values()),
         figure(sum(gate["reset_area"] for gate in gates.values()))],
        ["private enable logic", sum(gate["enable_cells"] for gate in gates.values()),
         figure(sum(gate["enable_area"] for gate in gates.values()))],
    ]
    out.append(table(["item", "count", "um2"], totals, "Totals"))

    # Coverage
    feedback = defaultdict(int)
    for flop in enable_flops:
        feedback[flop["feedback"] or "none found (merged logic)"] += 1
    rows = [[f"enable flops, feedback {kind}", count, f"{100.0 * count / len(enable_flops):.1f}%"]
            for kind, count in sorted(feedback.items(), key=lambda item: -item[1])]
    rows.append(["flops without enable whose D cell takes QN back (not counted)",
                 sum(flop["feedback"] == "plain" for flop in flops.values()), ""])
    rows.append(["gated flops without an enable suffix", sum(bool(flop["gate"]) and not flop["enable"]
                                                              for flop in flops.values()), ""])
    clocks = defaultdict(int)
    for flop in flops.values():
        if not flop["gate"]:
            clocks[flop["clock"] if flop["clock"].startswith("port") else "other: " + flop["clock"]] += 1
    rows += [[f"ungated flops on {clock}", count, ""] for clock, count in sorted(clocks.items())]
    out.append(table(["attribution", "flops", "share"], rows, "Attribution coverage"))

    masters = defaultdict(lambda: [0, 0.0])
    for flop in with_mux:
        masters[flop["mux_master"]][0] += 1
        masters[flop["mux_master"]][1] += flop["mux_area"]
    rows = [[master, count, f"{value:.3f}"] for master, (count, value) in sorted(masters.items(), key=lambda item: -item[1][1])]
    out.append(table(["cell", "hold muxes", "um2 with private inverters"], rows, "Hold multiplexer cells"))

    # Keep list and utilization
    if rules is not None:
        ratio = options.floorplan_cells / standard
        kept = sum(bank["gated_mux_area"] for bank in banks.values() if bank["keep"])
        removable = sum(bank["gated_mux_area"] for bank in banks.values() if not bank["keep"])

        def utilization(cells_area):
            return 100.0 * (cells_area + options.macros) / options.core

        rows = [["release as synthesized", "", figure(options.floorplan_cells), f"{utilization(options.floorplan_cells):.1f}%"]]
        for case, removed in (("without the removable hold muxes (gated, not kept)", removable),
                              ("without every gated hold mux", kept + removable)):
            cells_area = options.floorplan_cells - removed * ratio
            rows.append([case, figure(removed), figure(cells_area), f"{utilization(cells_area):.1f}%"])
        out.append(table(["case", "synthesized mux um2 removed", "floorplan cells um2", "utilization"], rows,
                         f"Floorplan utilization (band top {BAND_TOP:.1f}%, target {TARGET:.1f}%)"))
        rows = [["gated hold muxes kept", figure(kept)], ["gated hold muxes removable", figure(removable)],
                ["cells at the floorplan", figure(options.floorplan_cells)],
                ["synthesized standard cells", figure(standard)],
                ["floorplan / synthesis cell area", f"{ratio:.4f}"],
                ["macros", figure(options.macros)], ["core", figure(options.core)]]
        out.append(table(["input", "um2"], rows, "Utilization inputs"))
        rows = [[pattern, rule, reason, sum(1 for bank in banks.values() if bank["keep"] and bank["keep"][2] == index),
                 f"{sum(bank['gated_mux_area'] for bank in banks.values() if bank['keep'] and bank['keep'][2] == index):.3f}"]
                for index, (pattern, rule, reason) in enumerate(rules)]
        out.append(table(["pattern", "rule", "reason", "registers", "kept mux um2"], rows, "Kept banks"))

    # Comparison
    if other is not None:
        before, after = banks, bank_rows(other, None)
        rows = []
        empty = {"flops": 0, "muxes": 0, "mux_area": 0.0}
        for register in sorted(set(before) | set(after)):
            first, second = before.get(register, empty), after.get(register, empty)
            if first["muxes"] != second["muxes"]:
                rows.append([register, first["flops"], first["muxes"], second["flops"], second["muxes"],
                             f"{first['mux_area']:.3f}", f"{second['mux_area']:.3f}"])
        rows.append(["total", sum(bank["flops"] for bank in before.values()),
                     sum(bank["muxes"] for bank in before.values()), sum(bank["flops"] for bank in after.values()),
                     sum(bank["muxes"] for bank in after.values()), figure(sum(bank["mux_area"] for bank in before.values())),
                     figure(sum(bank["mux_area"] for bank in after.values()))])
        out.append(table(["register", "flops before", "muxes before", "flops after", "muxes after", "mux um2 before",
                          "mux um2 after"], rows, f"Banks whose hold multiplexer count changes ({other['path']})"))
        rows = [[name, result["counts"][name], figure(result["families"][name]), other["counts"][name],
                 figure(other["families"][name]), f"{other['families'][name] - result['families'][name]:+,.1f}"]
                for name in FAMILIES]
        rows.append(["total", result["cells"], figure(sum(result["families"].values())), other["cells"],
                     figure(sum(other["families"].values())),
                     f"{sum(other['families'].values()) - sum(result['families'].values()):+,.1f}"])
        out.append(table(["family", "cells before", "um2 before", "cells after", "um2 after", "change um2"], rows,
                         "Synthesized area by cell family"))
    return "\n".join(out)


def write_flops(result, path):
    with open(path, "w") as handle:
        handle.write("flop\tregister\tsuffix\tenable\tclock\thold_mux\tmux_cell\tfeedback\tmux_um2\n")
        for name in sorted(result["flops"]):
            flop = result["flops"][name]
            handle.write(f"{name}\t{flop['register']}\t{flop['suffix']}\t{int(flop['enable'])}\t{flop['clock']}\t"
                         f"{flop['mux'] or '-'}\t{flop['mux_master'] or '-'}\t{flop['feedback'] or '-'}\t"
                         f"{flop['mux_area']:.5f}\n")


def main():
    parser = argparse.ArgumentParser(description="Hold multiplexers in front of gated registers, by bank")
    parser.add_argument("netlist")
    parser.add_argument("--settings", default=str(REPO / "flow/settings.tcl"))
    parser.add_argument("--rst", help="tables; standard output when not given")
    parser.add_argument("--tsv", help="one line per flop")
    parser.add_argument("--keep")
    parser.add_argument("--compare", metavar="OTHER.v")
    parser.add_argument("--floorplan-cells", type=float, default=10775.0)
    parser.add_argument("--macros", type=float, default=5501.0)
    parser.add_argument("--core", type=float, default=27971.0)
    options = parser.parse_args()
    start = time.monotonic()

    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, so the Liberty files cannot be found")
    paths, memories = liberty_paths(options.settings)
    library = read_liberty(paths)
    if not library:
        fail("no cell found in the Liberty files")
    macros = {name for name, cell in library.items() if cell["file"] in memories}

    result = analyse(options.netlist, library, macros)
    if not any(flop["mux"] for flop in result["flops"].values()):
        fail(f"{options.netlist}: no hold multiplexer found")
    rules = read_keep(options.keep, result["registers"]) if options.keep else None
    other = analyse(options.compare, library, macros) if options.compare else None

    text = report(result, rules, options, other)
    if options.rst:
        Path(options.rst).write_text(text)
    else:
        print(text)
    if options.tsv:
        write_flops(result, options.tsv)
    print(f"hold_muxes: {len(result['flops'])} flops, "
          f"{sum(bool(flop['mux']) for flop in result['flops'].values())} hold muxes, "
          f"{time.monotonic() - start:.1f} s", file=sys.stderr)


if __name__ == "__main__":
    main()
