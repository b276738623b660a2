import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import canceller as model
from study1_forget import BLOCK_LEN, DELAY, transmitter

M = 2
BLOCKS = 9
RESUME_BLOCK = 5


def power(samples):
    value = model.power_db(samples)
    return "-inf" if value == -math.inf else f"{value:.1f}"


def resumed(kind, seed, forget, pattern, resume_offset):
    generator = random.Random(seed)
    config = {"enable": 1, "adapt": 1, "delay": DELAY, "nco2_step": generator.randrange(1 << 24),
              "nco3_step": generator.randrange(1 << 24), "block_len": BLOCK_LEN, "forget": forget}
    canceller = model.Canceller(M, config)
    first = canceller.delay + M
    starts = [first + BLOCK_LEN * k for k in range(BLOCKS)]
    count = starts[-1] + BLOCK_LEN
    tx = transmitter(kind, generator, count)
    truth = []
    for _ in range(canceller.N):
        magnitude = generator.uniform(0.01, 0.05) * 32768
        angle = generator.uniform(0.0, 2 * math.pi)
        truth.append((round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle))))

    # Silence is placed on a[n] = tx[n - shift] so that it lines up with the block starts
    shift = canceller.delay - 1
    silent_from = 0 if pattern == "silent from start" else starts[2]
    silent_to = starts[RESUME_BLOCK - 1] + resume_offset
    tx = [(0, 0) if silent_from <= k + shift < silent_to else sample for k, sample in enumerate(tx)]
    silent = canceller.run(tx, [(0, 0)] * count, tx_before_dl=True, block_starts=[])
    dl = [model.estimate(truth, silent.u(n)) for n in range(count)]

    result = canceller.run(tx, dl, tx_before_dl=True, block_starts=starts)
    flags = "".join("R" if block.low_diagonal else "s" for block in result.blocks)

    # first block whose rows all come from active samples
    active = next(block for block in result.blocks if block.start >= silent_to)
    index = result.blocks.index(active)
    previous = [block.coeffs for block in result.blocks[:index] if block.coeffs is not None]
    in_force = previous[-1] if previous else None
    span = range(active.start, active.start + BLOCK_LEN)
    next_span = range(active.start + BLOCK_LEN, active.start + 2 * BLOCK_LEN)
    raw = result.clean_with(None)
    during = power([raw[n] for n in span]), power([result.clean_with(in_force)[n] for n in span])
    if active.coeffs is None:
        after = "no swap (LOW_DIAGONAL)"
    else:
        cleaned = result.clean_with(active.coeffs)
        before_db = model.power_db([raw[n] for n in next_span])
        after_db = model.power_db([cleaned[n] for n in next_span])
        after = f"before {before_db:.1f} after {after_db:.1f} dBFS cancellation {before_db - after_db:.1f} dB"
    return (f"tx={kind} seed={seed} forget=0x{forget:04X} pattern={pattern!r} resume=block{RESUME_BLOCK - 1}"
            f"+{resume_offset} blocks={flags} first_active=block{index} swaps={active.coeffs is not None} "
            f"| in that block with the bank in force: dl {during[0]} clean {during[1]} dBFS "
            f"| its coefficients on the next block: {after}")


if __name__ == "__main__":
    for kind in ("gauss25", "uniform"):
        for forget in (0xF000, 0xF800, 0xFF00, 0xFFF0):
            for pattern in ("active, silent, active", "silent from start"):
                for resume_offset in (0, 32):
                    for seed in range(1, 9):
                        print(resumed(kind, seed, forget, pattern, resume_offset), flush=True)
