from collections import defaultdict

counts = defaultdict(list)
for line in open("study1_forget.txt"):
    if line.startswith("#"):
        continue
    fields = dict(item.split("=", 1) for item in line.split())
    counts[(int(fields["M"]), fields["tx"], int(fields["forget"], 16))].append(int(fields["refused"]))

marks = [0x8000, 0x9000, 0x9C00, 0xA000, 0xAC00, 0xB000, 0xB800, 0xC000, 0xD000, 0xD800, 0xD900, 0xE000, 0xE800,
         0xF000, 0xF100, 0xF200, 0xF300, 0xF400, 0xF500, 0xF600, 0xF700, 0xF800, 0xFF00, 0xFFF0]
keys = sorted({key[:2] for key in counts})
print("FORGET  " + "  ".join(f"M={taps} {kind:>8}" for taps, kind in keys))
for forget in marks:
    cells = []
    for taps, kind in keys:
        values = counts[(taps, kind, forget)]
        cells.append(f"{sum(values):3d}/96 {min(values)}-{max(values)}".rjust(len(f"M={taps} {kind:>8}")))
    print(f"0x{forget:04X}  " + "  ".join(cells))
