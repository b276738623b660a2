#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
SCAN_FLOP = re.compile(r"SDFH")
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"(INV|CKINV)")
CLOCK_GATE = re.compile(r"ICG")


def kind(master):
    return master.split("_")[0]


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def read_netlist(path):
    # The router writes a flat netlist of declarations, instances with named pins and plain assigns
    words = tokens(path)
    position = 0

    def take():
        nonlocal position
        word = words[position]
        position += 1
        return word

    def skip_to_semicolon():
        nonlocal position
        while words[position] != ";":
            position += 1
        position += 1

    def expression():
        # One net as a key, or a list of keys for a concatenation
        word = take()
        if word == "{":
            parts = []
            while True:
                part = expression()
                parts.extend(part if isinstance(part, list) else [part])
                if take() == "}":
                    return parts
        if word.startswith("\\"):
            return word
        if word[0].isdigit():
            return None
        if words[position] == "[":
            take()
            index = take()
            while words[position] != "]":
                index += take()
            take()
            return f"{word}[{index}]"
        return word

    modules = []
    instances = []
    ports = {}
    buses = {}
    aliases = []
    while position < len(words):
        word = take()
        if word == "module":
            modules.append(take())
            skip_to_semicolon()
        elif word in ("input", "output", "inout", "wire"):
            direction = word
            width = None
            if words[position] == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
                width = (high, low)
            names = []
            while words[position] != ";":
                name = take()
                if name != ",":
                    names.append(name)
            take()
            for name in names:
                if direction != "wire":
                    ports[name] = direction
                if width:
                    buses[name] = width
        elif word == "assign":
            left = expression()
            take()
            right = expression()
            skip_to_semicolon()
            aliases.append((left, right))
        elif word == "endmodule":
            continue
        else:
            master = word
            if words[position] == "#":
                raise SystemExit(f"{path}: instance of {master} with parameters, not a flat cell netlist")
            name = take()
            pins = {}
            take()
            while words[position] != ")":
                if take() == ",":
                    continue
                pin = take()
                take()
                pins[pin] = expression() if words[position] != ")" else None
                take()
            take()
            skip_to_semicolon()
            instances.append((master, name.lstrip("\\"), pins))
    if len(modules) != 1:
        raise SystemExit(f"{path}: {len(modules)} modules, a flat netlist has one")
    return modules[0], instances, ports, buses, aliases


def read_chain_clocks(settings):
    # The layout settings are Tcl, so tclsh prints the chain list of each clock
    script = f"source {settings}\nforeach {{clock ports}} $scan_chains {{ puts \"$clock $ports\" }}\n"
    # tclsh reading its script from a pipe goes on past an error and exits 0, so the script runs under catch
    script = f"if {{[catch {{\n{script}\n}} message]}} {{\n  puts stderr $message\n  exit 1\n}}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"cannot read scan_chains from {settings}: {result.stderr.strip()}")
    clocks = {}
    for line in result.stdout.splitlines():
        clock, *indices = line.split()
        for index in indices:
            clocks[int(index)] = clock
    return clocks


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
                raise SystemExit(f"{path}:{number}: not a spare, its function and PIN=net pairs")
            used.add(words[0])
    return used


class Netlist:
    def __init__(self, path):
        self.top, instances, self.ports, self.buses, aliases = read_netlist(path)
        self.master = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}

        # Assigned nets merge with their source
        self.parent = {}
        for left, right in aliases:
            if isinstance(left, str) and isinstance(right, str):
                self.parent[self.find(left)] = self.find(right)

        for master, name, pins in instances:
            self.master[name] = master
            self.pins[name] = {}
            for pin, net in pins.items():
                if not isinstance(net, str):
                    continue
                net = self.find(net)
                self.pins[name][pin] = net
                if self.output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.port_of = {}
        for port, direction in self.ports.items():
            bits = self.bits(port)
            for bit in bits:
                self.port_of.setdefault(self.find(bit), []).append((bit, direction))

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def bits(self, port):
        if port not in self.buses:
            return [port]
        high, low = self.buses[port]
        step = 1 if high >= low else -1
        return [f"{port}[{index}]" for index in range(low, high + step, step)]

    @staticmethod
    def output(master, pin):
        base = kind(master)
        if SCAN_FLOP.match(base) or base.startswith("DFF"):
            return pin in ("Q", "QN")
        if BUFFER.match(base) or INVERTER.match(base):
            return pin == "Y"
        if CLOCK_GATE.match(base):
            return pin == "GCLK"
        return pin in ("Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK") or pin.endswith("_out")

    def net(self, name, pin):
        return self.pins[name].get(pin)

    def clock_source(self, net):
        # Back through the tree's buffers and the clock gates to a port
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            for bit, direction in self.port_of.get(net, []):
                if direction == "input":
                    return bit
            if net not in self.driver:
                return None
            name, _ = self.driver[net]
            base = kind(self.master[name])
            if BUFFER.match(base) or INVERTER.match(base):
                net = self.net(name, "A")
            elif CLOCK_GATE.match(base):
                net = self.net(name, "CLK")
            else:
                return None
        return None

    def scan_loads(self, net):
        # Scan inputs and scan outputs behind a net, through buffers and inverters, each with its inversions
        inputs, outputs = [], []
        waiting = [(net, 0)]
        seen = set()
        while waiting:
            net, inversions = waiting.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for bit, direction in self.port_of.get(net, []):
                if direction == "output" and bit.startswith("scan_out["):
                    outputs.append((bit, inversions))
            for name, pin in self.loads.get(net, []):
                base = kind(self.master[name])
                if pin == "SI" and SCAN_FLOP.match(base):
                    inputs.append((name, inversions))
                elif pin == "A" and BUFFER.match(base):
                    waiting.append((self.net(name, "Y"), inversions))
                elif pin == "A" and INVERTER.match(base):
                    waiting.append((self.net(name, "Y"), inversions + 1))
        return inputs, outputs


def trace(netlist, chain_clocks, used):
    failures = []
    chains = {}
    owner = {}
    scan_in = netlist.bits("scan_in") if "scan_in" in netlist.ports else []
    if not scan_in:
        failures.append("the netlist has no scan_in port")

    for index, port in enumerate(scan_in):
        net = netlist.find(port)
        flops = []
        inversions = 0
        end = None
        while True:
            inputs, outputs = netlist.scan_loads(net)
            if len(inputs) > 1:
                failures.append(f"chain {index} forks after {len(flops)} flops into {', '.join(name for name, _ in inputs[:3])}")
                break
            if inputs and outputs:
                failures.append(f"chain {index} reaches {outputs[0][0]} after {len(flops)} flops and goes on")
                break
            if not inputs:
                if len(outputs) == 1:
                    end = outputs[0]
                elif outputs:
                    failures.append(f"chain {index} reaches {len(outputs)} outputs after {len(flops)} flops")
                else:
                    failures.append(f"chain {index} is cut after {len(flops)} flops"
                                    + (f", at {flops[-1]}" if flops else ", at scan_in"))
                break
            flop, through = inputs[0]
            if flop in owner:
                failures.append(f"flop {flop} is on chain {owner[flop]} and again on chain {index}")
                break
            owner[flop] = index
            flops.append(flop)
            if flop.startswith("spare_") and flop not in used:
                failures.append(f"spare flop {flop} is on chain {index} but not in the list of used spares")
            # The scan flop gives QN only, so each stage inverts
            inversions += through + 1
            net = netlist.net(flop, "QN")
        if end is None:
            continue
        out_port, through = end
        inversions += through
        if out_port != f"scan_out[{index}]":
            failures.append(f"chain {index} from {port} ends at {out_port}")
            continue
        clocks = sorted({str(netlist.clock_source(netlist.net(flop, "CLK"))) for flop in flops})
        if len(clocks) != 1:
            failures.append(f"chain {index} holds flops of {', '.join(clocks)}")
            continue
        expected = chain_clocks.get(index)
        if expected is not None and clocks[0] != expected:
            failures.append(f"chain {index} shifts on {clocks[0]}, the layout settings give {expected}")
        chains[index] = {"length": len(flops), "inversions": inversions, "clock": clocks[0]}

    # Every scan flop is on a chain, and chains of one clock differ by one flop at most. Spare flops are tied
    # off and stay out of the chains until a fix takes one into use and lists it.
    for name in sorted(used - netlist.master.keys()):
        failures.append(f"used spare {name} is not in the netlist")
    left_out = sorted(name for name, master in netlist.master.items()
                      if SCAN_FLOP.match(kind(master)) and name not in owner
                      and (not name.startswith("spare_") or name in used))
    if left_out:
        failures.append(f"{len(left_out)} scan flops are on no chain, such as {left_out[0]}")
    lengths = defaultdict(list)
    for chain in chains.values():
        lengths[chain["clock"]].append(chain["length"])
    for clock, sizes in sorted(lengths.items()):
        if max(sizes) - min(sizes) > 1:
            failures.append(f"chains on {clock} range from {min(sizes)} to {max(sizes)} flops")
    return chains, failures, len(scan_in)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="stitched gate netlist")
    parser.add_argument("--settings", default="flow/settings.tcl", help="layout settings with the chains of each clock")
    parser.add_argument("--plusargs", help="write the chains as the bench's plusargs to this file")
    parser.add_argument("--used-spares", help="list of the spares that a fix has taken into use")
    arguments = parser.parse_args()

    used = read_used_spares(arguments.used_spares)
    netlist = Netlist(arguments.netlist)
    chains, failures, count = trace(netlist, read_chain_clocks(arguments.settings), used)

    print(f"{'chain':>5} {'clock':<9} {'flops':>6} {'inversions':>10} {'output':>8}")
    for index, chain in sorted(chains.items()):
        sense = "inverted" if chain["inversions"] % 2 else "true"
        print(f"{index:5d} {chain['clock']:<9} {chain['length']:6d} {chain['inversions']:10d} {sense:>8}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures or len(chains) != count:
        print(f"scan chain trace failed: {len(failures)} faults")
        return 1

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            handle.write(f"+scan_chains={count}\n")
            for index, chain in sorted(chains.items()):
                handle.write(f"+scan_length_{index}={chain['length']}\n")
                handle.write(f"+scan_parity_{index}={chain['inversions'] % 2}\n")
    print(f"scan chain trace passed: {count} chains, {sum(chain['length'] for chain in chains.values())} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
