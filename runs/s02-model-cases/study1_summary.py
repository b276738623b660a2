import math
import sys
from collections import Counter, defaultdict

FORGETS = list(range(0x8000, 0x10000, 0x100)) + [0xFFF0]

refused = defaultdict(dict)
minima = defaultdict(Counter)
diagonals = defaultdict(list)
for line in open(sys.argv[1] if len(sys.argv) > 1 else "study1_forget.txt"):
    if line.startswith("#"):
        continue
    fields = dict(item.split("=", 1) for item in line.split())
    key = (int(fields["M"]), fields["tx"])
    forget = int(fields["forget"], 16)
    refused[key].setdefault(forget, []).append(int(fields["refused"]))
    for flag, pair in zip(fields["blocks"], fields["min_i_R"].split(",")):
        if flag == "R":
            minima[key][int(pair.split(":")[0])] += 1
    diagonals[(key, forget)].append([int(value) for value in fields["last_diag"].split(",")])

for key in sorted(refused):
    table = refused[key]
    seeds = len(table[FORGETS[0]])
    blocks = 6 * seeds
    highest = max((forget for forget in FORGETS if sum(table[forget])), default=None)
    clear_from = next(forget for forget in FORGETS if all(sum(table[later]) == 0 for later in FORGETS
                                                            if later >= forget))
    all_refused_to = max((forget for forget in FORGETS if sum(table[forget]) == blocks), default=None)
    every_seed_all = [forget for forget in FORGETS if sum(table[forget]) == blocks]
    print(f"M={key[0]} tx={key[1]} seeds={seeds} blocks per FORGET={blocks}")
    print(f"  highest FORGET with a refusal 0x{highest:04X}, no refusal from 0x{clear_from:04X} on"
          if highest is not None else "  no refusal anywhere")
    if all_refused_to is not None:
        contiguous = FORGETS[0]
        while contiguous in every_seed_all:
            contiguous += 0x100
        print(f"  every block refused from 0x8000 up to 0x{contiguous - 0x100:04X} (contiguous), "
              f"highest FORGET with every block refused 0x{all_refused_to:04X}")
    else:
        print("  no FORGET with every block refused")
    print(f"  argmin diagonal index over refused blocks: {dict(sorted(minima[key].items()))}")
    print("  FORGET  refused/blocks  per-seed refused counts")
    for forget in FORGETS:
        total = sum(table[forget])
        if total or forget in (0x8000, 0xF000, 0xF800, 0xFF00, 0xFFF0) or (highest and forget <= highest + 0x100):
            print(f"  0x{forget:04X} {total:4d}/{blocks}  {' '.join(str(count) for count in table[forget])}")

print()
print("median last-block diagonal (raw) by element, over seeds")
for (key, forget), rows in sorted(diagonals.items()):
    if forget not in (0x8000, 0xA000, 0xC000, 0xD800, 0xE800, 0xF000, 0xF800, 0xFF00, 0xFFF0):
        continue
    columns = list(zip(*rows))
    medians = [sorted(column)[len(column) // 2] for column in columns]
    beta = forget / 65536
    print(f"M={key[0]} tx={key[1]} forget=0x{forget:04X} 1/(1-lambda)={1 / (1 - beta * beta):.1f} "
          f"median R_ii: {' '.join(str(value) for value in medians)}")
