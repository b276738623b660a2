import math
import os
import random
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import canceller as model
from study1_forget import transmitter

# BASIS TERM LEVELS
print("rms of each basis term (raw LSB, I and Q together), 20000 samples, seed 5, phase 0")
for kind in ("gauss25", "gauss25c", "uniform"):
    generator = random.Random(5)
    samples = transmitter(kind, generator, 20000)
    sums = [0.0] * model.TERMS
    zeros = [0] * model.TERMS
    for x in samples:
        for t, (real, imag) in enumerate(model.basis(x, 0, 0)):
            sums[t] += real * real + imag * imag
            zeros[t] += real == 0 and imag == 0
    rms = [math.sqrt(value / len(samples)) for value in sums]
    print(f"tx={kind} " + " ".join(f"b{t}={rms[t]:.1f}" for t in range(model.TERMS))
          + " | share exactly zero " + " ".join(f"b{t}={zeros[t] / len(samples):.2f}" for t in range(model.TERMS)))

# REFUSED BLOCKS AGAINST THE ROUNDING FLOOR
print()
print("refused blocks whose smallest diagonal equals the silence floor floor(32768 / (65536 - beta))")
counts = defaultdict(Counter)
for line in open("study1_forget.txt"):
    if line.startswith("#"):
        continue
    fields = dict(item.split("=", 1) for item in line.split())
    forget = int(fields["forget"], 16)
    if not 0xE800 <= forget <= 0xF700:
        continue
    floor = 32768 // (65536 - forget)
    key = (fields["M"], fields["tx"], forget)
    for flag, pair in zip(fields["blocks"], fields["min_i_R"].split(",")):
        if flag == "R":
            value = int(pair.split(":")[1])
            counts[key]["refused"] += 1
            counts[key]["at floor" if value == floor else "below floor" if value < floor else "above floor"] += 1
for (taps, kind, forget), tally in sorted(counts.items()):
    print(f"M={taps} tx={kind} forget=0x{forget:04X} floor={32768 // (65536 - forget)} {dict(tally)}")

# EXCEPTIONAL SEED
print()
for seed in (1, 13):
    generator = random.Random(seed)
    print(f"seed {seed}: nco2_step=0x{generator.randrange(1 << 24):06X} nco3_step=0x{generator.randrange(1 << 24):06X}")
