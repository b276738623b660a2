#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# A copy of a good netlist whose first AO32x1 cell names a master that no Liberty file holds
source, out = Path(sys.argv[1]), Path(sys.argv[2])
text, count = re.subn(r"^(\s*)AO32x1_ASAP7_75t_R(\s)", r"\1AO32x9_ASAP7_75t_R\2", source.read_text(), count=1, flags=re.M)
if not count:
    sys.exit(f"make_bad: no AO32x1_ASAP7_75t_R cell in {source}")
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text(text)
