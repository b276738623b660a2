#!/usr/bin/env python3
import argparse
import os
import re
from pathlib import Path

M4_PITCH_UM = 0.048


def units(text):
    return int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))


def turn_delay_memory(text):
    return re.sub(r"(- \S*u_delay_ram\.u_macro \S+ \+ \S+ \( \S+ \S+ \) )FN ;", r"\1N ;", text)


def move_pin(text, port, place, orientation):
    x, y = place
    return re.sub(rf"(- {re.escape(port)} \+ NET .*?\+ (?:PLACED|FIXED) \( )\S+ \S+( \) )\S+ ;",
                  rf"\g<1>{x} {y}\g<2>{orientation} ;", text, count=1, flags=re.S)


def move_downlink_pin(text):
    y = re.search(r"(- dl_data\[0\] \+ NET .*?\+ (?:PLACED|FIXED) \( )\S+ (\S+) \)", text, re.S).group(2)
    return move_pin(text, "dl_data[0]", (0, y), "E")


def move_transmit_pin_east(text):
    die = re.search(r"^DIEAREA \( \S+ \S+ \) \( (\S+) (\S+) \) ;", text, re.M)
    return move_pin(text, "tx_valid", (die.group(1), int(die.group(2)) // 2), "W")


def drop_top_row(text):
    rows = re.findall(r"^ROW .*;\n", text, re.M)
    top = max(int(row.split()[4]) for row in rows)
    return "".join(line for line in text.splitlines(keepends=True) if not (line.startswith("ROW ") and int(line.split()[4]) == top))


def lower_south_memory(text):
    step = round(M4_PITCH_UM / 2 * units(text))
    moved, count = re.subn(r"(- \S*u_factor_ram_1\.u_macro \S+ \+ \S+ \( \S+ )(\d+)( \) \S+ ;)",
                           lambda match: f"{match.group(1)}{int(match.group(2)) - step}{match.group(3)}", text)
    if count != 1:
        raise SystemExit("no u_factor_ram_1 to move in the floorplan DEF")
    return moved


def cut_chain(text):
    net = re.search(r"^    - \S+ [^;]*\( PIN scan_in\[3\] \)[^;]*;", text, re.M)
    cut = re.sub(r" \( \S+ (?:SI|A) \)", "", net.group(0))
    return text[:net.start()] + cut + text[net.end():]


# Copies of a good floorplan and placed DEF with faults that the floorplan check must find: the delay memory
# turned from FN to N, the core one row lower than the frozen outline, dl_data[0] moved to the west
# edge and chain 3 cut at its input. On canceller_wide, whose east and west edges carry no pins, tx_valid also
# moves to the east edge, and u_factor_ram_1 moves half an M4 pitch down onto the core edge, off the tracks.
parser = argparse.ArgumentParser()
parser.add_argument("floorplan")
parser.add_argument("placed")
parser.add_argument("out")
parser.add_argument("--level", default=os.environ.get("LEVEL", "canceller"))
arguments = parser.parse_args()

floorplan = drop_top_row(turn_delay_memory(Path(arguments.floorplan).read_text()))
placed = cut_chain(move_downlink_pin(turn_delay_memory(Path(arguments.placed).read_text())))
if arguments.level == "canceller_wide":
    floorplan = lower_south_memory(floorplan)
    placed = move_transmit_pin_east(placed)

out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
(out / Path(arguments.floorplan).name).write_text(floorplan)
(out / Path(arguments.placed).name).write_text(placed)
