#!/usr/bin/env python3
import re
import sys
from pathlib import Path

def turn_delay_memory(text):
    return re.sub(r"(- \S*u_delay_ram\.u_macro \S+ \+ \S+ \( \S+ \S+ \) )FN ;", r"\1N ;", text)


def move_downlink_pin(text):
    return re.sub(r"(- dl_data\[0\] \+ NET .*?\+ (?:PLACED|FIXED) \( )\d+( \d+ \) )\S+ ;",
                  r"\g<1>0\2E ;", text, count=1, flags=re.S)


def drop_top_row(text):
    rows = re.findall(r"^ROW .*;\n", text, re.M)
    top = max(int(row.split()[4]) for row in rows)
    return "".join(line for line in text.splitlines(keepends=True) if not (line.startswith("ROW ") and int(line.split()[4]) == top))


def cut_chain(text):
    net = re.search(r"^    - \S+ [^;]*\( PIN scan_in\[3\] \)[^;]*;", text, re.M)
    cut = re.sub(r" \( \S+ (?:SI|A) \)", "", net.group(0))
    return text[:net.start()] + cut + text[net.end():]


# Copies of a good floorplan and placed DEF with four faults that the floorplan check must find: the delay
# memory turned away from the centre, the core one row lower than the frozen outline, dl_data[0] moved to the
# west edge, and chain 3 cut at its input
floorplan, placed, out = sys.argv[1], sys.argv[2], Path(sys.argv[3])
out.mkdir(parents=True, exist_ok=True)
(out / Path(floorplan).name).write_text(drop_top_row(turn_delay_memory(Path(floorplan).read_text())))
(out / Path(placed).name).write_text(cut_chain(move_downlink_pin(turn_delay_memory(Path(placed).read_text()))))
