#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CELL = re.compile(r"^\s*(\\?\S+)\s+(\\\S+\s|\S+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_gates(path):
    cells = []
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = CELL.match(line)
                if match and match.group(1) not in ("module", "wire", "input", "output"):
                    current = (match.group(1).lstrip("\\"), match.group(2).strip().lstrip("\\"), {})
                continue
            if line.strip().startswith(");"):
                cells.append(current)
                current = None
                continue
            match = PIN.match(line)
            if not match:
                fail(f"unread line in {current[1]}: {line.strip()}")
            current[2][match.group(1)] = [bit.strip().lstrip("\\") for bit in match.group(2).strip("{} ").split(",")]
    if not cells:
        fail(f"{path} has no cells")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gates", help="single-bit gates of the text")
    parser.add_argument("register", help="register whose loads are traced")
    parser.add_argument("--within", action="append", default=[], help="pattern that every reached register must match")
    arguments = parser.parse_args()

    # GRAPH
    loads = defaultdict(list)
    registers = {}
    found = False
    for kind, name, pins in read_gates(arguments.gates):
        sequential = kind.startswith("$_") and ("DFF" in kind or "DLATCH" in kind)
        boxed = not kind.startswith("$_")
        if name == arguments.register:
            found = True
        for pin, bits in pins.items():
            output = pin in ("Y", "Q") or (boxed and pin.startswith(("rd", "Q")))
            if output:
                continue
            for bit in bits:
                loads[bit].append((name, pin, sequential or boxed))
        if sequential:
            registers[name] = pins["Q"][0]
    if not found or arguments.register not in registers:
        fail(f"no register {arguments.register} in {arguments.gates}")

    drives = defaultdict(list)
    for kind, name, pins in read_gates(arguments.gates):
        if kind.startswith("$_") and name not in registers:
            for bit in pins.get("Y", []):
                drives[name].append(bit)

    # TRACE
    reached = set()
    seen = set()
    stack = [registers[arguments.register]]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin, stops in loads.get(net, []):
            if stops:
                reached.add(name if name in registers else f"{name}/{pin}")
            else:
                stack.extend(drives[name])

    outside = sorted(name for name in reached
                     if not any(re.fullmatch(pattern, name) for pattern in arguments.within))
    for name in sorted(reached):
        print(f"reached {name}")
    print(f"{arguments.register} reaches {len(reached)} registers and memory pins")
    if outside:
        fail(f"{len(outside)} lie outside the expected set, such as {outside[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
