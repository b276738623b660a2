import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import canceller as model  # noqa: E402

HEADER_WORDS = 256
MAGIC = 0x43414E43
VERSION = 1
ARRAY_SLOTS = 28

# The bench holds every case in one array of this many words.
BENCH_WORDS = 1 << 17

# Restart candidates: the bench starts a configuration write on the strobe of sample W, and the
# crossing lands it a few samples later, so the new epoch starts at one of W .. W + 7.
CANDIDATES = 8

# A solver row takes about 67 N cycles (Canceller specification, Cycles and capacity), and the bench measures
# about 69 N from the end of capture to the swap. The header carries 75 N, so that a first swap later than
# that fails and every case still holds the swaps it waits for.
ROW_CYCLES_PER_UNKNOWN = 75
SAMPLE_CYCLES = 18

# The first sample cleaned with a new bank comes up to five samples after the swap, as the bench allows.
SWAP_SLACK = 8

# Transmit schedule words: bits 1:0 timing, bits 12:8 lead in cycles, bits 20:16 phase. An array with this
# flag holds one word per sample.
SCHEDULE_FLAG = 8
TIMING_CODES = {0: 0, -1: 1, 1: 2}
TIMING_IDLE = 3

# Tables of words that the bench reads as they are, one array each
TABLE_FLAG = 16


# STIMULUS

def transmit_stream(generator, count):
    samples = []
    for _ in range(count):
        magnitude = generator.uniform(0.3, 0.95) * 32767
        angle = generator.uniform(0.0, 2 * math.pi)
        samples.append((round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle))))
    return samples


def true_coefficients(generator, size):
    values = []
    for _ in range(size):
        magnitude = generator.uniform(0.01, 0.05) * 32768
        angle = generator.uniform(0.0, 2 * math.pi)
        values.append((round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle))))
    return values


def row_cycles(M):
    return ROW_CYCLES_PER_UNKNOWN * model.TERMS * M


def solve_samples(M, config):
    length = model.clamp_block_len(config["block_len"])
    return math.ceil((length - M + 1) * row_cycles(M) / SAMPLE_CYCLES) + SWAP_SLACK


def swap_by(M, config, epoch_start=0):
    """Last sample that may first show the coefficients of an epoch's first block, as the bench computes it."""
    block_start = epoch_start + model.clamp_delay(config["delay"]) + M
    return block_start + model.clamp_block_len(config["block_len"]) + solve_samples(M, config)


def stream_length(M, config, samples, blocks=1):
    """At least samples, and room for that many blocks back to back and the checks after the last swap."""
    block = model.clamp_block_len(config["block_len"]) + solve_samples(M, config)
    return max(samples, swap_by(M, config) + (blocks - 1) * block + 200)


def downlink_stream(M, config, tx, tx_before_dl, generator, noise):
    """Harmonic interference of tx through true coefficients, plus a little noise; zero where tx is silent."""
    canceller = model.Canceller(M, config)
    count = len(tx)
    silent = canceller.run(tx, [(0, 0)] * count, tx_before_dl, block_starts=[])
    truth = true_coefficients(generator, canceller.N)
    samples = []
    for n in range(count):
        y = model.estimate(truth, silent.u(n))
        if y == (0, 0):
            samples.append((0, 0))
            continue
        samples.append((model.sat(y[0] + generator.randint(-noise, noise), 16),
                        model.sat(y[1] + generator.randint(-noise, noise), 16)))
    return samples


# EXPECTATIONS

class Expectation:
    """Cleaned samples of one epoch from its first block, or from the coefficients given, over global samples
    start .. start + length - 1."""

    def __init__(self, M, config, tx, dl, tx_before_dl, epoch_start, start, length, coeffs=None):
        canceller = model.Canceller(M, config)
        result = canceller.run(tx[epoch_start:], dl[epoch_start:], tx_before_dl)
        block = result.blocks[0] if result.blocks else None
        self.epoch_start = epoch_start
        self.start = start
        self.length = length
        self.fill = result.F
        self.block_start = block.start if block else 0
        self.block_len = block.length if block else 0
        self.rows = len(block.rows) if block else 0
        self.coeffs = block.coeffs if block else None
        self.low_diagonal = bool(block and block.low_diagonal)
        self.tx_before_dl = tx_before_dl
        if block and not block.complete:
            raise ValueError(f"streams end before the first block of the epoch at {epoch_start} ends")
        if coeffs is not None:
            self.coeffs = coeffs
        clean = result.clean_with(self.coeffs)
        self.words = [model.to_word(clean[n - epoch_start]) for n in range(start, start + length)]

        block_end = self.block_start + self.block_len
        after = range(block_end, min(result.count, block_end + 1024))
        self.before_db = model.power_db([result.dl[n] for n in after]) if block else 0.0
        self.after_db = model.power_db([clean[n] for n in after]) if block else 0.0

    def flags(self):
        return (1 if self.coeffs is not None else 0) | (2 if self.low_diagonal else 0) | (4 if self.tx_before_dl else 0)


def centi(value):
    if math.isinf(value):
        return -100000
    return round(100 * value)


def write_case(path, M, name, config, tx, dl, tx_before_dl, expectations, gap=None, parameters=(), schedule=None,
               tables=()):
    count = len(tx)
    gap_start, gap_end = gap if gap else (count, count)
    for n in range(gap_start, gap_end):
        if tx[n] != (0, 0) or dl[n] != (0, 0):
            raise ValueError(f"{name}: sample {n} in the gap is not zero")
    arrays = len(expectations) + (1 if schedule else 0) + len(tables)
    if arrays > ARRAY_SLOTS:
        raise ValueError(f"{name}: {arrays} arrays")
    if schedule and len(schedule) != count:
        raise ValueError(f"{name}: schedule of {len(schedule)} samples for {count}")

    header = [0] * HEADER_WORDS
    header[0] = MAGIC
    header[1] = VERSION
    header[2] = M
    header[3] = count
    header[4] = gap_start
    header[5] = gap_end
    header[6] = arrays
    header[7] = 1 if tx_before_dl else 0
    header[8] = config["control"]
    header[9] = config["delay"]
    header[10] = config["nco2_step"]
    header[11] = config["nco3_step"]
    header[12] = config["block_len"]
    header[13] = config["forget"]
    for index, value in enumerate(parameters):
        header[14 + index] = value
    first = expectations[0]
    header[20] = centi(first.before_db) & 0xFFFFFFFF
    header[21] = centi(first.after_db) & 0xFFFFFFFF
    header[22] = row_cycles(M)
    for index, expectation in enumerate(expectations):
        base = 32 + 8 * index
        header[base:base + 8] = [expectation.start, expectation.length, expectation.epoch_start,
                                 expectation.fill, expectation.block_start, expectation.block_len,
                                 expectation.flags(), expectation.rows]
    if schedule:
        base = 32 + 8 * len(expectations)
        header[base:base + 8] = [0, count, 0, 0, 0, 0, SCHEDULE_FLAG, 0]
    for index, table in enumerate(tables):
        base = 32 + 8 * (len(expectations) + (1 if schedule else 0) + index)
        header[base:base + 8] = [0, len(table), 0, 0, 0, 0, TABLE_FLAG, 0]

    kept = list(range(0, gap_start)) + list(range(gap_end, count))
    body = header + [model.to_word(tx[n]) for n in kept] + [model.to_word(dl[n]) for n in kept]
    for expectation in expectations:
        body += expectation.words
    if schedule:
        body += schedule
    for table in tables:
        body += table
    if len(body) > BENCH_WORDS:
        raise ValueError(f"{name}: {len(body)} words, the bench holds {BENCH_WORDS}")

    with open(path, "w") as handle:
        handle.write(f"// generated by tests/cases/gen_cases.py --m {M} ({name}); do not edit\n")
        for word in body:
            handle.write(f"{word:08x}\n")

    summary = ", ".join(f"j0={e.epoch_start} F={e.fill} s={e.block_start} L={e.block_len} rows={e.rows} "
                        f"{'coeffs' if e.coeffs is not None else 'no swap'}" for e in expectations[:2])
    print(f"{name}: {len(body)} words, {summary}")


def config_of(control, delay, nco2_step, nco3_step, block_len, forget):
    return {"control": control, "delay": delay, "nco2_step": nco2_step, "nco3_step": nco3_step,
            "block_len": block_len, "forget": forget,
            "enable": control & 1, "adapt": (control >> 1) & 1}


# CASES

def case_workload(M, out):
    generator = random.Random(101)
    config = config_of(3, 9, 0x1A2B3C, 0x2F0F0F, 32, 0xFF00)
    count = stream_length(M, config, 8192, blocks=3)
    tx = transmit_stream(generator, count)
    dl = downlink_stream(M, config, tx, True, generator, 24)
    expectation = Expectation(M, config, tx, dl, True, 0, 0, count)
    write_case(os.path.join(out, "workload.hex"), M, "workload", config, tx, dl, True, [expectation])


def case_phases(M, out):
    generator = random.Random(202)
    config = config_of(3, 5, 0x0B1C2D, 0x3A4B5C, 32, 0xFE00)
    count = stream_length(M, config, 3072)
    tx = transmit_stream(generator, count)
    dl = downlink_stream(M, config, tx, True, generator, 24)
    before = Expectation(M, config, tx, dl, True, 0, 0, count)
    same = Expectation(M, config, tx, dl, False, 0, 0, count)
    write_case(os.path.join(out, "phases.hex"), M, "phases", config, tx, dl, True, [before, same])


def case_short_block(M, out):
    generator = random.Random(303)
    config = config_of(3, 7, 0x123456, 0x00ABCD, 20, 0xF000)
    count = stream_length(M, config, 3072)
    tx = transmit_stream(generator, count)
    dl = downlink_stream(M, config, tx, True, generator, 24)
    expectation = Expectation(M, config, tx, dl, True, 0, 0, count)
    write_case(os.path.join(out, "short_block.hex"), M, "short_block", config, tx, dl, True, [expectation])


def case_long_block(M, out):
    # The transmitter is silent between the block and the check window, so the swap falls in the gap.
    generator = random.Random(404)
    config = config_of(3, 6, 0x2468AC, 0x13579B, 0x12C, 0xFF80)
    window = swap_by(M, config) + 64
    count = window + 192
    tx = transmit_stream(generator, count)
    gap_start = config["delay"] + M + 256 + 16
    gap_end = window - 32
    for n in range(gap_start - 8, gap_end):
        tx[n] = (0, 0)
    dl = downlink_stream(M, config, tx, True, generator, 24)
    for n in range(gap_start, gap_end):
        dl[n] = (0, 0)
    expectation = Expectation(M, config, tx, dl, True, 0, 0, count)
    if expectation.block_len != 256:
        raise ValueError("long block is not clamped to 256")
    write_case(os.path.join(out, "long_block.hex"), M, "long_block", config, tx, dl, True, [expectation],
               gap=(gap_start, gap_end), parameters=[window])


def case_forget_ends(M, out):
    generator = random.Random(505)
    low = config_of(3, 8, 0x0FEDCB, 0x21ABCD, 32, 0x8000)
    high = dict(low, forget=0xFFF0)
    count = stream_length(M, low, 3072)
    tx = transmit_stream(generator, count)
    dl = downlink_stream(M, low, tx, True, generator, 24)
    expectations = [Expectation(M, low, tx, dl, True, 0, 0, count),
                    Expectation(M, high, tx, dl, True, 0, 0, count)]
    write_case(os.path.join(out, "forget_ends.hex"), M, "forget_ends", low, tx, dl, True, expectations)


def case_tx_gap(M, out):
    # Samples stop_at .. resume_at - 1 are not sent, so the delay line takes zeros there. The bench
    # resumes one cycle later in the slot, which leaves the pairing of transmit and downlink samples as it was.
    generator = random.Random(606)
    config = config_of(3, 9, 0x1A2B3C, 0x2F0F0F, 32, 0xFF00)
    stop_at = swap_by(M, config) + 40
    resume_at = stop_at + 100
    count = resume_at + 200
    tx = transmit_stream(generator, count)
    dl = downlink_stream(M, config, tx, True, generator, 24)
    for n in range(stop_at, resume_at):
        tx[n] = (0, 0)
    expectation = Expectation(M, config, tx, dl, True, 0, 0, count)
    write_case(os.path.join(out, "tx_gap.hex"), M, "tx_gap", config, tx, dl, True, [expectation],
               parameters=[stop_at, resume_at])


def jitter_phase(generator, lead, idle):
    """Jitter of one phase's samples in cycles, None where the uplink is idle."""
    # At lead 18 an early sample would count before the previous strobe's read, so on-time samples
    # take the place of early ones there.
    early = -1 if lead < SAMPLE_CYCLES else 0
    choices = [early, 0, 1]
    settle = [0] * 9

    # Late, early then late, late then early, two late, random, late at the end
    burst = [0] * 12 + [1] + settle + [early, 1] + settle + [1, early] + settle + [1, 1] + settle
    burst += [generator.choice(choices) for _ in range(16)] + [1]
    resumption = [1] + settle + [generator.choice(choices) for _ in range(8)] + [0]
    return burst + [None] * idle + resumption + [None] * idle


def case_jitter(M, out):
    # After a steady first block at lead 5, every transmit lead from 1 to 18 cycles (18 is the edge of the
    # previous strobe) gets a burst with jittered strobes, an idle stretch, a resumption on the same grid
    # and another idle stretch. Leads grow from phase to phase. The first array pairs every read with the
    # transmit sample of its own index, the second and third with the sample one older and one newer.
    generator = random.Random(909)
    config = config_of(3, 9, 0x1A2B3C, 0x2F0F0F, 32, 0xFF00)
    # Longer than DELAY + M + 2 samples, so the reads after a burst's end take zeros
    idle = config["delay"] + M + 5
    steady = swap_by(M, config) + 24
    timing = [(0, 5, 0)] * steady + [(None, 5, 0)] * idle
    first_phase = len(timing)
    for lead in range(1, SAMPLE_CYCLES + 1):
        timing += [(jitter, lead, lead) for jitter in jitter_phase(generator, lead, idle)]
    count = len(timing)
    tx = transmit_stream(generator, count)
    dl = downlink_stream(M, config, tx, True, generator, 24)
    for n, (jitter, _, _) in enumerate(timing):
        if jitter is None:
            tx[n] = (0, 0)
    aligned = Expectation(M, config, tx, dl, True, 0, 0, count)
    older = Expectation(M, config, tx, dl, False, 0, 0, count, coeffs=aligned.coeffs)
    newer = Expectation(M, config, tx[1:] + [(0, 0)], dl, True, 0, 0, count, coeffs=aligned.coeffs)
    schedule = [(TIMING_IDLE if jitter is None else TIMING_CODES[jitter]) | (lead << 8) | (phase << 16)
                for jitter, lead, phase in timing]
    write_case(os.path.join(out, "jitter.hex"), M, "jitter", config, tx, dl, True, [aligned, older, newer],
               parameters=[first_phase, SAMPLE_CYCLES], schedule=schedule)


# FIRST BURST AFTER THE LOAD
# Each case of the bench starts from a load of its own. The bench takes the load's edge from the first strobe that
# the block accepts, which is sample 0, and delays the strobes of samples 1 on so that the first transmit sample,
# whose index is the number of zeros before it, lands offset cycles after the last of them, or in place of the
# next zero at offset 0.
FIRST_BURST_DELAYS = (5, 9, 12)

# An on-time burst writes the same way every sample period, so the model starts the jitter at this sample where the
# bench starts it after the swap
FIRST_BURST_MODEL_START = 40


def first_burst_cases():
    """(offset, zeros, lead, delay) of each case: every offset, with DELAY and the transmit phase turning."""
    cases = []
    for offset in range(SAMPLE_CYCLES):
        zeros = 3 if offset % 4 in (1, 2) else 1
        lead = (7 * offset + 11) % SAMPLE_CYCLES
        cases.append((offset, zeros, lead, FIRST_BURST_DELAYS[offset % len(FIRST_BURST_DELAYS)]))
    return cases


def first_burst_jitter(generator):
    """Timing of the samples after the swap: late, early then late, late then early, two late, random, late."""
    settle = [0] * 4
    jitter = [1] + settle + [-1, 1] + settle + [1, -1] + settle + [1, 1] + settle
    return jitter + [generator.choice((-1, 0, 1)) for _ in range(16)] + [1] + settle


def first_burst_misreads(case, jitter, release):
    """Strobes after sample 0 whose reads take neither the transmit sample of their index nor, before the first
    sample, a zero."""
    offset, zeros, lead, delay = case
    count = FIRST_BURST_MODEL_START + len(jitter) + 20
    shift = (offset or SAMPLE_CYCLES) + lead
    tx_edges = {}
    for k in range(zeros, count + 1):
        step = jitter[k - FIRST_BURST_MODEL_START] if 0 <= k - FIRST_BURST_MODEL_START < len(jitter) else 0
        tx_edges[shift + SAMPLE_CYCLES * k - lead + (max(step, 0) if lead == 0 else step)] = k
    dl_edges = [0] + [shift + SAMPLE_CYCLES * n for n in range(1, count)]
    reads = model.delay_line_reads(tx_edges, dl_edges, delay, release, ready_edge=0)
    wrong = []
    for n, edge in enumerate(dl_edges[1:], start=1):
        index = n + model.LEAD - (delay - 1 if lead else delay)
        if index >= 0 and reads[edge] != (index if index >= zeros else model.ZERO):
            wrong.append(n)
    return wrong


def case_first_burst(M, out):
    # Samples 0 to 2 are zero, so bursts from sample 1 and from sample 3 share the expectations: the first block's
    # rows start at sample 3, or 2 at phase 0. Arrays 2k and 2k + 1 pair the reads with transmit phases 1 to 17 and
    # with phase 0 at the k-th DELAY; the last two arrays hold the jitter and the cases.
    generator = random.Random(1010)
    configs = [config_of(3, delay, 0x1A2B3C, 0x2F0F0F, 32, 0xFF00) for delay in FIRST_BURST_DELAYS]
    jitter = first_burst_jitter(generator)
    cases = first_burst_cases()
    count = max(swap_by(M, config) for config in configs) + len(jitter) + 32
    tx = transmit_stream(generator, count)
    tx[0:3] = [(0, 0)] * 3
    dl = downlink_stream(M, configs[1], tx, True, generator, 24)
    expectations = [Expectation(M, config, tx, dl, tx_before_dl, 0, 0, count)
                    for config in configs for tx_before_dl in (True, False)]

    # Model of every case
    for case in cases:
        wrong = first_burst_misreads(case, jitter, "2.2")
        if wrong:
            raise ValueError(f"first_burst: release 2.2 misreads at strobes {wrong} of case {case}")
        wrong = first_burst_misreads(case, jitter, "1.1")
        if wrong:
            print(f"first_burst: offset {case[0]}, {case[1]} zeros, lead {case[2]}, DELAY {case[3]}: release 1.1 "
                  f"misreads {len(wrong)} reads from strobe {wrong[0]}")

    timing = [TIMING_CODES[step] for step in jitter]
    table = [offset | (zeros << 8) | (lead << 16) | (FIRST_BURST_DELAYS.index(delay) << 24)
             for offset, zeros, lead, delay in cases]
    write_case(os.path.join(out, "first_burst.hex"), M, "first_burst", configs[0], tx, dl, True, expectations,
               parameters=list(FIRST_BURST_DELAYS), tables=[timing, table])


def case_restart(M, out):
    # First epoch, then a DELAY change on the strobe of first_change and an NCO step change on
    # the strobe of second_change; each lands on one of CANDIDATES samples.
    generator = random.Random(707)
    config = config_of(3, 9, 0x1A2B3C, 0x2F0F0F, 32, 0xFF00)
    delayed = dict(config, delay=12)
    stepped = dict(delayed, nco2_step=0x0C3A5F)
    first_change = swap_by(M, config) + 120
    second_change = swap_by(M, delayed, first_change + CANDIDATES - 1) + 120
    count = swap_by(M, stepped, second_change + CANDIDATES - 1) + 200
    tx = transmit_stream(generator, count)
    dl = downlink_stream(M, config, tx, True, generator, 24)
    expectations = [Expectation(M, config, tx, dl, True, 0, 0, first_change + CANDIDATES)]
    for offset in range(CANDIDATES):
        start = first_change + offset
        expectations.append(Expectation(M, delayed, tx, dl, True, start, start,
                                        second_change + CANDIDATES - start))
    for offset in range(CANDIDATES):
        start = second_change + offset
        expectations.append(Expectation(M, stepped, tx, dl, True, start, start, count - start))
    write_case(os.path.join(out, "restart.hex"), M, "restart", config, tx, dl, True, expectations,
               parameters=[first_change, second_change, delayed["delay"], stepped["nco2_step"]])


def case_saturation(M, out):
    # A gain beyond the coefficient range saturates w_0 in both directions. After the block, full-scale
    # transmit samples saturate the basis terms and the estimate, and full-scale downlink samples the subtraction.
    generator = random.Random(808)
    config = config_of(3, 6, 0x0F0F0F, 0x070707, 32, 0xFF00)
    count = stream_length(M, config, 3072)
    tx = []
    for _ in range(count):
        magnitude = generator.uniform(0.5, 1.0) * 0.2 * 32767
        angle = generator.uniform(0.0, 2 * math.pi)
        tx.append((round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle))))
    silent = model.Canceller(M, config).run(tx, [(0, 0)] * count, True, block_starts=[])
    dl = []
    for n in range(count):
        br, bi = silent.b(n)[0]
        dl.append((model.sat(5 * br + 5 * bi + generator.randint(-40, 40), 16),
                   model.sat(5 * bi - 5 * br + generator.randint(-40, 40), 16)))
    block_end = config["delay"] + M + 32
    for n in range(block_end + 8, count):
        if n % 5 == 0:
            dl[n] = (32767, -32768)
        elif n % 7 == 0:
            dl[n] = (-32768, 32767)
        if n % 11 == 0:
            tx[n] = ((32767, 32767), (-32768, 32767), (-32768, -32768), (32767, -32768))[(n // 11) % 4]
    expectation = Expectation(M, config, tx, dl, True, 0, 0, count)
    saturated = sum(1 for w in expectation.coeffs for part in w if abs(part) >= (1 << 17) - 1)
    if saturated < 2:
        raise ValueError("saturation case does not saturate its coefficients")
    write_case(os.path.join(out, "saturation.hex"), M, "saturation", config, tx, dl, True, [expectation])


# ODD BLOCK
def case_odd_block(M, out):
    # An odd block length at M = 2 gives an even number of rows, so the last row sits in the second half of the
    # row memory.
    generator = random.Random(1111)
    config = config_of(3, 8, 0x35A7C1, 0x1C2D3E, 33, 0xFF00)
    count = stream_length(M, config, 1024)
    tx = transmit_stream(generator, count)
    dl = downlink_stream(M, config, tx, True, generator, 24)
    expectation = Expectation(M, config, tx, dl, True, 0, 0, count)
    if expectation.block_len != 33:
        raise ValueError("odd block is not 33 samples long")
    write_case(os.path.join(out, "odd_block.hex"), M, "odd_block", config, tx, dl, True, [expectation])


CASES = {
    "workload": case_workload,
    "phases": case_phases,
    "short_block": case_short_block,
    "odd_block": case_odd_block,
    "long_block": case_long_block,
    "forget_ends": case_forget_ends,
    "tx_gap": case_tx_gap,
    "jitter": case_jitter,
    "first_burst": case_first_burst,
    "restart": case_restart,
    "saturation": case_saturation,
}


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("--m", type=int, default=3)
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("cases", nargs="*")
    options = parser.parse_args(arguments)
    for name in options.cases or CASES:
        CASES[name](options.m, options.out)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
