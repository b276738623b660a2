import re
from collections import defaultdict

groups = defaultdict(list)
for line in open("study1_resume.txt"):
    kind = re.search(r"tx=(\S+)", line).group(1)
    forget = re.search(r"forget=(\S+)", line).group(1)
    pattern = re.search(r"'([^']+)'", line).group(1)
    resume = re.search(r"resume=(\S+)", line).group(1)
    swaps = "swaps=True" in line
    blocks = re.search(r"blocks=(\S+)", line).group(1)
    during = re.search(r"dl (\S+) clean (\S+) dBFS", line).groups()
    cancellation = re.search(r"cancellation (\S+) dB", line)
    groups[(kind, forget, pattern, resume)].append(
        (swaps, blocks, float(during[0]) - float(during[1]), float(cancellation.group(1)) if cancellation else None))

print("tx forget pattern resume | first wholly active block swaps | its cancellation on the next block min/median/max dB"
      " | bank in force during that block, dl minus clean min/max dB | block outcomes")
for key, rows in groups.items():
    swapped = sum(row[0] for row in rows)
    values = sorted(row[3] for row in rows if row[3] is not None)
    during = sorted(row[2] for row in rows)
    outcomes = sorted(set(row[1] for row in rows))
    text = f"{values[0]:.1f}/{values[len(values) // 2]:.1f}/{values[-1]:.1f}" if values else "none"
    print(f"{key[0]} {key[1]} {key[2]!r} {key[3]} | {swapped}/{len(rows)} | {text} | {during[0]:.1f}/{during[-1]:.1f}"
          f" | {' '.join(outcomes)}")
