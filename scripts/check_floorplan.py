#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import subprocess
import sys

SETTINGS = [
    "core_width", "core_height", "core_utilization", "core_margin_x", "core_margin_y", "long_edges",
    "row_height", "site_width", "macro_halo", "macro_pin_pitch", "macro_places",
    "min_routing_layer", "max_routing_layer", "scan_chains", "scan_reset_ports",
    "tech_lef", "cell_lefs", "memory_lefs",
]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SIGNAL_TOP = "M7"
SLIVER_UM = 14.0
FLUSH_UM = 0.001
EDGE_UM = 0.5
EDGES = ("west", "east", "south", "north")
# Orientations of the settings (placement commands) and their DEF names
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class SettingsError(Exception):
    pass


def run_tcl(script, what):
    # tclsh reading its script from a pipe goes on past an error and exits 0, so the script runs under catch
    script = f"if {{[catch {{\n{script}\n}} message]}} {{\n  puts stderr $message\n  exit 1\n}}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise SettingsError(f"cannot read {what}: {result.stderr.strip() or 'tclsh failed'}")
    return result.stdout


def read_settings(path):
    # The flow's settings are Tcl, so tclsh reads them and prints each as a list, one element a line
    script = f"source {path}\n" + "".join(
        f'puts "{name} [llength ${name}]"\nforeach element ${name} {{ puts $element }}\n' for name in SETTINGS)
    lines = iter(run_tcl(script, f"the settings from {path}").splitlines())
    values = {}
    for line in lines:
        name, count = line.split()
        values[name] = [next(lines) for _ in range(int(count))]
    scalar = {"core_width", "core_height", "core_utilization", "core_margin_x", "core_margin_y", "row_height",
              "site_width", "macro_halo", "macro_pin_pitch"}
    for name in scalar:
        values[name] = float(values[name][0])
    for name in ("min_routing_layer", "max_routing_layer", "tech_lef"):
        values[name] = values[name][0]
    chains = values["scan_chains"]
    values["scan_chains"] = {chains[i]: [int(port) for port in chains[i + 1].split()] for i in range(0, len(chains), 2)}
    places = values["macro_places"]
    if len(places) % 4:
        raise SettingsError(f"macro_places holds {len(places)} words, not instance, orientation, x and y for each memory")
    values["macro_places"] = [places[i:i + 4] for i in range(0, len(places), 4)]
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
        layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        special = "+ SPECIAL" in statement
        shape = None
        if layer and place and place.group(3) in TURNS:
            x, y = float(place.group(1)), float(place.group(2))
            corners = [TURNS[place.group(3)](float(u), float(v)) for u, v in (layer.group(2, 3), layer.group(4, 5))]
            shape = (min(u for u, _ in corners) + x, min(v for _, v in corners) + y,
                     max(u for u, _ in corners) + x, max(v for _, v in corners) + y)
            shape = tuple(value / units for value in shape)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "place": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
            "shape": shape,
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


def flush_edges(box, core, pitch):
    # The core edges that a memory stands flush with. A memory on the south or north edge stands on the nearest M4
    # track inside it, up to one pitch in.
    x0, y0, x1, y1 = box[:4]
    left, bottom, right, top = core
    edges = []
    if abs(x0 - left) <= FLUSH_UM:
        edges.append("west")
    if abs(right - x1) <= FLUSH_UM:
        edges.append("east")
    if -FLUSH_UM <= y0 - bottom < pitch:
        edges.append("south")
    if -FLUSH_UM <= top - y1 < pitch:
        edges.append("north")
    return edges


def check_floorplan(design, masters, settings, check):
    # OUTLINE
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    long_edges = set(settings["long_edges"])
    if long_edges == {"west", "east"}:
        check.expect(abs(die_height / die_width - 2.0) < 0.005,
                     f"outline {die_width:.2f} x {die_height:.2f} um is not two high for one wide")
    elif long_edges == {"south", "north"}:
        check.expect(abs(die_width / die_height - 2.0) < 0.005,
                     f"outline {die_width:.2f} x {die_height:.2f} um is not two wide for one high")
    else:
        check.fail(f"long edges {' and '.join(settings['long_edges'])} are not two opposite edges")
    # The core is the extent of the rows and the memories, since a strip of memories on an edge may hold no rows
    row_height = settings["row_height"]
    macros = {name: box(design, masters, name) for name, component in design["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")}
    extents = [(x, y, x + width, y + row_height) for x, y, width in design["rows"]] + [box[:4] for box in macros.values()]
    left = min(extent[0] for extent in extents)
    bottom = min(extent[1] for extent in extents)
    right = max(extent[2] for extent in extents)
    top = max(extent[3] for extent in extents)
    core_area = (right - left) * (top - bottom)
    # The outline is frozen: the rows and memories span the settings' core, whatever the netlist
    check.expect(abs(right - left - settings["core_width"]) <= FLUSH_UM and abs(top - bottom - settings["core_height"]) <= FLUSH_UM,
                 f"core {right - left:.2f} x {top - bottom:.2f} um is not the frozen "
                 f"{settings['core_width']:.2f} x {settings['core_height']:.2f} um")
    margins = {"west": left - die[0], "east": die[2] - right, "south": bottom - die[1], "north": die[3] - top}
    for edge, margin in margins.items():
        wanted = settings["core_margin_x"] if edge in ("west", "east") else settings["core_margin_y"]
        check.expect(abs(margin - wanted) <= FLUSH_UM, f"the {edge} margin is {margin:.3f} um, not {wanted:.3f} um")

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
    site = settings["site_width"]
    core = (left, bottom, right, top)

    def find(pattern):
        found = [name for name in macros if fnmatch.fnmatchcase(name, f"*{pattern}.*")]
        check.expect(len(found) == 1, f"memory {pattern} matches {len(found)} macros")
        return found[0] if len(found) == 1 else None

    named = {}
    for pattern, orientation, x_place, y_place in settings["macro_places"]:
        name = find(pattern)
        if name:
            named[pattern] = name
    for name in sorted(set(macros) - set(named.values())):
        check.fail(f"{name} has no place in the settings")

    # A memory's lowest pins sit one M4 pitch above its edge, so memories stacked on one edge stand apart by at
    # least four pitches, rounded up to whole rows, and less than one pitch more
    gap = row_height * math.ceil(4 * pitch / row_height - 1e-6)
    for pattern, orientation, x_place, y_place in settings["macro_places"]:
        name = named.get(pattern)
        if not name:
            continue
        x0, y0, x1, y1, placed = macros[name]
        wanted = ORIENTATIONS.get(orientation)
        check.expect(placed == wanted, f"{name} is placed {placed}, the settings turn it {orientation} ({wanted})")
        check.expect(placed in ("N", "FN"), f"{name} is placed {placed}, not upright")
        tracks = (y0 - die[1]) / pitch
        check.expect(abs(tracks - round(tracks)) < 0.01,
                     f"{name} at y {y0:.3f} um is off the M4 tracks, not a multiple of {pitch:.3f} um")

        if x_place == "west":
            check.expect(abs(x0 - left) <= FLUSH_UM, f"{name} stands {x0 - left:.3f} um off the west core edge")
        elif x_place == "east":
            check.expect(abs(right - x1) <= FLUSH_UM, f"{name} stands {right - x1:.3f} um off the east core edge")
        elif x_place == "centre":
            check.expect(abs((x0 + x1) / 2 - (left + right) / 2) <= 1.0, f"{name} is not in the middle of the core")
        elif re.fullmatch(r"\d+(\.\d*)?", x_place):
            check.expect(abs(x0 - left - float(x_place)) <= site + FLUSH_UM,
                         f"{name} stands {x0 - left:.3f} um from the west core edge, not {float(x_place):.3f} um")
        else:
            check.fail(f"{pattern} has the x place {x_place}, which is not west, east, centre or a distance")

        words = y_place.split()
        if words == ["south"]:
            check.expect(-FLUSH_UM <= y0 - bottom < pitch, f"{name} is not flush with the south core edge")
        elif words == ["north"]:
            check.expect(-FLUSH_UM <= top - y1 < pitch, f"{name} is not flush with the north core edge")
        elif len(words) == 2 and words[0] == "below":
            above = named.get(words[1])
            if above:
                distance = macros[above][1] - y1
                check.expect(gap - FLUSH_UM <= distance < gap + pitch,
                             f"{name} stands {distance:.3f} um below {words[1]}, not stacked under it by {gap:.2f} um")
            else:
                check.fail(f"{pattern} stands below {words[1]}, which is no memory of the settings")
        elif len(words) == 3 and words[0] == "between":
            low, high = named.get(words[1]), named.get(words[2])
            if low and high:
                middle = (macros[low][3] + macros[high][1]) / 2
                check.expect(abs((y0 + y1) / 2 - middle) <= pitch,
                             f"{name} is not in the middle between {words[1]} and {words[2]}")
            else:
                check.fail(f"{pattern} stands between {words[1]} and {words[2]}, which are not both memories of the settings")
        else:
            check.fail(f"{pattern} has the y place {y_place}, which is not south, north, below a memory or between two")

    # KEEP-OUTS
    halo = settings["macro_halo"]
    for x, y, width in design["rows"]:
        check.expect(width >= SLIVER_UM, f"row at ({x:.2f}, {y:.2f}) is {width:.2f} um long, too short for a tap")
        for name, (x0, y0, x1, y1, _) in macros.items():
            if x < x1 + halo - FLUSH_UM and x + width > x0 - halo + FLUSH_UM and y < y1 + halo - FLUSH_UM and y + row_height > y0 - halo + FLUSH_UM:
                check.fail(f"row at ({x:.2f}, {y:.2f}) enters the keep-out of {name}")

    flush = {edge: [name for name, box in macros.items() if edge in flush_edges(box, core, pitch)] for edge in EDGES}
    return {"core": core, "macros": macros, "named": named, "flush": flush}


# The pin plan's places are Tcl expressions, so tclsh works them out as the floorplan does, with the memories where
# the floorplan DEF has them and the DEF's ports. Each group prints a line of its kind, edge, lowest and highest
# place and port patterns, and a row's ports follow it, one a line with its place.
PLAN_SCRIPT = r"""
source @SETTINGS@
set die_width [expr {$core_width + 2 * $core_margin_x}]
set boxes {@BOXES@}
set ports {@PORTS@}

proc macro_box {name} {
  global boxes
  if {![dict exists $boxes $name]} {
    error "the pin plan names $name, which is no memory of the floorplan"
  }
  dict get $boxes $name
}

proc between {first second} {
  upvar 1 edge edge
  lassign [macro_box $first] x0 y0 x1 y1
  lassign [macro_box $second] u0 v0 u1 v1
  if {$edge in {west east}} {
    expr {$y1 < $v0 ? ($y1 + $v0) / 2 : ($v1 + $y0) / 2}
  } else {
    expr {$x1 < $u0 ? ($x1 + $u0) / 2 : ($u1 + $x0) / 2}
  }
}

proc port_names {patterns} {
  global ports
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lsearch -all -inline -glob $ports $pattern]]
  }
  return $names
}

set middle [expr {$site_width * round($die_width / 2 / $site_width)}]
set row_end $middle
foreach entry $pin_plan {
  set kind [lindex $entry 0]
  set edge [lindex $entry 1]
  switch -- $kind {
    window {
      lassign $entry kind edge centre span groups
      set centre [expr $centre]
      set span [expr $span]
      foreach group $groups {
        puts "window $edge [expr {$centre - $span / 2}] [expr {$centre + $span / 2}] [join $group]"
      }
    }
    row {
      lassign $entry kind edge start step group
      set at [expr $start]
      set places {}
      foreach port [port_names $group] {
        lappend places "place $port $at"
        set at [expr {$at + $step}]
      }
      puts "row $edge [expr $start] [expr {$at - $step}] [join $group]"
      puts [join $places \n]
      set row_end $at
    }
    region {
      lassign $entry kind edge from to group
      puts "region $edge [expr $from] [expr $to] [join $group]"
    }
    default {
      error "pin plan: no entry kind $kind"
    }
  }
}
"""


def read_pin_plan(path, plan, ports):
    # Memory boxes by their names in the settings, which the plan's places refer to
    boxes = " ".join(f"{pattern} {{{' '.join(f'{value:.4f}' for value in plan['macros'][name][:4])}}}"
                     for pattern, name in plan["named"].items())
    script = (PLAN_SCRIPT.replace("@SETTINGS@", path).replace("@BOXES@", boxes)
              .replace("@PORTS@", " ".join(f"{{{port}}}" for port in sorted(ports))))
    entries, places = [], {}
    for line in run_tcl(script, "the pin plan").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "place" and len(words) == 3:
            places[words[1]] = float(words[2])
        elif words[0] in ("window", "row", "region") and len(words) >= 5 and words[1] in EDGES:
            entries.append({"kind": words[0], "edge": words[1], "low": min(float(words[2]), float(words[3])),
                            "high": max(float(words[2]), float(words[3])), "patterns": words[4:]})
        else:
            raise SettingsError(f"cannot read the pin plan's line '{line}'")
    return entries, places


def edge_of(design, x, y):
    die = design["die"]
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] < EDGE_UM else None


def span_along(edge, box):
    return (box[1], box[3]) if edge in ("west", "east") else (box[0], box[2])


def check_pins(design, settings, check, plan, entries, places):
    pitch = settings["macro_pin_pitch"]
    closed = {"west", "east"} if set(settings["long_edges"]) == {"south", "north"} else set()

    # Windows and regions clear of the memories on their edge
    for entry in entries:
        edge, low, high = entry["edge"], entry["low"], entry["high"]
        patterns = ", ".join(entry["patterns"])
        if edge in closed:
            check.fail(f"the pin plan puts {patterns} on the {edge} edge, but the east and west edges carry no pins")
        for name in plan["flush"][edge]:
            start, end = span_along(edge, plan["macros"][name])
            if low < end and high > start:
                check.fail(f"the {edge} {entry['kind']} of {patterns} from {low:.2f} to {high:.2f} um faces {name}, "
                           f"which stands flush with the {edge} core edge")

    for name, pin in design["pins"].items():
        if pin["special"] or pin["net"] in ("VDD", "VSS"):
            check.expect(pin["layer"] in ("M8", None), f"supply pin {name} is on {pin['layer']}, not the M8 straps")
            continue
        layer = pin["layer"]
        check.expect(layer in LAYERS[:LAYERS.index(SIGNAL_TOP) + 1], f"port {name} is on {layer}, above {SIGNAL_TOP}")
        if pin["shape"] is None:
            check.fail(f"port {name} has no placed shape")
            continue
        x0, y0, x1, y1 = pin["shape"]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        edge = edge_of(design, x, y)
        if edge is None:
            check.fail(f"port {name} at ({x:.2f}, {y:.2f}) is on no die edge")
            continue
        if edge in closed:
            check.fail(f"port {name} at ({x:.2f}, {y:.2f}) is on the {edge} edge, but the east and west edges carry no pins")
            continue
        entry = next((entry for entry in entries if any(fnmatch.fnmatchcase(name, p) for p in entry["patterns"])), None)
        if entry is None:
            check.fail(f"port {name} is in no entry of the pin plan")
            continue
        if edge != entry["edge"]:
            check.fail(f"port {name} at ({x:.2f}, {y:.2f}) is not on the {entry['edge']} edge")
            continue

        # Along the edge: a row's port at its place, any other within its window or region
        start, end = span_along(edge, pin["shape"])
        along = (start + end) / 2
        if entry["kind"] == "row":
            place = places.get(name)
            check.expect(place is not None and abs(along - place) < pitch,
                         f"port {name} is at {along:.3f} um along the {edge} edge, not at its place in the row")
        else:
            check.expect(entry["low"] <= along <= entry["high"],
                         f"port {name} at {along:.2f} um lies outside the {edge} {entry['kind']} from "
                         f"{entry['low']:.2f} to {entry['high']:.2f} um")
        for macro in plan["flush"][edge]:
            low, high = span_along(edge, plan["macros"][macro])
            check.expect(not (start < high and end > low),
                         f"port {name} at {along:.2f} um faces {macro}, which stands flush with the {edge} core edge")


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

    check = Check()
    try:
        settings = read_settings(arguments.settings)
    except SettingsError as error:
        check.fail(str(error))
        print(f"floorplan check failed: {len(check.failures)} faults")
        return 1
    masters = read_lefs([settings["tech_lef"], *settings["cell_lefs"], *settings["memory_lefs"]])
    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)

    plan = check_floorplan(floorplan, masters, settings, check)
    try:
        entries, places = read_pin_plan(arguments.settings, plan, placed["pins"])
        check_pins(placed, settings, check, plan, entries, places)
    except SettingsError as error:
        check.fail(str(error))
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
