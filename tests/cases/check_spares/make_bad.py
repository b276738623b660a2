#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def used_lines(path):
    lines = Path(path).read_text().splitlines() if path else []
    return [line + "\n" for line in lines if line.strip() and not line.split()[0].startswith("#")]


def clusters(text, used):
    found = {(int(row), int(column)) for row, column in re.findall(r"^    - spare_(\d+)_(\d+)_\S+ ", text, re.M)}
    taken = (re.match(r"spare_(\d+)_(\d+)_", line) for line in used)
    found -= {(int(match.group(1)), int(match.group(2))) for match in taken if match}
    if len(found) < 3:
        sys.exit("make_bad.py: fewer than three spare clusters with no used spare in the DEF")
    return sorted(found)


def drop_nand2(text, cluster):
    name = f"spare_{cluster[0]}_{cluster[1]}_nand2_1"
    line = re.search(rf"^    - {name} [^;]*;\n", text, re.M)
    if not line:
        sys.exit(f"make_bad.py: no {name} in the DEF")
    text = text[:line.start()] + text[line.end():]
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    text = text[:count.start()] + f"COMPONENTS {int(count.group(1)) - 1} ;" + text[count.end():]
    return re.sub(rf" \( {name} \S+ \)", "", text)


def connect_output(text, cluster):
    name = f"spare_{cluster[0]}_{cluster[1]}_inv_0"
    net = re.search(r"^    - (?!spare_)\S+ \( (?!PIN)\S+ \S+ \)", text[text.index("\nNETS "):], re.M)
    if not net:
        sys.exit("make_bad.py: no signal net to connect")
    start = text.index("\nNETS ") + net.end()
    return text[:start] + f" ( {name} Y )" + text[start:], name, net.group(0).split()[1]


# A copy of the final DEF with the first cluster short of one NAND2 and the second cluster's first inverter
# driving a signal net of the design, and a copy of the list of used spares that also names the third cluster's
# flop. The three clusters hold no used spare.
if len(sys.argv) not in (4, 5):
    sys.exit("usage: make_bad.py DEF BAD_DEF BAD_LIST [USED_LIST]")
source, target, target_list = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
used = used_lines(sys.argv[4] if len(sys.argv) == 5 else None)
text = Path(source).read_text()
first, second, third = clusters(text, used)[:3]
text = drop_nand2(text, first)
text, inverter, net = connect_output(text, second)
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
flop = f"spare_{third[0]}_{third[1]}_flop_0"
target_list.write_text("".join(used) + f"{flop} still_tied\n")
print(f"dropped spare_{first[0]}_{first[1]}_nand2_1, connected {inverter}/Y to {net}, listed {flop} as used")
