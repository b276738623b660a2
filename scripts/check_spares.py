#!/usr/bin/env python3
import argparse
import math
import re
import subprocess
import sys
from collections import defaultdict

SETTINGS = ["spare_pitch", "spare_offset", "spare_reach", "spare_move", "spare_cells", "spare_tie", "macro_halo", "row_height",
            "tech_lef", "cell_lefs", "memory_lefs"]
CLOCK_PORTS = ("clk", "ring_clk")
SPARE = re.compile(r"spare_(\d+)_(\d+)_(.+)")
MEMBER = re.compile(r"([a-z0-9]+)_(\d+)")
TIE_OF = re.compile(r"(spare_\d+_\d+_[a-z0-9]+_\d+)_(?:tielo|\d+)")
TIE = re.compile(r"TIE(LO|HI)x")
PASS_THROUGH = re.compile(r"(BUF|HB|INV|CKINV|CKBUF)")


class Unreadable(Exception):
    pass


def read_settings(path):
    # The flow's settings are Tcl, so tclsh prints each as a list, one element a line
    script = f"source {path}\n" + "".join(
        f'puts "{name} [llength ${name}]"\nforeach element ${name} {{ puts $element }}\n' for name in SETTINGS)
    # tclsh reading its script from a pipe goes on past an error and exits 0, so the script runs under catch
    script = f"if {{[catch {{\n{script}\n}} message]}} {{\n  puts stderr $message\n  exit 1\n}}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise Unreadable(f"cannot read the spare settings from {path}: {result.stderr.strip()}")
    lines = iter(result.stdout.splitlines())
    values = {}
    for line in lines:
        name, count = line.split()
        values[name] = [next(lines) for _ in range(int(count))]
    for name in ("spare_pitch", "spare_offset", "spare_reach", "spare_move", "macro_halo", "row_height"):
        values[name] = float(values[name][0])
    for name in ("spare_tie", "tech_lef"):
        values[name] = values[name][0]
    cells = values["spare_cells"]
    if len(cells) % 3:
        raise Unreadable(f"spare_cells in {path} is not a list of kind, cell and count")
    values["spare_cells"] = {cells[i]: (cells[i + 1], int(cells[i + 2])) for i in range(0, len(cells), 3)}
    return values


def read_lefs(paths):
    masters = {}
    name = pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1].rstrip(";")
                elif name and pin and words[0] == "END" and words[1:] == [pin]:
                    pin = None
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return masters


def read_used_spares(path):
    used = {}
    if not path:
        return used
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            name, *rest = words
            if not name.startswith("spare_") or not rest or "=" in rest[0]:
                raise Unreadable(f"line {number} is not a spare, its function and PIN=net pairs")
            if name in used:
                raise Unreadable(f"line {number} lists {name} a second time")
            pins = {}
            for pair in rest[1:]:
                pin, _, net = pair.partition("=")
                if not pin or not net or pin in pins:
                    raise Unreadable(f"line {number} has a pin {pair!r} that is not one PIN=net pair")
                pins[pin] = plain(net)
            used[name] = {"function": rest[0], "pins": pins}
    return used


# DEF
def section(text, name):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Unreadable(f"no {name} section")
    statements = [part.strip() for part in re.split(r";\s*\n", match.group(2)) if part.strip()]
    if len(statements) != int(match.group(1)):
        raise Unreadable(f"{name} announces {match.group(1)} entries and holds {len(statements)}")
    return statements


def plain(name):
    return name.replace("\\", "")


def read_def(path, masters):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unreadable("no UNITS DISTANCE MICRONS line")
    units = int(units.group(1))

    rows = []
    for line in re.findall(r"^ROW .*", text, re.M):
        match = re.fullmatch(r"ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", line)
        if not match:
            raise Unreadable(f"cannot read {line!r}")
        x, y, orient, count, step = match.groups()
        rows.append({"x": int(x), "y": int(y), "end": int(x) + int(count) * int(step), "step": int(step),
                     "orient": orient})
    if not rows:
        raise Unreadable("no rows")

    components = {}
    pattern = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE \S+)?(?: \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+))?")
    for statement in section(text, "COMPONENTS"):
        match = pattern.fullmatch(" ".join(statement.split()))
        if not match:
            raise Unreadable(f"cannot read component {statement[:120]!r}")
        name, master, status, x, y, orient = match.groups()
        if master not in masters:
            raise Unreadable(f"component {name} is a {master}, which no LEF defines")
        components[plain(name)] = {"master": master, "status": status,
                                   "place": (int(x), int(y), orient) if status else None}

    pins = {}
    for statement in section(text, "PINS"):
        match = re.match(r"- (\S+) \+ NET (\S+)", statement)
        if not match:
            raise Unreadable(f"cannot read pin {statement[:120]!r}")
        pins[plain(match.group(1))] = plain(match.group(2))

    nets = {}
    clock_nets = set()
    for statement in section(text, "NETS"):
        head = statement.split("+")[0].split()
        if len(head) < 2 or head[0] != "-":
            raise Unreadable(f"cannot read net {statement[:120]!r}")
        name = plain(head[1])
        nets[name] = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
        for inst, _ in nets[name]:
            if inst != "PIN" and inst not in components:
                raise Unreadable(f"net {name} reaches {inst}, which is no component")
        if re.search(r"\+ USE CLOCK\b", statement):
            clock_nets.add(name)
    return {"units": units, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "clock_nets": clock_nets}


class Check:
    def __init__(self):
        self.failures = []

    def fail(self, text):
        self.failures.append(text)
        print(f"FAIL: {text}")

    def expect(self, condition, text):
        if not condition:
            self.fail(text)


# GRID
def expected_clusters(design, masters, settings):
    # The same grid as the spares stage: points from the core's corner, kept where a row covers them and no
    # memory's halo does
    units = design["units"]
    rows = design["rows"]
    height = round(settings["row_height"] * units)
    left, bottom = min(row["x"] for row in rows), min(row["y"] for row in rows)
    right, top = max(row["end"] for row in rows), max(row["y"] for row in rows) + height
    pitch, offset = round(settings["spare_pitch"] * units), round(settings["spare_offset"] * units)
    halo = round(settings["macro_halo"] * units)
    keepouts = []
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"] == "BLOCK" and component["place"]:
            x, y, orient = component["place"]
            width, tall = (round(size * units) for size in master["size"])
            if orient in ("E", "W", "FE", "FW"):
                width, tall = tall, width
            keepouts.append((x - halo, y - halo, x + width + halo, y + tall + halo))
    clusters = set()
    row_index = 0
    while bottom + offset + row_index * pitch < top:
        y = bottom + offset + row_index * pitch
        column = 0
        while left + offset + column * pitch < right:
            x = left + offset + column * pitch
            on_row = any(row["y"] <= y < row["y"] + height and row["x"] <= x < row["end"] for row in rows)
            kept_out = any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in keepouts)
            if on_row and not kept_out:
                clusters.add((row_index, column))
            column += 1
        row_index += 1
    return clusters


# REACH
def farthest_on_segment(start, end, y, points):
    # The distance to the nearest point along a row is the lower envelope of parabolas in x, so its largest
    # value lies at an end of the segment or where two neighbours of the envelope are equally near
    if not points:
        return math.inf, start
    lines = sorted({(-2 * px, px * px + (py - y) ** 2) for px, py in points}, key=lambda line: (-line[0], line[1]))
    hull = []
    for slope, intercept in lines:
        if hull and hull[-1][0] == slope:
            continue
        while len(hull) >= 2:
            (s1, i1), (s2, i2) = hull[-2], hull[-1]
            if (intercept - i1) * (s1 - s2) <= (i2 - i1) * (s1 - slope):
                hull.pop()
            else:
                break
        hull.append((slope, intercept))
    candidates = [start, end]
    for (s1, i1), (s2, i2) in zip(hull, hull[1:]):
        x = (i2 - i1) / (s1 - s2)
        if start < x < end:
            candidates.append(x)
    best = (-1.0, start)
    for x in candidates:
        distance = math.sqrt(max(0.0, x * x + min(slope * x + intercept for slope, intercept in hull)))
        best = max(best, (distance, x))
    return best


def reach(design, masters, settings, centres):
    units = design["units"]
    height = settings["row_height"]
    window = 3 * settings["spare_pitch"]
    worst = (0.0, None)
    for row in design["rows"]:
        start, end, y = row["x"] / units, row["end"] / units, row["y"] / units + height / 2
        near = [point for point in centres if abs(point[1] - y) <= window]
        distance, x = farthest_on_segment(start, end, y, near)
        if distance > window:
            distance, x = farthest_on_segment(start, end, y, centres)
        worst = max(worst, (distance, (x, y)))
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="DEF of the final layout")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--used-spares", help="list of the spares that a fix has taken into use")
    arguments = parser.parse_args()

    try:
        used = read_used_spares(arguments.used_spares)
    except (OSError, Unreadable) as error:
        print(f"FAIL: {arguments.used_spares}: {error}")
        print("spare check failed: unreadable input")
        return 1

    try:
        settings = read_settings(arguments.settings)
        masters = read_lefs([settings["tech_lef"], *settings["cell_lefs"], *settings["memory_lefs"]])
        design = read_def(arguments.placed, masters)
    except (OSError, Unreadable) as error:
        print(f"FAIL: {arguments.placed}: {error}")
        print("spare check failed: unreadable input")
        return 1

    check = Check()
    components, nets, units = design["components"], design["nets"], design["units"]
    kinds = settings["spare_cells"]

    # CLUSTERS
    clusters = defaultdict(dict)
    ties = defaultdict(list)
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.fullmatch(name)
        if not match:
            check.fail(f"{name} has no cluster in its name")
            continue
        cluster = f"spare_{match.group(1)}_{match.group(2)}"
        # A tie cell is known by its master, and carries the name of the spare it holds
        if TIE.match(component["master"]):
            ties[cluster].append(name)
            continue
        member = MEMBER.fullmatch(match.group(3))
        if not member or member.group(1) not in kinds:
            check.fail(f"{name} is no kind of spare in the settings")
            continue
        kind = member.group(1)
        check.expect(component["master"] == kinds[kind][0], f"{name} is a {component['master']}, not {kinds[kind][0]}")
        check.expect(int(member.group(2)) < kinds[kind][1], f"{name} is beyond the {kinds[kind][1]} {kind} of a cluster")
        clusters[cluster][name] = kind

    expected = {f"spare_{row}_{column}" for row, column in expected_clusters(design, masters, settings)}
    for cluster in sorted(expected - clusters.keys()):
        check.fail(f"cluster {cluster} is missing")
    for cluster in sorted(clusters.keys() - expected):
        check.fail(f"cluster {cluster} is off the grid of the settings")
    for cluster in sorted(set(ties) - set(clusters)):
        check.fail(f"cluster {cluster} has tie cells such as {ties[cluster][0]} but no spares")
    for cluster, members in sorted(clusters.items()):
        for kind, (_, count) in kinds.items():
            found = sum(member == kind for member in members.values())
            check.expect(found == count, f"cluster {cluster} has {found} {kind}, not {count}")
        check.expect(ties[cluster], f"cluster {cluster} has no tie cell")
    clustered = {name for names in clusters.values() for name in names}
    for name in sorted(used):
        if name not in components:
            check.fail(f"used spare {name} is not in the layout")
        elif name not in clustered:
            check.fail(f"used spare {name} is no spare of a cluster")

    # TIES AND OPEN OUTPUTS
    on_pin = {}
    for net, connections in nets.items():
        for connection in connections:
            on_pin[connection] = net

    def driver(net):
        found = [(inst, pin) for inst, pin in nets.get(net, [])
                 if inst != "PIN" and masters[components[inst]["master"]]["pins"].get(pin) == "OUTPUT"]
        return found[0][0] if len(found) == 1 else None

    spare_of = {name: cluster for cluster, members in clusters.items() for name in members}
    for cluster, names in ties.items():
        for name in names:
            spare_of[name] = cluster
    # A used spare's pins on logic must be those of the list, and its other inputs stay tied
    connected = defaultdict(dict)
    for cluster, members in sorted(clusters.items()):
        for name in sorted(members):
            for pin, direction in sorted(masters[components[name]["master"]]["pins"].items()):
                net = on_pin.get((name, pin))
                if direction == "INPUT":
                    source = driver(net) if net else None
                    if source is None or not TIE.match(components[source]["master"]):
                        if name in used and net:
                            connected[name][pin] = net
                        else:
                            check.fail(f"input {name}/{pin} is not tied" + (f", it is on net {net}" if net else ""))
                    elif spare_of.get(source) != cluster:
                        check.fail(f"input {name}/{pin} is tied to {source}, not to a tie cell of {cluster}")
                elif direction == "OUTPUT" and net and len(nets[net]) > 1:
                    if name in used:
                        connected[name][pin] = net
                    else:
                        check.fail(f"output {name}/{pin} is connected to net {net}")
    for name in sorted(used.keys() & clustered):
        listed = used[name]["pins"]
        if not connected[name]:
            check.fail(f"used spare {name} is still fully tied with open outputs, so the list of used spares "
                       f"does not match the layout")
            continue
        for pin, net in sorted(listed.items()):
            found = on_pin.get((name, pin))
            check.expect(found == net, f"used spare {name}/{pin} is on net {found or 'none'}, the list gives {net}")
        for pin, net in sorted(connected[name].items()):
            check.expect(not listed or pin in listed,
                         f"used spare {name}/{pin} is connected to net {net}, which the list does not give")

    # A tie cell carries the name of the spare it was placed for and holds at least one of that spare's inputs,
    # so only the tie cells of a used spare may be left driving nothing
    open_ties = defaultdict(int)
    for cluster, names in sorted(ties.items()):
        for name in names:
            for pin, direction in masters[components[name]["master"]]["pins"].items():
                net = on_pin.get((name, pin))
                loads = [(inst, load) for inst, load in nets.get(net, []) if (inst, load) != (name, pin)]
                for inst, load in loads if direction == "OUTPUT" else []:
                    if spare_of.get(inst) != cluster:
                        check.fail(f"tie cell {name} of {cluster} also holds {inst}/{load}")
                if direction == "OUTPUT" and not loads:
                    owner = TIE_OF.fullmatch(name)
                    if owner and owner.group(1) in used:
                        open_ties[owner.group(1)] += 1
                    else:
                        check.fail(f"tie cell {name} of {cluster} drives nothing")

    # CLOCK TREE AND SCAN CHAINS
    # Nets of the clock network, traced from the clock ports through buffers and clock gates, and nets of the
    # chains, traced from the scan inputs through the flops' scan pins
    def outputs(inst):
        return [on_pin.get((inst, pin)) for pin, direction in masters[components[inst]["master"]]["pins"].items()
                if direction == "OUTPUT"]

    clock_network = set()
    waiting = [design["pins"].get(port) for port in CLOCK_PORTS] + sorted(design["clock_nets"])
    while waiting:
        net = waiting.pop()
        if net is None or net in clock_network:
            continue
        clock_network.add(net)
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                continue
            master = components[inst]["master"]
            if PASS_THROUGH.match(master) and pin == "A" or master.startswith("ICG") and pin == "CLK":
                waiting.extend(outputs(inst))
    chain_nets = set()
    waiting = [net for port, net in design["pins"].items() if port.startswith(("scan_in", "scan_out", "scan_en"))]
    while waiting:
        net = waiting.pop()
        if net is None or net in chain_nets:
            continue
        chain_nets.add(net)
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                continue
            master = components[inst]["master"]
            if PASS_THROUGH.match(master) and pin == "A" or master.startswith("SDF") and pin == "SI":
                waiting.extend(outputs(inst))
    spares_on_clock = spares_on_chain = 0
    for (inst, pin), net in sorted(on_pin.items()):
        if inst in used:
            continue
        if inst in spare_of and net in clock_network:
            spares_on_clock += 1
            check.fail(f"spare pin {inst}/{pin} is on clock net {net}")
        if inst in spare_of and net in chain_nets:
            spares_on_chain += 1
            check.fail(f"spare pin {inst}/{pin} is on scan net {net}")

    # PLACEMENT
    for name in sorted(spare_of):
        component = components[name]
        if component["status"] != "FIXED":
            check.fail(f"{name} is {component['status'] or 'unplaced'}, not fixed")
            continue
        x, y, orient = component["place"]
        row = next((row for row in design["rows"] if row["y"] == y and row["x"] <= x < row["end"]), None)
        if row is None or (x - row["x"]) % row["step"]:
            check.fail(f"{name} at ({x / units:.3f}, {y / units:.3f}) is off the rows' sites")
        elif orient not in (row["orient"], {"N": "FN", "FS": "S", "FN": "N", "S": "FS"}.get(row["orient"])):
            check.fail(f"{name} is placed {orient} on a row of {row['orient']}")

    # REACH
    # Used spares stay in the reach, which measures the grid as placed, and a metal-only fix does not move it
    centres = defaultdict(list)
    for members in clusters.values():
        for name, kind in members.items():
            x, y, _ = components[name]["place"] or (0, 0, "N")
            width, height = masters[components[name]["master"]]["size"]
            centres[kind].append((x / units + width / 2, y / units + height / 2))
    limit = settings["spare_reach"]
    print(f"{'kind':<7} {'cell':<22} {'per cluster':>11} {'found':>6} {'farthest site um':>17}  at")
    for kind, (cell, count) in kinds.items():
        distance, place = reach(design, masters, settings, centres[kind])
        where = f"({place[0]:.2f}, {place[1]:.2f})" if place and math.isfinite(distance) else "-"
        print(f"{kind:<7} {cell:<22} {count:11d} {len(centres[kind]):6d} {distance:17.2f}  {where}")
        check.expect(distance <= limit, f"a row site at {where} lies {distance:.2f} um from the nearest {kind}, "
                                        f"beyond the reach of {limit:.1f} um")
    spare_count = sum(len(members) for members in clusters.values())
    tie_count = sum(len(names) for names in ties.values())
    area = sum(math.prod(masters[components[name]["master"]]["size"]) for name in spare_of)
    print(f"clusters {len(clusters)} of {len(expected)} grid points, {spare_count} spares and {tie_count} tie cells, "
          f"{area:.1f} um2; {spares_on_clock} spare pins on clock nets, {spares_on_chain} on scan nets")
    for name in sorted(used.keys() & clustered):
        pins = " ".join(sorted(connected[name])) or "no pins"
        print(f"used {name} for {used[name]['function']}: {pins} connected, {open_ties[name]} tie cells left open")

    if check.failures:
        print(f"spare check failed: {len(check.failures)} faults")
        return 1
    print("spare check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
