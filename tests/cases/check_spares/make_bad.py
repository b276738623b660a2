#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def clusters(text):
    found = {(int(row), int(column)) for row, column in re.findall(r"^    - spare_(\d+)_(\d+)_\S+ ", text, re.M)}
    if len(found) < 2:
        sys.exit("make_bad.py: fewer than two spare clusters in the DEF")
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
# driving a signal net of the design
source, target = sys.argv[1], Path(sys.argv[2])
text = Path(source).read_text()
first, second = clusters(text)[:2]
text = drop_nand2(text, first)
text, inverter, net = connect_output(text, second)
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
print(f"dropped spare_{first[0]}_{first[1]}_nand2_1, connected {inverter}/Y to {net}")
