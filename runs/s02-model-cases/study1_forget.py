import argparse
import math
import multiprocessing
import os
import random
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import canceller as model

BLOCKS = 6
BLOCK_LEN = 64
DELAY = 9
FORGETS = list(range(0x8000, 0x10000, 0x100)) + [0xFFF0]


class RecordingSolver(model.Solver):
    """The model's solver, keeping the diagonal seen by each block's LOW_DIAGONAL check."""

    def clear(self):
        super().clear()
        self.checks = []

    def diag_low(self):
        self.checks.append([self.R[i][i][0] for i in range(self.N)])
        return super().diag_low()

    def back_substitute(self):
        weights = super().back_substitute()
        self.checks.pop()
        return weights


model.Solver = RecordingSolver


def transmitter(kind, generator, count):
    if kind == "uniform":
        return [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(count)]
    sigma = {"gauss25": 0.25, "gauss25c": 0.25 / math.sqrt(2)}[kind] * 32768
    return [(model.sat(round(generator.gauss(0.0, sigma)), 16), model.sat(round(generator.gauss(0.0, sigma)), 16))
            for _ in range(count)]


def case(M, kind, seed):
    generator = random.Random(seed)
    config = {"enable": 1, "adapt": 1, "delay": DELAY, "nco2_step": generator.randrange(1 << 24),
              "nco3_step": generator.randrange(1 << 24), "block_len": BLOCK_LEN}
    canceller = model.Canceller(M, config)
    count = canceller.delay + M + BLOCKS * BLOCK_LEN
    tx = transmitter(kind, generator, count)
    truth = []
    for _ in range(canceller.N):
        magnitude = generator.uniform(0.01, 0.05) * 32768
        angle = generator.uniform(0.0, 2 * math.pi)
        truth.append((round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle))))
    silent = canceller.run(tx, [(0, 0)] * count, tx_before_dl=True, block_starts=[])
    dl = [model.estimate(truth, silent.u(n)) for n in range(count)]
    return config, tx, dl


def sweep(task):
    M, kind, seed = task
    config, tx, dl = case(M, kind, seed)
    lines = []
    for forget in FORGETS:
        canceller = model.Canceller(M, dict(config, forget=forget))
        first = canceller.delay + M
        result = canceller.run(tx, dl, tx_before_dl=True,
                               block_starts=[first + BLOCK_LEN * k for k in range(BLOCKS)])
        assert all(block.complete for block in result.blocks) and len(result.blocks) == BLOCKS
        flags = "".join("R" if block.low_diagonal else "s" for block in result.blocks)
        assert len(result.solver.checks) == BLOCKS
        minima = []
        for diagonal, block in zip(result.solver.checks, result.blocks):
            smallest = min(range(result.N), key=lambda i: diagonal[i])
            assert block.low_diagonal == (diagonal[smallest] < model.LOW_DIAGONAL)
            minima.append(f"{smallest}:{diagonal[smallest]}")
        diagonal = result.solver.checks[-1]
        lines.append(f"M={M} tx={kind} seed={seed} forget=0x{forget:04X} refused={flags.count('R')} blocks={flags} "
                     f"min_i_R={','.join(minima)} last_diag={','.join(str(value) for value in diagonal)}")
    return lines


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, nargs="+", default=[2, 5])
    parser.add_argument("--tx", nargs="+", default=["gauss25", "uniform"])
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--processes", type=int, default=4)
    options = parser.parse_args()
    tasks = [(M, kind, seed) for M in options.taps for kind in options.tx for seed in range(1, options.seeds + 1)]
    start = time.time()
    with multiprocessing.Pool(options.processes) as pool:
        for lines in pool.imap(sweep, tasks):
            print("\n".join(lines), flush=True)
    print(f"# {len(tasks)} tasks, {len(FORGETS)} FORGET values each, {time.time() - start:.0f} s wall", flush=True)
