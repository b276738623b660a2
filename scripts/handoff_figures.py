#!/usr/bin/env python3
import argparse
import fnmatch
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_chains

CLOCK = "clk"
SUPPLIES = ("VDD", "VSS")
SUPPLY_LAYER = "M8"
EDGES = ("west", "east", "south", "north")
EDGE_UM = 0.5
ORIENTS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

# Port groups of the budgets
TIMING_GROUPS = [
    ("dl", ["dl_valid", "dl_data"], "input"),
    ("tx", ["tx_valid", "tx_data"], "input"),
    ("clean", ["clean_valid", "clean_data"], "output"),
]
MODE_PORTS = ("test_mode", "scan_en")


class Missing(Exception):
    def __init__(self, messages):
        super().__init__("\n".join(messages))
        self.messages = messages


def require(messages):
    if messages:
        raise Missing(messages)


# SETTINGS

def run_tcl(script, what):
    # tclsh reading its script from a pipe goes on past an error and exits 0, so the script runs under catch
    script = f"if {{[catch {{\n{script}\n}} message]}} {{\n  puts stderr $message\n  exit 1\n}}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise Missing([f"cannot read {what}: {result.stderr.strip()}"])
    return result.stdout


def read_settings(path, names):
    # The flow's settings are Tcl, so tclsh reads them and prints each as a list, one element a line
    script = f"source {path}\n" + "".join(
        f'puts "{name} [llength ${name}]"\nforeach element ${name} {{ puts $element }}\n' for name in names)
    lines = iter(run_tcl(script, f"{', '.join(names)} from {path}").splitlines())
    values = {}
    for line in lines:
        name, count = line.split()
        values[name] = [next(lines) for _ in range(int(count))]
    return values


def read_pin_groups(path):
    # The pin plan's entries hold Tcl expressions and nested lists, so tclsh prints each port group with its edge
    script = (f"source {path}\n"
              "puts \"long_edges [join $long_edges]\"\n"
              "foreach entry $pin_plan {\n"
              "  switch -- [lindex $entry 0] {\n"
              "    window { set groups [lindex $entry 4] }\n"
              "    row - region { set groups [list [lindex $entry 4]] }\n"
              "    default { error \"pin plan: no entry kind [lindex $entry 0]\" }\n"
              "  }\n"
              "  foreach group $groups { puts \"[lindex $entry 1] [join $group]\" }\n"
              "}\n")
    long_edges, groups = [], []
    for line in run_tcl(script, f"the pin plan from {path}").splitlines():
        words = line.split()
        if words and words[0] == "long_edges":
            long_edges = words[1:]
        elif len(words) >= 2 and words[0] in EDGES:
            groups.append((words[0], words[1:]))
        else:
            raise Missing([f"{path}: cannot read the pin plan's line '{line}'"])
    return long_edges, groups


# DEF

def def_statements(lines):
    # Statements from dash to semicolon
    statement = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "-" and statement:
            yield statement
            statement = []
        statement.extend(words)
        if words[-1] == ";":
            yield statement
            statement = []
    if statement:
        yield statement


def read_pin(words, units):
    # A pin holds ports, each with its shapes and its own placement; without PORT the pin is one port
    pin = {"name": words[1].replace("\\", ""), "net": None, "special": False, "ports": []}
    port = None
    position = 2
    while position < len(words):
        if words[position] != "+":
            position += 1
            continue
        keyword = words[position + 1]
        position += 2
        if keyword == "NET":
            pin["net"] = words[position].replace("\\", "")
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "PORT":
            port = None
        if keyword not in ("PORT", "LAYER", "POLYGON", "PLACED", "FIXED", "COVER"):
            continue
        if port is None:
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        if keyword in ("LAYER", "POLYGON"):
            layer = words[position]
            points = []
            while position < len(words) and words[position] not in ("+", ";"):
                if words[position] == "(":
                    points.append((float(words[position + 1]), float(words[position + 2])))
                    position += 4
                else:
                    position += 1
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            port["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            port["place"] = (float(words[position + 1]), float(words[position + 2]), words[position + 4])

    # Shapes in die coordinates
    pin["shapes"] = []
    for port in pin["ports"]:
        if port["place"] is None:
            continue
        x, y, orient = port["place"]
        turn = ORIENTS[orient]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
            pin["shapes"].append((layer, (x + min(ax, bx)) / units, (y + min(ay, by)) / units,
                                  (x + max(ax, bx)) / units, (y + max(ay, by)) / units))
    return pin


def read_supply_wires(words, units):
    # Special wires end flush with their points, unlike regular wires, so a stripe's box stops at its end points
    wires = []
    position = 0
    while position < len(words):
        if words[position] in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and position + 2 < len(words) \
                and words[position + 1] == SUPPLY_LAYER:
            width = float(words[position + 2])
            position += 3
            points = []
            while position < len(words) and words[position] not in ("NEW", ";"):
                if words[position] == "(":
                    x, y = words[position + 1], words[position + 2]
                    previous = points[-1] if points else (None, None)
                    points.append((float(previous[0] if x == "*" else x), float(previous[1] if y == "*" else y)))
                    position += 4
                    if points and position < len(words) and re.match(r"-?\d", words[position]):
                        position += 1
                elif words[position] == "+" and words[position + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    break
                else:
                    position += 1
            if width == 0:
                continue
            half = width / 2
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                if y0 == y1:
                    box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                else:
                    box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                wires.append(tuple(value / units for value in box))
        else:
            position += 1
    return wires


def read_def(path):
    design = {"name": None, "units": None, "die": None, "rows": [], "pins": {}, "wires": {}, "fixed": []}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section == "COMPONENTS":
                if words[:2] == ["END", "COMPONENTS"]:
                    section = None
                elif "FIXED" in words:
                    place = words.index("FIXED")
                    design["fixed"].append((words[2], float(words[place + 2]), float(words[place + 3]), words[place + 5]))
                continue
            if section:
                if words[0] == "END" and words[1:] == [section]:
                    if section == "PINS":
                        for statement in def_statements(body):
                            pin = read_pin(statement, design["units"])
                            design["pins"][pin["name"]] = pin
                    else:
                        for statement in def_statements(body):
                            net = statement[1].replace("\\", "")
                            if net in SUPPLIES:
                                design["wires"][net] = read_supply_wires(statement, design["units"])
                    section = None
                    body = []
                elif section == "PINS" or SUPPLY_LAYER in words or words[0] == "-":
                    body.append(line)
                continue
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                design["die"] = numbers
            elif words[0] == "ROW":
                repeat = words[6:13] if words[6:7] == ["DO"] else ["DO", "1", "BY", "1", "STEP", "0", "0"]
                design["rows"].append({"x": float(words[3]), "y": float(words[4]), "orient": words[5],
                                       "columns": int(repeat[1]), "lines": int(repeat[3]),
                                       "step": (float(repeat[5]), float(repeat[6]))})
            elif words[0] in ("PINS", "SPECIALNETS", "COMPONENTS"):
                section = words[0]
    return design


# LIBERTY

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"\\]+')


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == text[-1] == '"' else text


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        node = {"kind": kind, "arguments": arguments, "attributes": {}, "complex": {}, "groups": []}
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if name == ";":
                continue
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] not in (";", "}"):
                    value.append(tokens[position])
                    position += 1
                if tokens[position] == ";":
                    position += 1
                node["attributes"][name] = unquote(" ".join(value))
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(unquote(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, values))
                    position += 1
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node["complex"].setdefault(name, []).append(values)
            else:
                raise Missing([f"{path}: cannot parse the Liberty near '{name} {tokens[position]}'"])
        return node

    try:
        top = group("file", [])
    except IndexError:
        raise Missing([f"{path}: the Liberty ends inside a group"])
    libraries = [node for node in top["groups"] if node["kind"] == "library"]
    if len(libraries) != 1:
        raise Missing([f"{path}: {len(libraries)} library groups, a timing view has one"])
    return libraries[0]


def time_scale(library, path):
    unit = library["attributes"].get("time_unit")
    match = re.fullmatch(r"(\d+(?:\.\d*)?)\s*(fs|ps|ns|us)", unit or "")
    if not match:
        raise Missing([f"{path}: no time_unit in the library header"])
    return float(match.group(1)) * {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1e6}[match.group(2)]


def liberty_pins(library, cell_name, path):
    cells = [node for node in library["groups"] if node["kind"] == "cell" and node["arguments"] == [cell_name]]
    if len(cells) != 1:
        raise Missing([f"{path}: no cell {cell_name}"])
    pins = {}
    for node in cells[0]["groups"]:
        if node["kind"] == "pin":
            pins[node["arguments"][0]] = node
        elif node["kind"] == "bus":
            # The views give each bit a pin group of its own inside the bus, named in full
            if any(child["kind"] == "timing" for child in node["groups"]):
                raise Missing([f"{path}: bus {node['arguments'][0]} holds timing groups of its own, which are not read"])
            for child in node["groups"]:
                if child["kind"] == "pin":
                    pins[child["arguments"][0]] = child
    return pins


def tables(pin, timing_type, kinds, related=CLOCK):
    # Tables of each arc
    found = []
    for timing in pin["groups"]:
        if timing["kind"] != "timing" or timing["attributes"].get("timing_type") != timing_type:
            continue
        if related and timing["attributes"].get("related_pin") != related:
            continue
        found.append([[[float(value) for value in row.split(",")] for row in table["complex"]["values"][0]]
                      for table in timing["groups"] if table["kind"] in kinds and "values" in table["complex"]])
    return found


# SDC

def sdc_commands(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.strip().startswith("#")]


def port_patterns(text):
    match = re.fullmatch(r"\[get_ports (?:\{([^}]*)\}|(\S+))\]", text.strip())
    return (match.group(1) or match.group(2)).split() if match else None


def glob_match(name, pattern):
    # Tcl patterns in get_ports take brackets as part of the bus name
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, name) is not None


def read_budgets(path):
    periods = {}
    ports = {}
    clocks = {}
    delays = []
    for command in sdc_commands(path):
        match = re.match(r"create_clock\b.*-name (\S+).*-period (\S+)", command)
        if match:
            periods[match.group(1)] = float(match.group(2))
        match = re.fullmatch(r"set (\w+) (\[get_ports .*\])", command)
        if match:
            ports[match.group(1)] = port_patterns(match.group(2))
        match = re.fullmatch(r"set (\w+) \[at_mean_arrival (\S+)\]", command)
        if match:
            clocks[match.group(1)] = match.group(2)
        match = re.fullmatch(r"set_(input|output)_delay (.*) -max (\S+) (\S+|\[get_ports .*\])", command)
        if match:
            direction, options, value, target = match.groups()
            named = re.search(r"-clock (\S+)", options)
            expanded = re.search(r"\{\*\}\$(\w+)", options)
            clock = None
            if named:
                clock = named.group(1)
            elif expanded:
                clock = clocks.get(expanded.group(1))
            patterns = ports.get(target[1:]) if target.startswith("$") else port_patterns(target)
            delays.append((direction, clock, float(value), patterns or []))
    return periods, delays


# TABLES

def list_table(title, header, rows, note=None, widths=None):
    lines = [f"**{title}**", ""]
    if note:
        lines += [note, ""]
    lines += [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header, *rows]:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}".rstrip())
    return "\n".join(lines) + "\n"


def um(value):
    return f"{value:.3f}"


def ps(value):
    return f"{value:.1f}"


def spacing(values):
    steps = [b - a for a, b in zip(values, values[1:])]
    if not steps:
        return "single"
    if max(steps) - min(steps) < 0.0005:
        return um(steps[0])
    return f"{um(min(steps))} to {um(max(steps))}"


def literal(text):
    return f"``{text}``"


def outline_table(design, settings):
    # Die
    messages = []
    die = design["die"]
    if not die or len(die) != 4:
        raise Missing(["the DEF has no DIEAREA rectangle"])
    units = design["units"]
    x0, y0, x1, y1 = [value / units for value in die]
    if (x0, y0) != (0.0, 0.0):
        messages.append(f"the die starts at ({um(x0)}, {um(y0)}), not at the origin")
    if not design["rows"]:
        messages.append("the DEF has no ROW")
    require(messages)

    # The DEF gives no site size, so the last site of each row takes its size from the settings
    site_width = float(settings["site_width"][0]) * units
    row_height = float(settings["row_height"][0]) * units
    boxes = []
    for row in design["rows"]:
        if row["orient"] not in ("N", "S", "FN", "FS"):
            raise Missing([f"row at ({um(row['x'] / units)}, {um(row['y'] / units)}) is turned {row['orient']}"])
        right = row["x"] + (row["columns"] - 1) * row["step"][0] + site_width
        top = row["y"] + (row["lines"] - 1) * row["step"][1] + row_height
        boxes.append((row["x"], row["y"], right, top))
    rows_box = [min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes),
                max(box[3] for box in boxes)]

    # Memories on an edge may stand in a strip without rows, so the core takes in the memories too
    sizes = read_lef_sizes(settings["memory_lefs"])
    memories = []
    for master, x, y, orient in design["fixed"]:
        if master in sizes:
            width, height = (value * units for value in sizes[master])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            memories.append((x, y, x + width, y + height))
    core = [min([rows_box[0]] + [box[0] for box in memories]), min([rows_box[1]] + [box[1] for box in memories]),
            max([rows_box[2]] + [box[2] for box in memories]), max([rows_box[3]] + [box[3] for box in memories])]
    left, bottom, right, top = [value / units for value in core]
    beyond = [edge for edge, index in (("west", 0), ("south", 1), ("east", 2), ("north", 3)) if core[index] != rows_box[index]]

    header = ["Box", "West x", "South y", "East x", "North y", "Width", "Height"]
    rows = [
        ["Die", um(x0), um(y0), um(x1), um(y1), um(x1 - x0), um(y1 - y0)],
        ["Core", um(left), um(bottom), um(right), um(top), um(right - left), um(top - bottom)],
    ]
    extent = "the standard cell rows"
    if beyond:
        extent += (f" and the memories, since memories on the {' and '.join(beyond)} edge{'s' if len(beyond) > 1 else ''} "
                   f"stand where no rows run")
    note = f"Figures are in um with the origin at the die's south-west corner (0, 0). The core is the extent of {extent}."
    return list_table("Outline", header, rows, note)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    if not sizes:
        raise Missing([f"no memory sizes in {', '.join(paths)}"])
    return sizes


def layers_of(pin):
    return sorted({shape[0] for shape in pin["shapes"]})


def pin_table(design, netlist, settings):
    messages = []
    units = design["units"]
    x0, y0, x1, y1 = [value / units for value in design["die"]]
    long_edges, plan = settings["pin_plan"]
    groups = {edge: [patterns for side, patterns in plan if side == edge] for edge in EDGES}
    signals = {name: pin for name, pin in design["pins"].items() if not pin["special"] and pin["net"] not in SUPPLIES}

    # Every port placed
    for port in netlist.ports:
        for bit in netlist.bits(port):
            if bit not in signals:
                messages.append(f"port {bit} of the netlist has no pin in the DEF")

    # Pins by group
    members = {}
    for name, pin in sorted(signals.items()):
        owners = [(edge, index) for edge in EDGES for index, patterns in enumerate(groups[edge])
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if len(owners) != 1:
            messages.append(f"pin {name} is in {len(owners)} port groups of the settings, not one")
            continue
        if not pin["shapes"]:
            messages.append(f"pin {name} has no placed shape")
            continue
        west = min(shape[1] for shape in pin["shapes"])
        south = min(shape[2] for shape in pin["shapes"])
        east = max(shape[3] for shape in pin["shapes"])
        north = max(shape[4] for shape in pin["shapes"])
        members.setdefault(owners[0], []).append((name, layers_of(pin), (west + east) / 2, (south + north) / 2))

    # Rows by edge, each edge's groups in order along it
    rows = []
    for edge in EDGES:
        across = edge in ("south", "north")
        edge_rows = []
        for index, patterns in enumerate(groups[edge]):
            pins = members.get((edge, index), [])
            for pattern in patterns:
                if not any(fnmatch.fnmatchcase(name, pattern) for name, _, _, _ in pins):
                    messages.append(f"no pin matches {pattern} of {edge} port group {index + 1}")
            if not pins:
                continue
            for name, _, x, y in pins:
                distance = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}[edge]
                if abs(distance) > EDGE_UM:
                    messages.append(f"pin {name} at ({um(x)}, {um(y)}) is not on the {edge} edge")
            places = sorted(x if across else y for _, _, x, y in pins)
            layers = sorted({layer for _, names, _, _ in pins for layer in names})
            edge_rows.append((places[0], [edge, ", ".join(literal(pattern) for pattern in patterns), ", ".join(layers),
                                          str(len(pins)), "x" if across else "y", um(places[0]), um(places[-1]),
                                          spacing(places)]))
        rows += [row for _, row in sorted(edge_rows, key=lambda item: item[0])]
    require(messages)

    def named(edges):
        return f"the {' and '.join(edges)} edge{'s' if len(edges) > 1 else ''}"

    def where(edges):
        return "the long edges" if set(edges) == set(long_edges) else named(edges)

    vertical = [edge for edge in ("west", "east") if groups[edge]]
    horizontal = [edge for edge in ("south", "north") if groups[edge]]
    along = ([f"y on {named(vertical)}"] if vertical else []) + ([f"x on {named(horizontal)}"] if horizontal else [])
    order = (([f"from south to north on {where(vertical)}"] if vertical else [])
             + ([f"from west to east on {where(horizontal)}"] if horizontal else []))
    header = ["Edge", "Ports", "Layer", "Pins", "Along", "Lowest", "Highest", "Pitch"]
    note = (f"Figures are in um. Each coordinate is a pin centre along its edge, {' and '.join(along)}. "
            f"Groups run {' and '.join(order)}.")
    return list_table("Pin windows", header, rows, note, [8, 40, 8, 6, 6, 10, 10, 12])


def supply_table(design):
    messages = []
    units = design["units"]
    south = design["die"][1] / units
    rows = []
    sources = set()
    for net in SUPPLIES:
        # The supply pins' own M8 shapes give the figures. The special net's M8 stripes stand in only where the
        # pins carry no M8 shape, and the table's note says which one was read.
        shapes = [shape[1:] for pin in design["pins"].values() if pin["net"] == net
                  for shape in pin["shapes"] if shape[0] == SUPPLY_LAYER]
        source = "the supply pins"
        if not shapes:
            shapes = design["wires"].get(net, [])
            source = "the special net stripes"
        if not shapes:
            messages.append(f"{net} has neither pin shapes nor special net stripes on {SUPPLY_LAYER}")
            continue
        across = [shape for shape in shapes if shape[2] - shape[0] <= shape[3] - shape[1]]
        if across:
            messages.append(f"{net} has {len(across)} {SUPPLY_LAYER} shapes that do not run east to west")
            continue
        widths = sorted({round(shape[3] - shape[1], 4) for shape in shapes})
        if len(widths) != 1:
            messages.append(f"{net} straps on {SUPPLY_LAYER} have widths {', '.join(um(width) for width in widths)}")
            continue
        centres = sorted({round((shape[1] + shape[3]) / 2, 4) for shape in shapes})
        sources.add(source)
        rows.append([net, SUPPLY_LAYER, um(widths[0]), str(len(centres)), spacing(centres), um(centres[0] - south),
                     um(min(shape[0] for shape in shapes)), um(max(shape[2] for shape in shapes))])
    require(messages)
    header = ["Rail", "Layer", "Width", "Straps", "Pitch", "First centre y", "West x", "East x"]
    note = (f"Figures are in um and come from {' and '.join(sorted(sources))} in the DEF. The straps run east "
            f"to west, and the first centre is the lowest strap's offset from the die's south edge.")
    return list_table("Supply pins", header, rows, note)


def group_label(netlist, ports):
    labels = []
    for port in ports:
        if port in netlist.buses:
            high, low = netlist.buses[port]
            labels.append(literal(f"{port}[{high}:{low}]"))
        else:
            labels.append(literal(port))
    return ", ".join(labels)


def port_figures(pins, path, scale, bits, checks):
    # Worst over the bits
    messages = []
    figures = {}
    for label, timing_type, kinds, worst in checks:
        firsts, values = [], []
        for bit in bits:
            if bit not in pins:
                messages.append(f"{path}: no pin {bit}")
                continue
            arcs = tables(pins[bit], timing_type, kinds)
            if not arcs:
                messages.append(f"{path}: {bit} has no {timing_type} arc against {CLOCK}")
                continue
            for arc in arcs:
                if not arc:
                    messages.append(f"{path}: a {timing_type} arc of {bit} has no {' or '.join(kinds)} table")
                for table in arc:
                    firsts.append(table[0][0] * scale)
                    values.extend(value * scale for row in table for value in row)
        if firsts:
            figures[label] = (worst(firsts), worst(values))
    require(messages)
    return figures


def mean_insertion(pins, path, scale):
    # The middle of the shortest and longest clock tree paths at the smallest clock slew
    ends = []
    for timing_type, pick in (("min_clock_tree_path", min), ("max_clock_tree_path", max)):
        found = [table for arc in tables(pins.get(CLOCK, {}), timing_type, ("cell_rise", "cell_fall"), None) for table in arc]
        if not found:
            raise Missing([f"{path}: {CLOCK} has no {timing_type} table"])
        ends.append(pick(table[0][0] * scale for table in found))
    return sum(ends) / 2


def timing_table(netlist, views, budgets_path):
    messages = []
    periods, delays = read_budgets(budgets_path)
    if CLOCK not in periods:
        raise Missing([f"{budgets_path}: no create_clock for {CLOCK}"])
    period = periods[CLOCK]
    insertion = mean_insertion(*views[0])
    inputs = [
        ("setup", "setup_rising", ("rise_constraint", "fall_constraint"), max),
        ("hold", "hold_rising", ("rise_constraint", "fall_constraint"), max),
    ]
    outputs = [
        ("clock to output, largest", "rising_edge", ("cell_rise", "cell_fall"), max),
        ("clock to output, smallest", "rising_edge", ("cell_rise", "cell_fall"), min),
    ]

    # Groups
    rows = []
    for name, ports, direction in TIMING_GROUPS:
        missing = [port for port in ports if port not in netlist.ports]
        if missing:
            messages.append(f"the netlist has no port {', '.join(missing)}")
            continue
        bits = [bit for port in ports for bit in netlist.bits(port)]
        checks = inputs if direction == "input" else outputs
        corners = []
        for pins, path, scale in views:
            try:
                corners.append(port_figures(pins, path, scale, bits, checks))
            except Missing as missing:
                messages.extend(missing.messages)

        # The block's side of the budget is the period less the delay that the constraints give the outside
        matched = {value for kind, clock, value, patterns in delays
                   if kind == direction and clock == CLOCK
                   and all(any(glob_match(bit, pattern) for pattern in patterns) for bit in bits)}
        if len(matched) != 1:
            messages.append(f"{budgets_path}: {len(matched)} {direction} delays with -max on {CLOCK} "
                            f"cover the {name} ports, not one")
        if len(corners) != len(views) or len(matched) != 1:
            continue
        budget = period - matched.pop()
        for index, (label, _, _, _) in enumerate(checks):
            slow, fast = corners[0][label], corners[1][label]
            row = [group_label(netlist, ports), label, str(len(bits)), ps(slow[0]), ps(slow[1]), ps(fast[0]), ps(fast[1])]
            if index == 0:
                # The budgets count from the clock at the registers, which the pin's clock precedes by the insertion
                used = slow[0] + insertion if direction == "input" else slow[0] - insertion
                row += [ps(budget), ps(used), ps(budget - used)]
            else:
                row += ["", "", ""]
            rows.append(row)
    require(messages)
    header = ["Ports", "Check", "Bits", "SS first entry", "SS table worst", "FF first entry", "FF table worst",
              "Budget", "Used at SS", "Margin"]
    note = (f"Figures are in ps against the rising edge of {CLOCK} at the block pins, from the timing views. Each "
            f"figure is the worst over the bits of the group and over rise and fall. The first entry is the one at "
            f"the smallest slews and load. The table worst is the largest entry of any table, and the smallest entry "
            f"for the smallest clock to output, which is the hold side of the outputs. The budget is the block's side "
            f"of the {ps(period)} ps period. It counts from the clock at the registers, so the SS first entry of "
            f"setup is used with the mean insertion delay of {ps(insertion)} ps added, and that of the largest clock "
            f"to output with it taken off. The margin is the budget less what is used.")
    return list_table("Port timing", header, rows, note, [20, 18, 5, 9, 9, 9, 9, 8, 8, 8])


def clock_table(views):
    messages = []
    corners = []
    for pins, path, scale in views:
        if CLOCK not in pins:
            messages.append(f"{path}: no pin {CLOCK}")
            continue
        figures = {}
        for timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
            found = [table for arc in tables(pins[CLOCK], timing_type, ("cell_rise", "cell_fall"), None) for table in arc]
            if not found:
                messages.append(f"{path}: {CLOCK} has no {timing_type} table")
                continue
            firsts = [table[0][0] * scale for table in found]
            values = [value * scale for table in found for row in table for value in row]
            figures[timing_type] = (min(firsts), max(firsts), min(values), max(values))
        corners.append(figures)
    require(messages)

    # Rows
    rows = []
    for timing_type, label in (("min_clock_tree_path", "shortest"), ("max_clock_tree_path", "longest")):
        slow, fast = corners[0][timing_type], corners[1][timing_type]
        rows.append([label, f"{ps(slow[0])} to {ps(slow[1])}", f"{ps(slow[2])} to {ps(slow[3])}",
                     f"{ps(fast[0])} to {ps(fast[1])}", f"{ps(fast[2])} to {ps(fast[3])}"])
    header = ["Clock tree path", "SS first entry", "SS table", "FF first entry", "FF table"]
    note = (f"Figures are in ps from the {CLOCK} pin to the registers, as the range over rise and fall. The port "
            f"figures above hold this delay, while the constraints count the budgets from the clock at the registers.")
    return list_table("Clock insertion delay", header, rows, note)


def read_modes(modes):
    messages = []
    values = {}
    for mode, path in modes:
        found = {}
        for command in sdc_commands(path):
            match = re.fullmatch(r"set_case_analysis (\S+) (\[get_ports .*\])", command)
            if not match:
                continue
            for pattern in port_patterns(match.group(2)) or []:
                if pattern in found and found[pattern] != match.group(1):
                    messages.append(f"{path}: {pattern} is held at both {found[pattern]} and {match.group(1)}")
                found[pattern] = match.group(1)
        for port in MODE_PORTS:
            if port not in found:
                messages.append(f"{path}: no set_case_analysis on {port}")
        values[mode] = found
    require(messages)
    return values


def scan_table(netlist, settings_path, modes, used):
    declared = scan_chains.read_chain_clocks(settings_path)
    chains, failures, count = scan_chains.trace(netlist, declared, used)
    messages = [f"scan trace, {failure}" for failure in failures]
    messages += [f"chain {index} from scan_in[{index}] is not traced" for index in range(count) if index not in chains]
    messages += [f"chain {index} of the settings is not in the netlist" for index in sorted(declared) if index >= count]
    require(messages)

    # Chains
    scan_in = netlist.bits("scan_in")
    rows = []
    for index, chain in sorted(chains.items()):
        sense = "inverted" if chain["inversions"] % 2 else "true"
        # The trace ends each chain at the scan output of its own index
        rows.append([str(index), literal(chain["clock"]), str(chain["length"]), literal(scan_in[index]),
                     literal(f"scan_out[{index}]"), sense])
    header = ["Chain", "Clock", "Flops", "Scan input", "Scan output", "Output sense"]
    note = "Lengths are in flops, traced through the final netlist."
    text = list_table("Scan chains", header, rows, note)

    # Modes
    values = read_modes(modes)
    rows = [[mode, *[values[mode][port] for port in MODE_PORTS]] for mode, _ in modes]
    note = "The constraints of each mode hold these ports by case analysis."
    text += "\n" + list_table("Test controls", ["Mode", *[literal(port) for port in MODE_PORTS]], rows, note)
    return text


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="final layout DEF")
    parser.add_argument("--netlist", required=True, help="final gate netlist")
    parser.add_argument("--lib-ss", required=True, help="slow corner timing view")
    parser.add_argument("--lib-ff", required=True, help="fast corner timing view")
    parser.add_argument("--settings", default="flow/settings.tcl", help="layout settings with the pin plan and chains")
    parser.add_argument("--func-sdc", default="constraints/canceller_func.sdc", help="functional mode constraints")
    parser.add_argument("--shift-sdc", default="constraints/canceller_shift.sdc", help="shift mode constraints")
    parser.add_argument("--used-spares", help="list of the spares that a fix has taken into use")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    arguments = parser.parse_args()

    # Inputs
    messages = []
    sections = []

    def build(step, *inputs):
        try:
            sections.append(step(*inputs))
        except Missing as missing:
            messages.extend(missing.messages)

    try:
        settings = read_settings(arguments.settings, ["site_width", "row_height", "memory_lefs"])
        settings["pin_plan"] = read_pin_groups(arguments.settings)
    except Missing as missing:
        settings = None
        messages.extend(missing.messages)
    design = read_def(arguments.layout)
    for key, statement in (("name", "DESIGN"), ("units", "UNITS DISTANCE MICRONS"), ("die", "DIEAREA")):
        if design[key] is None:
            messages.append(f"{arguments.layout}: no {statement}")
    netlist = scan_chains.Netlist(arguments.netlist)
    if netlist.top != design["name"]:
        messages.append(f"the netlist holds {netlist.top}, the DEF {design['name']}")

    # Layout
    if settings and not messages:
        build(outline_table, design, settings)
        build(pin_table, design, netlist, settings)
        build(supply_table, design)

    # Timing views
    views = []
    for path in (arguments.lib_ss, arguments.lib_ff):
        try:
            library = read_liberty(path)
            views.append((liberty_pins(library, design["name"], path), path, time_scale(library, path)))
        except Missing as missing:
            messages.extend(missing.messages)
    if len(views) == 2:
        build(timing_table, netlist, views, arguments.func_sdc)
        build(clock_table, views)

    # Test
    build(scan_table, netlist, arguments.settings, [("func", arguments.func_sdc), ("shift", arguments.shift_sdc)],
          scan_chains.read_used_spares(arguments.used_spares))

    if messages:
        for message in messages:
            print(f"MISSING: {message}", file=sys.stderr)
        # A stale file from an earlier run must not pass for this one
        Path(arguments.out).unlink(missing_ok=True)
        print(f"hand-off figures failed: {len(messages)} missing figures, nothing written to {arguments.out}", file=sys.stderr)
        return 1

    text = (f".. Generated by scripts/handoff_figures.py from the final layout, netlist and timing views of "
            f"{design['name']}. Do not edit.\n\n" + "\n".join(sections))
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)
    print(f"hand-off figures written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
