#!/usr/bin/env python3
"""Clock tree of a placed DEF, clock gate by clock gate.

For each clock port the tree is walked from the port through buffers and clock gates to the register and memory
clock pins. Each clock gate (and the port itself, for the registers that no gate holds) gets one row: the
registers behind it, the spread of their places, the buffers under it up to the next gates, the levels of
buffers from the gate to its deepest register, and the buffers between the port and the gate.

With --compare, a second DEF is read and the rows of the gates that both hold are printed side by side.
Any net, cell or pin the walk cannot classify ends the run with an error, so a partial table never passes.
"""
import argparse
import collections
import math
import re
import statistics
import sys

BUFFER = re.compile(r"^(BUF|CKBUF|HB)")
GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
MEMORY = re.compile(r"^fake")
INPUT_PINS = {"BUF": "A", "ICG": "CLK"}


class Failure(Exception):
    pass


def read_def(path):
    """Components (name -> master, x, y in um) and nets (name -> list of (instance, pin)) of a DEF."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Failure(f"{path}: no UNITS DISTANCE MICRONS")
    dbu = float(units.group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Failure(f"{path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            raise Failure(f"{path}: unparsed component {entry[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        x, y = (int(place.group(1)) / dbu, int(place.group(2)) / dbu) if place else (None, None)
        components[name.replace("\\", "")] = (master, x, y)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise Failure(f"{path}: no NETS section")
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            raise Failure(f"{path}: unparsed net {entry[:80]}")
        name, rest = match.groups()
        head = rest.split("+ ROUTED")[0].split("+ USE")[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[name.replace("\\", "")] = pins
    return components, nets


class Tree:
    def __init__(self, path, clocks):
        self.components, self.nets = read_def(path)
        self.net_of = {}
        for net, pins in self.nets.items():
            for pin in pins:
                self.net_of[pin] = net
        self.rows = {}
        self.buffers = collections.Counter()
        self.leaves = []
        for clock in clocks:
            net = self.net_of.get(("PIN", clock))
            if net is None:
                raise Failure(f"{path}: no net on port {clock}")
            self.walk(clock, net, owner=clock, depth=0, above=0, driver="PIN")

    def output_net(self, inst, pin):
        net = self.net_of.get((inst, pin))
        if net is None:
            raise Failure(f"{inst}/{pin} drives no net")
        return net

    def row(self, owner, clock, above):
        if owner not in self.rows:
            self.rows[owner] = {"clock": clock, "registers": [], "memories": 0, "buffers": 0, "levels": 0,
                                "above": above, "gates": 0}
        return self.rows[owner]

    def walk(self, clock, net, owner, depth, above, driver):
        row = self.row(owner, clock, above)
        leaf = []
        for inst, pin in self.nets[net]:
            if inst == "PIN":
                continue
            if inst not in self.components:
                raise Failure(f"net {net}: unknown instance {inst}")
            master, x, y = self.components[inst]
            if pin in ("Y", "GCLK", "Q", "QN"):
                continue
            if BUFFER.match(master) and pin == "A":
                self.buffers[clock] += 1
                row["buffers"] += 1
                self.walk(clock, self.output_net(inst, "Y"), owner, depth + 1, above, inst)
            elif GATE.match(master):
                if pin != "CLK":
                    raise Failure(f"clock net {net} reaches {inst} ({master}) pin {pin}, which is no clock pin")
                row["gates"] += 1
                self.row(inst, clock, above + depth)
                self.walk(clock, self.output_net(inst, "GCLK"), inst, 0, above + depth, inst)
            elif REGISTER.match(master):
                if pin != "CLK":
                    raise Failure(f"clock net {net} reaches {inst} ({master}) pin {pin}, which is no clock pin")
                row["registers"].append((x, y))
                row["levels"] = max(row["levels"], depth)
                leaf.append((x, y))
            elif MEMORY.match(master):
                row["memories"] += 1
                row["levels"] = max(row["levels"], depth)
            elif pin in ("A", "B", "C", "D", "SE", "SI", "ENA"):
                raise Failure(f"clock net {net} reaches {inst} ({master}) pin {pin}, which is no clock pin")
            else:
                raise Failure(f"clock net {net} reaches {inst} ({master}) pin {pin}, which the walk cannot classify")
        if leaf:
            xs, ys = [p[0] for p in leaf], [p[1] for p in leaf]
            master = "port" if driver == "PIN" else self.components[driver][0]
            self.leaves.append((clock, master, len(leaf), max(xs) - min(xs) + max(ys) - min(ys)))

    def leaf_summary(self, clock):
        leaves = [leaf for leaf in self.leaves if leaf[0] == clock]
        if not leaves:
            return f"{clock}: no leaf nets"
        by_master = collections.Counter(leaf[1] for leaf in leaves)
        top = ", ".join(f"{master} {count}" for master, count in by_master.most_common(4))
        return (f"{clock}: {len(leaves)} leaf nets, {statistics.fmean(l[2] for l in leaves):.1f} registers and "
                f"{statistics.fmean(l[3] for l in leaves):.1f} um of half-perimeter a leaf on average; drivers {top}")

    def figures(self, owner):
        row = self.rows[owner]
        places = row["registers"]
        if places:
            xs = [p[0] for p in places]
            ys = [p[1] for p in places]
            cx, cy = statistics.fmean(xs), statistics.fmean(ys)
            width, height = max(xs) - min(xs), max(ys) - min(ys)
            mean_distance = statistics.fmean(abs(x - cx) + abs(y - cy) for x, y in places)
        else:
            width = height = mean_distance = 0.0
        return {"clock": row["clock"], "registers": len(places), "memories": row["memories"],
                "gates": row["gates"], "width": width, "height": height, "mean_distance": mean_distance,
                "buffers": row["buffers"], "levels": row["levels"], "above": row["above"],
                "density": len(places) / max(width * height, 1.0) * 100.0}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--compare", help="a second DEF, whose gates are set beside the first's")
    parser.add_argument("--clocks", default="clk,ring_clk")
    parser.add_argument("--tsv", help="write every row here")
    parser.add_argument("--top", type=int, default=25, help="rows printed, by difference in buffers")
    arguments = parser.parse_args()
    clocks = arguments.clocks.split(",")
    try:
        first = Tree(arguments.def_file, clocks)
        second = Tree(arguments.compare, clocks) if arguments.compare else None
    except (Failure, OSError) as error:
        sys.exit(f"ERROR {error}")
    for name, tree in (("first", first), ("second", second)):
        if tree is None:
            continue
        registers = sum(len(r["registers"]) for r in tree.rows.values())
        gates = len(tree.rows) - len(clocks)
        print(f"TOTAL {name}: " + ", ".join(f"{c} {tree.buffers[c]} buffers" for c in clocks)
              + f"; {registers} registers, {gates} clock gates")
        for clock in clocks:
            print(f"LEAVES {name}: " + tree.leaf_summary(clock))
    columns = ["registers", "memories", "width", "height", "mean_distance", "buffers", "levels", "above"]
    if arguments.tsv:
        with open(arguments.tsv, "w") as out:
            head = ["owner", "clock"] + columns
            if second:
                head += [f"{c}_2" for c in columns]
            out.write("\t".join(head) + "\n")
            for owner in sorted(first.rows):
                a = first.figures(owner)
                cells = [owner, a["clock"]] + [f"{a[c]:.1f}" if isinstance(a[c], float) else str(a[c]) for c in columns]
                if second:
                    if owner in second.rows:
                        b = second.figures(owner)
                        cells += [f"{b[c]:.1f}" if isinstance(b[c], float) else str(b[c]) for c in columns]
                    else:
                        cells += ["-"] * len(columns)
                out.write("\t".join(cells) + "\n")
    if second:
        common = [o for o in first.rows if o in second.rows]
        only_first = [o for o in first.rows if o not in second.rows]
        only_second = [o for o in second.rows if o not in first.rows]
        print(f"gates in both: {len(common) - len(clocks)}, only first: {len(only_first)}, only second: {len(only_second)}")
        delta = sorted(common, key=lambda o: second.figures(o)["buffers"] - first.figures(o)["buffers"], reverse=True)
        print("owner\tregs\tbuf1\tbuf2\tlev1\tlev2\tspread1(w x h, mean)\tspread2(w x h, mean)")
        for owner in delta[: arguments.top]:
            a, b = first.figures(owner), second.figures(owner)
            print(f"{owner}\t{a['registers']}/{b['registers']}\t{a['buffers']}\t{b['buffers']}\t{a['levels']}\t"
                  f"{b['levels']}\t{a['width']:.0f}x{a['height']:.0f}, {a['mean_distance']:.1f}\t"
                  f"{b['width']:.0f}x{b['height']:.0f}, {b['mean_distance']:.1f}")
        for label, tree, owners in (("first", first, common), ("second", second, common)):
            sums = collections.Counter()
            for owner in owners:
                f = tree.figures(owner)
                kind = "root" if owner in clocks else ("small gates (<64 registers)" if f["registers"] < 64 else "large gates")
                sums[(kind, "buffers")] += f["buffers"]
                sums[(kind, "registers")] += f["registers"]
                sums[(kind, "count")] += 1
            print(f"SUM {label}: " + "; ".join(
                f"{kind}: {sums[(kind, 'count')]} owners, {sums[(kind, 'registers')]} registers, {sums[(kind, 'buffers')]} buffers"
                for kind in ("root", "large gates", "small gates (<64 registers)")))


if __name__ == "__main__":
    main()
