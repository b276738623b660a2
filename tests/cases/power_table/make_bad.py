#!/usr/bin/env python3
import sys

if len(sys.argv) != 3:
    sys.exit("usage: make_bad.py IN_TSV OUT_TSV")
source, target = sys.argv[1:]
with open(source) as handle:
    lines = handle.read().splitlines(keepends=True)

# TRUNCATE ONE ROW
# The first row with power is cut, so that a reader skipping zero rows still meets it
for number, line in enumerate(lines[1:], start=1):
    fields = line.rstrip("\n").split("\t")
    if len(fields) > 2 and float(fields[-1]) > 0:
        lines[number] = "\t".join(fields[:-1]) + "\n"
        break
else:
    sys.exit(f"{source}: no row with power to truncate")
with open(target, "w") as handle:
    handle.writelines(lines)
print(f"dropped the last column of {fields[0]} (line {number + 1})")
