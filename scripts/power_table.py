#!/usr/bin/env python3
import argparse
import math
import re
import sys
import tomllib
from collections import defaultdict

CLOCK_PORTS = ("clk", "ring_clk")
MEMORY_CLOCK_PINS = ("clk", "rclk", "wclk")
BUFFER_PREFIXES = ("BUF", "INV", "CKINV", "CKBUF", "HB")
FLOP_PREFIXES = ("DFF", "SDF", "ASYNC_DFF")
FILL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")
SPLITS = {"u_solver": ("u_rotation", "u_angle"), "u_filter": ("u_lane_0", "u_lane_1")}
TOP = "top (no hierarchy)"
UNNAMED = "top: unnamed cells _N_"
KINDS = ("memory view", "memory stated", "flip-flop", "clock buffer", "clock gate", "logic", "fill/tap")


def fail(message):
    sys.exit(f"power_table: {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def base(cell):
    return re.sub(r"_ASAP7_75t_[RL]$", "", cell)


# INPUTS
def read_instances(path):
    lines = read_text(path).splitlines()
    header = "instance cell internal_w switching_w leakage_w total_w".split()
    if not lines or lines[0].split("\t") != header:
        fail(f"{path}: header is not {' '.join(header)}")
    instances = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        name = fields[0]
        if len(fields) != len(header):
            fail(f"{path}:{number}: instance {name} has {len(fields)} columns, not {len(header)}")
        try:
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: instance {name} has a power that is not a number")
        if not all(map(math.isfinite, watts)):
            fail(f"{path}:{number}: instance {name} has a power that is not finite")
        if name in instances:
            fail(f"{path}:{number}: instance {name} appears twice")
        instances[name] = (fields[1], watts[3])
    return instances


def read_netlist(path):
    text = read_text(path)
    body = text[text.find(");") + 2:text.rfind("endmodule")]
    identifier = r"(?:\\\S+\s|[\w$\[\]]+)"
    cells, pins = {}, {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("wire", "input", "output", "inout", "assign"):
            continue
        match = re.fullmatch(rf"(\w+)\s+({identifier})\s*\((.*)\)", statement, re.S)
        if not match:
            fail(f"{path}: cannot read statement {statement[:120]!r}")
        name = match.group(2).strip().lstrip("\\")
        if name in cells:
            fail(f"{path}: instance {name} appears twice")
        cells[name] = match.group(1)
        pins[name] = {pin: net.strip().lstrip("\\") for pin, net in
                      re.findall(rf"\.(\w+)\s*\(\s*((?:{identifier}|[^()\\])*?)\s*\)", match.group(3))}
    return cells, pins


def read_activity(path):
    rates = {}
    pattern = re.compile(r'set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}')
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        # Lines that are not settings are the Tcl that applies them
        if not line.startswith("set "):
            continue
        match = pattern.fullmatch(line)
        if not match:
            fail(f"{path}:{number}: cannot read {line!r}")
        try:
            # Tcl escapes the brackets of array names
            rates[match.group(1).replace("\\[", "[").replace("\\]", "]")] = float(match.group(2))
        except ValueError:
            fail(f"{path}:{number}: toggle rate of {match.group(1)} is not a number")
    return rates


def read_used_spares(path):
    used = set()
    if not path:
        return used
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if not words[0].startswith("spare_") or len(words) < 2 or "=" in words[1]:
            fail(f"{path}:{number}: not a spare, its function and PIN=net pairs")
        used.add(words[0])
    return used


# CLOCK NETWORK
def trace_clocks(cells, pins):
    loads = defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            loads[net].append((name, pin))
    buffers, gates, others = set(), {}, []
    owner = {}
    flops = {}
    memory_pins = {}
    nets = [(port, None, None) for port in CLOCK_PORTS]
    seen = set()
    while nets:
        net, gate, driver = nets.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            kind = base(cells[name])
            if name == driver:
                continue
            if kind.startswith(BUFFER_PREFIXES) and pin == "A":
                buffers.add(name)
                owner[name] = gate
                nets.append((pins[name].get("Y"), gate, name))
            elif kind.startswith("ICG") and pin == "CLK":
                gates[name] = gate
                nets.append((pins[name].get("GCLK"), name, name))
            elif kind.startswith(FLOP_PREFIXES) and pin == "CLK":
                flops[name] = gate
            elif kind.startswith("fake") and pin in MEMORY_CLOCK_PINS:
                memory_pins[f"{name}.{pin}"] = gate
            else:
                others.append(f"{name}.{pin}")
    return buffers, owner, gates, flops, memory_pins, others


# TABLES
def table(title, header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    numeric = [all(re.fullmatch(r"-?[\d.]*", row[column]) for row in rows) for column in range(len(header))]
    line = lambda row: "  ".join(cell.rjust(width) if number else cell.ljust(width)
                                 for cell, width, number in zip(row, widths, numeric)).rstrip()
    return "\n".join([title, "-" * len(title), "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""])


def milli(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by unit, memory, kind and clock gate")
    for option in ("instances", "netlist", "activity", "limits", "out"):
        parser.add_argument(f"--{option}", required=True)
    parser.add_argument("--power-mw", type=float)
    parser.add_argument("--used-spares", help="list of the spares that a fix has taken into use")
    arguments = parser.parse_args()

    instances = read_instances(arguments.instances)
    cells, pins = read_netlist(arguments.netlist)
    rates = read_activity(arguments.activity)
    used = read_used_spares(arguments.used_spares)
    try:
        stated_mw = tomllib.loads(read_text(arguments.limits))["power"].get("macro_mw", {})
    except (tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"{arguments.limits}: no readable [power] table ({error})")

    # NETLIST AGAINST TABLE
    placed = {name for name, (cell, _) in instances.items() if not base(cell).startswith(FILL_PREFIXES)}
    for missing, source, other in ((placed - cells.keys(), arguments.instances, arguments.netlist),
                                   (cells.keys() - instances.keys(), arguments.netlist, arguments.instances)):
        if missing:
            fail(f"{len(missing)} instances of {source} are not in {other}, e.g. {sorted(missing)[:3]}")
    for name, cell in cells.items():
        if instances[name][0] != cell:
            fail(f"instance {name} is {cell} in the netlist but {instances[name][0]} in the power table")
    macros = {name: cell for name, cell in cells.items() if cell.startswith("fake")}
    for macro, value in stated_mw.items():
        if not isinstance(value, (int, float)):
            fail(f"{arguments.limits}: stated power of {macro} is not a number")
        if macro not in macros.values():
            fail(f"{arguments.limits}: macro {macro} has stated power but no instance")
    missing = sorted(used - cells.keys())
    if missing:
        fail(f"{len(missing)} used spares of {arguments.used_spares} are not in {arguments.netlist}, e.g. {missing[:3]}")

    # CLASSIFY
    buffers, owner, gates, flops, memory_pins, others = trace_clocks(cells, pins)
    clocked = {*buffers, *gates, *flops, *(load.rsplit(".", 1)[0] for load in others)}
    unlisted = sorted(name for name in clocked if name.startswith("spare_") and name not in used)
    if unlisted:
        fail(f"{len(unlisted)} spares are on the clock network but not in the list of used spares, e.g. {unlisted[:3]}")
    power = defaultdict(lambda: dict.fromkeys(KINDS, 0.0))
    parts = defaultdict(set)
    counts = dict.fromkeys(KINDS, 0)
    for name, (cell, watts) in instances.items():
        kind = base(cell)
        kind = ("memory view" if name in macros else "flip-flop" if kind.startswith(FLOP_PREFIXES)
                else "clock gate" if kind.startswith("ICG") else "clock buffer" if name in buffers
                else "fill/tap" if kind.startswith(FILL_PREFIXES) else "logic")
        path = name.split(".")
        unit = path[0] if len(path) > 1 else TOP
        rows = [unit]
        if unit in SPLITS:
            rows.append(f"{unit}.{path[1]}" if path[1] in SPLITS[unit] else f"{unit} (rest)")
        elif unit == TOP:
            rows.append(UNNAMED if re.fullmatch(r"_\d+_", name) else "top: clock tree, hold, repair, ports")
        parts[unit].update(rows[1:])
        # Stated macro power is added by the sign-off on top of the table
        stated = stated_mw.get(cell, 0.0) / 1e3 if kind == "memory view" else 0.0
        for row in rows + ["total"]:
            power[row][kind] += watts
            power[row]["memory stated"] += stated
        counts[kind] += 1
        counts["memory stated"] += kind == "memory view" and cell in stated_mw
    total = sum(power["total"].values())
    if arguments.power_mw is not None and abs(total * 1e3 - arguments.power_mw) > 0.005 * arguments.power_mw:
        fail(f"total {total * 1e3:.3f} mW disagrees with the sign-off's {arguments.power_mw} mW by more than 0.5%")

    # GATES
    below = defaultdict(lambda: defaultdict(list))
    for group, gate_of in (("flops", flops), ("memory pins", memory_pins), ("buffers", owner), ("gates", gates)):
        for name, gate in gate_of.items():
            below[gate][group].append(name)
    gate_rows = []
    # Unused spare gates have their clock tied low and no flops behind them
    for gate in sorted(cell for cell in cells if base(cells[cell]).startswith("ICG")
                       and (not cell.startswith("spare_") or cell in used)):
        for pin in ("CLK", "GCLK"):
            if f"{gate}.{pin}" not in rates:
                fail(f"{arguments.activity}: no activity for clock gate pin {gate}.{pin}")
        if rates[f"{gate}.CLK"] <= 0:
            fail(f"{arguments.activity}: clock gate pin {gate}.CLK never toggles")
        nested, inner_flops = list(below[gate]["gates"]), 0
        while nested:
            inner = nested.pop()
            inner_flops += len(below[inner]["flops"])
            nested += below[inner]["gates"]
        gate_rows.append([gate, len(below[gate]["flops"]), inner_flops,
                          len(below[gate]["memory pins"]),
                          f"{100 * rates[f'{gate}.GCLK'] / rates[f'{gate}.CLK']:.1f}",
                          f"{instances[gate][1] * 1e6:.1f}", len(below[gate]["buffers"]),
                          f"{sum(instances[name][1] for name in below[gate]['buffers']) * 1e6:.1f}",
                          "on tree" if gate in gates else "OFF TREE"])

    # REPORT
    columns = ("memory view", "memory stated", "flip-flop", "clock buffer", "clock gate", "logic")
    unit_rows = []
    for row in sorted(parts, key=lambda row: -sum(power[row].values())) + ["total"]:
        for name in [row] + sorted(parts[row], key=lambda part: (part.endswith("(rest)"), part)):
            unit_rows.append([name, milli(sum(power[name].values()))] + [milli(power[name][kind]) for kind in columns])
    memory_rows = []
    for name, cell in sorted(macros.items()):
        view, stated = instances[name][1], stated_mw.get(cell, 0.0) / 1e3
        clocks = sorted({memory_pins.get(f"{name}.{pin}", "-") or "root tree" for pin in pins[name]
                         if pin in MEMORY_CLOCK_PINS})
        memory_rows.append([name, cell, milli(view), milli(stated), milli(view + stated), " ".join(clocks)])
    view, stated = power["total"]["memory view"], power["total"]["memory stated"]
    memory_rows.append(["total", "", milli(view), milli(stated), milli(view + stated), ""])
    kind_rows = [[kind, counts[kind], milli(power["total"][kind]), f"{100 * power['total'][kind] / total:.1f}"]
                 for kind in KINDS] + [["total", len(instances), milli(total), "100.0"]]
    gated = sum(gate is not None for gate in flops.values())
    unclocked = sum(base(cell).startswith(FLOP_PREFIXES) and (not name.startswith("spare_") or name in used)
                    for name, cell in cells.items()) - len(flops)
    tree = [["clock buffers", len(buffers), milli(power["total"]["clock buffer"])],
            ["clock gates", len(gates), milli(power["total"]["clock gate"])],
            ["flip-flops on the root tree (ungated)", len(flops) - gated, ""],
            ["flip-flops behind a gate", gated, ""],
            ["flip-flops not reached from a clock port", unclocked, ""],
            ["memory clock pins ungated", sum(gate is None for gate in memory_pins.values()), ""],
            ["memory clock pins behind a gate", sum(gate is not None for gate in memory_pins.values()), ""],
            ["other loads on clock nets", len(others), ""]]
    text = "\n".join([
        table("Power by unit (mW)", ["unit", "total", "memory view", "memory stated", "flip-flops",
                                     "clock buffers", "clock gates", "logic"], unit_rows),
        table("Power by memory (mW)", ["instance", "cell", "view", "stated", "total", "clocked by"], memory_rows),
        table("Power by kind", ["kind", "instances", "mW", "%"], kind_rows),
        table("Clock gates", ["gate", "flops", "flops behind nested gates", "memory pins", "open %", "gate uW",
                              "buffers below", "buffers uW", "trace"], gate_rows),
        table("Clock network", ["item", "count", "mW"], tree),
        "A gate's flops and memory pins are those under it with no other gate between; flops behind gates\n"
        "further down are counted apart, in 'flops behind nested gates'.\n"])
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"total {total * 1e3:.3f} mW" + (f" (sign-off {arguments.power_mw} mW)" if arguments.power_mw else ""))
    for kind, count, mw, share in kind_rows[:-1]:
        print(f"  {kind:14} {mw:>8} mW {share:>5}%  {count} instances")
    print(f"  {len(gates)} clock gates, {gated} of {len(flops)} clocked flops behind one, {len(buffers)} clock buffers,"
          f" {len(others)} other clock loads")
    print(f"tables in {arguments.out}")


if __name__ == "__main__":
    main()
