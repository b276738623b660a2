#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def closing(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise SystemExit(f"group at offset {start} is not closed")


def drop_setup(text, bus):
    match = re.search(rf'\bbus\s*\(\s*"?{bus}"?\s*\)\s*\{{', text)
    if not match:
        raise SystemExit(f"no bus {bus} in the timing view")
    end = closing(text, match.start())
    group = text[match.start():end]

    kept = []
    last = 0
    dropped = 0
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", group):
        if timing.start() < last:
            continue
        stop = closing(group, timing.start())
        if re.search(r"timing_type\s*:\s*setup_rising\s*;", group[timing.start():stop]):
            kept.append(group[last:timing.start()])
            last = stop
            dropped += 1
    kept.append(group[last:])
    if not dropped:
        raise SystemExit(f"bus {bus} has no setup_rising arc to drop")
    return text[:match.start()] + "".join(kept) + text[end:], dropped


# A copy of a good timing view without the setup arcs of the downlink data bits, which the hand-off figures
# must refuse to fill
source, target = sys.argv[1], Path(sys.argv[2])
text, dropped = drop_setup(Path(source).read_text(), "dl_data")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
print(f"dropped {dropped} setup arcs of dl_data")
