#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import subprocess
import sys

SETTINGS = [
    "core_width", "core_height", "core_utilization", "core_aspect", "macro_halo", "macro_pin_pitch", "pin_window",
    "west_column", "east_column", "north_centre", "west_ports", "east_ports", "south_ports",
    "min_routing_layer", "max_routing_layer", "scan_chains", "scan_reset_ports",
    "tech_lef", "cell_lefs", "memory_lefs",
]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SIGNAL_TOP = "M7"
SLIVER_UM = 14.0
FLUSH_UM = 0.001
ROW_UM = 0.27


def read_settings(path):
    # The flow's settings are Tcl, so tclsh reads them and prints each as a list, one element a line
    script = f"source {path}\n" + "".join(
        f'puts "{name} [llength ${name}]"\nforeach element ${name} {{ puts $element }}\n' for name in SETTINGS)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    lines = iter(text.splitlines())
    values = {}
    for line in lines:
        name, count = line.split()
        values[name] = [next(lines) for _ in range(int(count))]
    scalar = {"core_width", "core_height", "core_utilization", "core_aspect", "macro_halo", "macro_pin_pitch", "pin_window"}
    for name in scalar:
        values[name] = float(values[name][0])
    for name in ("west_ports", "east_ports", "south_ports"):
        values[name] = " ".join(values[name]).split()
    for name in ("north_centre", "min_routing_layer", "max_routing_layer", "tech_lef"):
        values[name] = values[name][0]
    chains = values["scan_chains"]
    values["scan_chains"] = {chains[i]: [int(port) for port in chains[i + 1].split()] for i in range(0, len(chains), 2)}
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
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and words[1:] == [pin]:
                    pin = None
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return masters


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+) ;", text, re.M):
        x, y, count, _, step, _ = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count) * float(step) / units))
    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        location = (float(place.group(1)) / units, float(place.group(2)) / units, place.group(3)) if place else None
        components[plain(words[1])] = {"master": words[2], "place": location}
    pins = {}
    for statement in statements(text, "PINS"):
        name = plain(statement.split()[1])
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        special = "+ SPECIAL" in statement
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "place": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
            "net": plain(net.group(1)) if net else None,
            "special": special,
        }
    nets = {}
    wire_layers = set()
    for statement in statements(text, "NETS"):
        words = statement.split()
        connections = [(plain(comp), pin) for comp, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
        nets[plain(words[1])] = connections
        wire_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets, "wire_layers": wire_layers}


def read_used_spares(path):
    used = set()
    if not path:
        return used
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not words[0].startswith("spare_") or len(words) < 2 or "=" in words[1]:
                sys.exit(f"{path}:{number}: not a spare, its function and PIN=net pairs")
            used.add(words[0])
    return used


class Check:
    def __init__(self):
        self.failures = []

    def fail(self, text):
        self.failures.append(text)
        print(f"FAIL: {text}")

    def expect(self, condition, text):
        if not condition:
            self.fail(text)


def box(design, masters, name):
    component = design["components"][name]
    x, y, orient = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height, orient


def check_floorplan(design, masters, settings, check):
    # OUTLINE
    die_width, die_height = design["die"][2] - design["die"][0], design["die"][3] - design["die"][1]
    check.expect(abs(die_height / die_width - 2.0) < 0.005,
                 f"outline {die_width:.2f} x {die_height:.2f} um is not two high for one wide")
    left = min(row[0] for row in design["rows"])
    bottom = min(row[1] for row in design["rows"])
    right = max(row[0] + row[2] for row in design["rows"])
    top = max(row[1] for row in design["rows"]) + ROW_UM
    core_area = (right - left) * (top - bottom)
    # The outline is frozen: the rows span the settings' core, whatever the netlist
    check.expect(abs(right - left - settings["core_width"]) <= FLUSH_UM and abs(top - bottom - settings["core_height"]) <= FLUSH_UM,
                 f"core {right - left:.2f} x {top - bottom:.2f} um is not the frozen "
                 f"{settings['core_width']:.2f} x {settings['core_height']:.2f} um")

    # UTILIZATION
    used = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if "WELLTAP" in master["class"] or "ENDCAP" in master["class"]:
            continue
        used += master["size"][0] * master["size"][1]
    utilization = used / core_area
    print(f"core {right - left:.2f} x {top - bottom:.2f} um, utilization {100 * utilization:.1f}%")
    check.expect(abs(utilization - settings["core_utilization"]) <= 0.01,
                 f"utilization at the floorplan is {100 * utilization:.1f}%, not {100 * settings['core_utilization']:.0f}%")

    # MACROS
    pitch = settings["macro_pin_pitch"]
    macros = {name: box(design, masters, name) for name, component in design["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")}

    def find(pattern):
        found = [name for name in macros if fnmatch.fnmatchcase(name, f"*{pattern}.*")]
        check.expect(len(found) == 1, f"memory {pattern} matches {len(found)} macros")
        return found[0] if len(found) == 1 else None

    windows = {}
    for column, side, orient in ((settings["west_column"], "west", "FN"), (settings["east_column"], "east", "N")):
        split = column.index("window")
        below, above = column[:split], column[split + 1:]
        boxes = {}
        for pattern in below + above:
            name = find(pattern)
            if not name:
                continue
            x0, y0, x1, y1, placed = macros[name]
            boxes[pattern] = (y0, y1)
            check.expect(placed == orient, f"{name} is placed {placed}, the {side} column faces the centre as {orient}")
            edge = x0 - left if side == "west" else right - x1
            check.expect(abs(edge) <= FLUSH_UM, f"{name} stands {edge:.3f} um off the {side} core edge")
        if len(boxes) != len(column) - 1:
            continue
        level = bottom
        for pattern in below:
            check.expect(abs(boxes[pattern][0] - level) <= FLUSH_UM, f"memory {pattern} is not stacked from the south edge")
            level = boxes[pattern][1]
        windows[side] = (level, boxes[above[0]][0]) if above else (level, top)
        # The top memory is flush with the north edge and each one below stands apart by the floorplan's gap of
        # four M4 pitches in whole rows, within one pitch
        level = top
        gap = 0.0
        for pattern in reversed(above):
            check.expect(gap <= level - boxes[pattern][1] < gap + pitch,
                         f"memory {pattern} is not stacked from the north edge")
            level = boxes[pattern][0]
            gap = ROW_UM * math.ceil(4 * pitch / ROW_UM - 1e-6)
        gap = windows[side][1] - windows[side][0]
        check.expect(gap >= settings["pin_window"], f"the {side} pin window between the memories is only {gap:.1f} um")

    name = find(settings["north_centre"])
    if name:
        x0, y0, x1, y1, placed = macros[name]
        check.expect(0 <= top - y1 < pitch, f"{name} is not flush with the north core edge")
        check.expect(abs((x0 + x1) / 2 - (left + right) / 2) <= 1.0, f"{name} is not in the middle of the north edge")
        check.expect(placed in ("N", "FN"), f"{name} is placed {placed}, not upright")

    # KEEP-OUTS
    halo = settings["macro_halo"]
    for x, y, width in design["rows"]:
        check.expect(width >= SLIVER_UM, f"row at ({x:.2f}, {y:.2f}) is {width:.2f} um long, too short for a tap")
        for name, (x0, y0, x1, y1, _) in macros.items():
            if x < x1 + halo - FLUSH_UM and x + width > x0 - halo + FLUSH_UM and y < y1 + halo - FLUSH_UM and y + ROW_UM > y0 - halo + FLUSH_UM:
                check.fail(f"row at ({x:.2f}, {y:.2f}) enters the keep-out of {name}")
    return {"core": (left, bottom, right, top), "windows": windows, "macros": macros}


def check_pins(design, settings, check, plan):
    die = design["die"]
    sides = {"west": settings["west_ports"], "east": settings["east_ports"], "south": settings["south_ports"]}
    seen = set()
    for name, pin in design["pins"].items():
        if pin["special"] or pin["net"] in ("VDD", "VSS"):
            check.expect(pin["layer"] in ("M8", None), f"supply pin {name} is on {pin['layer']}, not the M8 straps")
            continue
        layer = pin["layer"]
        check.expect(layer in LAYERS[:LAYERS.index(SIGNAL_TOP) + 1], f"port {name} is on {layer}, above {SIGNAL_TOP}")
        side = next((side for side, patterns in sides.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
        if side is None:
            check.fail(f"port {name} has no edge in the settings")
            continue
        seen.add(name)
        x, y = pin["place"]
        on_edge = {"west": abs(x - die[0]) < 0.5, "east": abs(x - die[2]) < 0.5, "south": abs(y - die[1]) < 0.5}[side]
        check.expect(on_edge, f"port {name} at ({x:.2f}, {y:.2f}) is not on the {side} edge")
        if side in plan["windows"] and on_edge:
            low, high = plan["windows"][side]
            check.expect(low <= y <= high, f"port {name} at y {y:.2f} lies outside the {side} pin window")


def check_layers(design, settings, check):
    low, high = settings["min_routing_layer"], settings["max_routing_layer"]
    check.expect(high == SIGNAL_TOP, f"signal routing ends at {high}, not {SIGNAL_TOP}")
    check.expect(LAYERS.index(low) <= LAYERS.index(high), f"signal layers {low} to {high} are reversed")
    above = sorted(layer for layer in design["wire_layers"] if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(SIGNAL_TOP))
    check.expect(not above, f"signal wires on {', '.join(above)}")


def check_keepouts(design, masters, settings, plan, check):
    halo = settings["macro_halo"]
    intruders = 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or component["place"] is None:
            continue
        # Global placement is not yet legal, so a cell counts by its centre
        x, y, _ = component["place"]
        x, y = x + master["size"][0] / 2, y + master["size"][1] / 2
        for macro, (x0, y0, x1, y1, _) in plan["macros"].items():
            if x0 - halo < x < x1 + halo and y0 - halo < y < y1 + halo:
                intruders += 1
                if intruders <= 5:
                    check.fail(f"cell {name} enters the keep-out of {macro}")
    check.expect(intruders <= 5, f"{intruders - 5} more cells enter keep-outs")


def check_chains(design, masters, settings, check, used):
    components, nets = design["components"], design["nets"]
    ports = {pin["net"]: name for name, pin in design["pins"].items() if pin["net"]}
    on_pin = {}
    drivers = {}
    for net, connections in nets.items():
        for component, pin in connections:
            on_pin[(component, pin)] = net
            if component != "PIN" and masters[components[component]["master"]]["pins"].get(pin) == "OUTPUT":
                drivers[net] = (component, pin)

    def kind(component):
        return components[component]["master"].split("_")[0]

    def is_buffer(component):
        return re.match(r"(BUF|INV|CKINV)", kind(component)) is not None

    def source(net, through_gates=False):
        # Back through buffers (and clock gates for a clock) to a port or a cell output
        while net not in ports and net in drivers:
            component, pin = drivers[net]
            if is_buffer(component):
                net = on_pin.get((component, "A"))
            elif through_gates and kind(component).startswith("ICG"):
                net = on_pin.get((component, "CLK"))
            else:
                return component
        return ports.get(net)

    # Spare flops are tied off, with no clock and no chain, until a fix takes one into use and lists it
    flops = [name for name in components if re.match(r"(SDFH|DFFHQN)", kind(name))
             and (not name.startswith("spare_") or name in used)]
    domain = {flop: source(on_pin.get((flop, "CLK")), through_gates=True) for flop in flops}

    # Only the reset synchronizers' stages stay plain flops
    plain_flops = {flop for flop in flops if kind(flop).startswith("DFFHQN")}
    first = {flop for flop in plain_flops if source(on_pin.get((flop, "D"))) in settings["scan_reset_ports"]}
    second = {flop for flop in plain_flops if source(on_pin.get((flop, "D"))) in first}
    for flop in sorted(plain_flops - first - second):
        check.fail(f"flop {flop} is not a scan flop and no reset synchronizer stage")
    check.expect(len(first) == len(second) and first, "the reset synchronizers do not have two plain stages each")

    synchronizer_inputs = {flop for flop in flops
                           if source(on_pin.get((flop, "D"))) in domain
                           and domain[source(on_pin.get((flop, "D")))] != domain[flop]}

    def scan_loads(net):
        # Scan inputs behind a net, through the buffers that repair puts on long wires
        found, waiting, seen = [], [net], set()
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in nets.get(net, []):
                if pin == "SI":
                    found.append(component)
                elif component != "PIN" and pin == "A" and is_buffer(component):
                    waiting.append(on_pin.get((component, "Y")))
        return found

    chained = set()
    lengths = {}
    for clock, indices in settings["scan_chains"].items():
        for index in indices:
            net = design["pins"].get(f"scan_in[{index}]", {}).get("net")
            chain = []
            while net is not None:
                following = scan_loads(net)
                if len(following) > 1:
                    check.fail(f"chain {index} forks after {len(chain)} flops")
                if not following:
                    break
                flop = following[0]
                if flop in chained or flop in chain:
                    check.fail(f"chain {index} loops back to {flop}")
                    break
                if flop not in domain:
                    check.fail(f"chain {index} holds the spare flop {flop}, which is not in the list of used spares")
                chain.append(flop)
                net = on_pin.get((flop, "QN"))
            if not chain:
                check.fail(f"chain {index} has no flop behind scan_in[{index}]")
                continue
            # The last flop reaches its scan output through buffers only
            reached, waiting = set(), [net]
            while waiting:
                end = waiting.pop()
                if end in ports:
                    reached.add(ports[end])
                    continue
                for component, pin in nets.get(end, []):
                    if component != "PIN" and pin == "A" and is_buffer(component):
                        waiting.append(on_pin.get((component, "Y")))
            check.expect(f"scan_out[{index}]" in reached, f"chain {index} does not end at scan_out[{index}]")
            others = [flop for flop in chain if domain.get(flop, clock) != clock]
            check.expect(not others, f"chain {index} on {clock} holds {len(others)} flops of another clock, such as {others[:1]}")
            check.expect(chain[-1] not in synchronizer_inputs, f"chain {index} ends on the synchronizer stage {chain[-1]}")
            chained.update(chain)
            lengths[index] = (clock, len(chain))

    for clock, indices in settings["scan_chains"].items():
        sizes = [lengths[index][1] for index in indices if index in lengths]
        if sizes:
            check.expect(max(sizes) - min(sizes) <= 1, f"chains on {clock} range from {min(sizes)} to {max(sizes)} flops")
    left_out = [flop for flop in flops if flop not in plain_flops and flop not in chained]
    check.expect(not left_out, f"{len(left_out)} scan flops are in no chain, such as {left_out[:1]}")
    for index, (clock, length) in sorted(lengths.items()):
        print(f"chain {index:2d} on {clock:8s} {length:5d} flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan", help="DEF of the floorplan stage")
    parser.add_argument("placed", help="DEF of a placed stage with the chains stitched")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--used-spares", help="list of the spares that a fix has taken into use")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    masters = read_lefs([settings["tech_lef"], *settings["cell_lefs"], *settings["memory_lefs"]])
    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)

    check = Check()
    plan = check_floorplan(floorplan, masters, settings, check)
    check_pins(placed, settings, check, plan)
    check_layers(placed, settings, check)
    check_keepouts(placed, masters, settings, plan, check)
    check_chains(placed, masters, settings, check, read_used_spares(arguments.used_spares))

    if check.failures:
        print(f"floorplan check failed: {len(check.failures)} faults")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
