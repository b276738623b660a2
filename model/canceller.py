import argparse
import math
import random
import sys

SAMPLE_BITS = 16
COEFF_BITS = 18
FACTOR_BITS = 24
TERMS = 6
LEAD = 4

PHASE_BITS = 24
TABLE_SIZE = 256
TABLE_AMPLITUDE = 32767


# ARITHMETIC HELPERS

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_shift(value, shift, bits):
    """Shift right by shift with round half up (floor of v + 1/2), then saturate to bits."""
    if shift > 0:
        value = (value + (1 << (shift - 1))) >> shift
    return sat(value, bits)


def r16(value):
    return round_shift(value, 15, SAMPLE_BITS)


def rnd24(value):
    return round_shift(value, 16, FACTOR_BITS)


def round_divide(numerator, denominator):
    """floor(n / d + 1/2) for d > 0, computed as floor((2n + d) / 2d)."""
    return (2 * numerator + denominator) // (2 * denominator)


def rounded_sqrt(value):
    """Square root rounded half up, (isqrt(4v) + 1) >> 1."""
    return (math.isqrt(4 * value) + 1) >> 1


# NCO

def nco_table():
    return [math.floor(TABLE_AMPLITUDE * math.sin((math.pi / 2) * (k + 0.5) / TABLE_SIZE) + 0.5)
            for k in range(TABLE_SIZE)]


_TABLE = nco_table()


def _sine(index):
    quadrant = index >> 8
    k = index & 255
    if quadrant == 0:
        return _TABLE[k]
    if quadrant == 1:
        return _TABLE[255 - k]
    if quadrant == 2:
        return -_TABLE[k]
    return -_TABLE[255 - k]


def nco(phase):
    index = (phase >> 14) & 1023
    return _sine((index + 256) & 1023), _sine(index)


def nco_phase(n, step):
    """Phase of sample n in the current epoch, zero at the first computed sample n = 4."""
    return ((n - LEAD) * step) % (1 << PHASE_BITS)


# BASIS

def _multiply(first, second):
    return (r16(first[0] * second[0] - first[1] * second[1]),
            r16(first[0] * second[1] + first[1] * second[0]))


def _scale(term, power):
    return r16(term[0] * power), r16(term[1] * power)


def _mix(term, cosine, sine):
    return (r16(term[0] * cosine - term[1] * sine),
            r16(term[0] * sine + term[1] * cosine))


def basis(x, phase2, phase3):
    xr, xi = x
    power = r16(xr * xr + xi * xi)
    square = (r16(xr * xr - xi * xi), r16(2 * xr * xi))
    cube = _multiply(square, x)

    terms = [square]
    terms.append(_scale(terms[0], power))
    terms.append(_scale(terms[1], power))
    terms.append(cube)
    terms.append(_scale(terms[3], power))
    terms.append(_scale(terms[4], power))

    cos2, sin2 = nco(phase2)
    cos3, sin3 = nco(phase3)
    return ([_mix(term, cos2, sin2) for term in terms[:3]]
            + [_mix(term, cos3, sin3) for term in terms[3:]])


# FILTER

def estimate(coeffs, u):
    total_real = 0
    total_imag = 0
    for (wr, wi), (ur, ui) in zip(coeffs, u, strict=True):
        total_real += wr * ur - wi * ui
        total_imag += wr * ui + wi * ur
    return r16(total_real), r16(total_imag)


# SOLVER

DELTA = 2048
LOW_DIAGONAL = 16
UNITY = 1 << 16


class Solver:
    """Square-root block RLS on the augmented factor [R z].

    R[i][j] holds the complex element (I, Q) for j >= i, with a real diagonal.
    z[i] is the cross-correlation column.
    """

    def __init__(self, M):
        self.M = M
        self.N = TERMS * M
        self.clear()

    def clear(self):
        self.R = [[(DELTA if i == j else 0, 0) for j in range(self.N)] for i in range(self.N)]
        self.z = [(0, 0)] * self.N

    def fold_row(self, u, d, beta):
        size = self.N
        row = list(u) + [d]
        if len(row) != size + 1:
            raise ValueError(f"row has {len(u)} elements, expected {size}")
        for i in range(size):
            a = (beta * self.R[i][i][0] + (1 << 15)) >> 16
            uir, uii = row[i]
            r = min(rounded_sqrt(a * a + uir * uir + uii * uii), (1 << 23) - 1)
            if r == 0:
                c = UNITY
                sr = 0
                si = 0
            else:
                c = sat(round_divide(a * UNITY, r), COEFF_BITS)
                sr = sat(round_divide(uir * UNITY, r), COEFF_BITS)
                si = sat(round_divide(uii * UNITY, r), COEFF_BITS)
            cb = (c * beta + (1 << 15)) >> 16
            sbr = (sr * beta + (1 << 15)) >> 16
            sbi = (si * beta + (1 << 15)) >> 16

            self.R[i][i] = (r, 0)
            row[i] = (0, 0)

            for j in range(i + 1, size + 1):
                Rr, Ri = self.R[i][j] if j < size else self.z[i]
                ur, ui = row[j]
                rotated = (rnd24(cb * Rr + sr * ur + si * ui),
                           rnd24(cb * Ri + sr * ui - si * ur))
                row[j] = (rnd24(c * ur - (sbr * Rr - sbi * Ri)),
                          rnd24(c * ui - (sbr * Ri + sbi * Rr)))
                if j < size:
                    self.R[i][j] = rotated
                else:
                    self.z[i] = rotated

    def diag_low(self):
        return any(self.R[i][i][0] < LOW_DIAGONAL for i in range(self.N))

    def back_substitute(self):
        if self.diag_low():
            raise ValueError("diagonal below threshold, no coefficients")
        weights = [(0, 0)] * self.N
        for i in range(self.N - 1, -1, -1):
            acc_real = self.z[i][0] << 15
            acc_imag = self.z[i][1] << 15
            for j in range(i + 1, self.N):
                Rr, Ri = self.R[i][j]
                wr, wi = weights[j]
                acc_real -= Rr * wr - Ri * wi
                acc_imag -= Rr * wi + Ri * wr
            diagonal = self.R[i][i][0]
            weights[i] = (sat(round_divide(acc_real, diagonal), COEFF_BITS),
                          sat(round_divide(acc_imag, diagonal), COEFF_BITS))
        return weights


# REGISTERS

def clamp_delay(value):
    return max(value & 0xFF, 5)


def clamp_block_len(value):
    return min(max(value & 0x1FF, 32), 256)


def clamp_forget(value):
    return min(max(value & 0xFFFF, 0x8000), 0xFFF0)


def to_word(sample):
    return ((sample[0] & 0xFFFF) << 16) | (sample[1] & 0xFFFF)


def from_word(word):
    def signed(half):
        return half - 0x10000 if half & 0x8000 else half
    return signed((word >> 16) & 0xFFFF), signed(word & 0xFFFF)


# EPOCH MODEL

class Block:
    """One captured block: rows (u, d), the beta used and the solver outcome.

    coeffs is None when the block ended on a low diagonal or when the streams
    end before its last row (complete is then False and nothing was folded).
    """

    def __init__(self, start, length, beta):
        self.start = start
        self.length = length
        self.beta = beta
        self.rows = []
        self.coeffs = None
        self.low_diagonal = False
        self.complete = False


class Result:
    def __init__(self, canceller, tx, dl, tx_before_dl):
        self.M = canceller.M
        self.N = canceller.N
        self.enable = canceller.enable
        self.delay = canceller.delay
        self.F = canceller.delay + canceller.M
        self.dl = [tuple(sample) for sample in dl]
        self.count = len(self.dl)

        shift = self.delay - 1 if tx_before_dl else self.delay
        self.a = []
        for n in range(self.count):
            index = n - shift
            self.a.append(tuple(tx[index]) if 0 <= index < len(tx) else (0, 0))

        self._basis = [basis(self.a[n],
                             nco_phase(n, canceller.nco2_step),
                             nco_phase(n, canceller.nco3_step))
                       for n in range(self.count)]
        self.blocks = []

    def b(self, n):
        return self._basis[n]

    def u(self, n):
        """Regressor of sample n, element 6k + t = b_t(n - k); samples before 0 give zero."""
        vector = []
        for k in range(self.M):
            if n - k >= 0:
                vector.extend(self._basis[n - k])
            else:
                vector.extend([(0, 0)] * TERMS)
        return vector

    def estimate_at(self, n, coeffs):
        if not self.enable or n < self.F or coeffs is None:
            return (0, 0)
        return estimate(coeffs, self.u(n))

    def _clean(self, n, y):
        d = self.dl[n]
        return sat(d[0] - y[0], SAMPLE_BITS), sat(d[1] - y[1], SAMPLE_BITS)

    def clean_with(self, coeffs):
        return [self._clean(n, self.estimate_at(n, coeffs)) for n in range(self.count)]

    def estimates_with_swaps(self, swaps):
        """Estimates when bank k is active from sample s_k.

        swaps is a list of (s_k, coeffs_k) in increasing s_k. The reset bank
        (zero, pass-through) is active before the first swap.
        """
        estimates = []
        active = None
        pending = sorted(swaps, key=lambda swap: swap[0])
        position = 0
        for n in range(self.count):
            while position < len(pending) and pending[position][0] <= n:
                active = pending[position][1]
                position += 1
            estimates.append(self.estimate_at(n, active))
        return estimates

    def clean_with_swaps(self, swaps):
        return [self._clean(n, y) for n, y in enumerate(self.estimates_with_swaps(swaps))]

    def block_swaps(self, swap_samples):
        """Pair the k-th swap sample with the k-th block that produced coefficients."""
        solved = [block.coeffs for block in self.blocks if block.coeffs is not None]
        if len(swap_samples) > len(solved):
            raise ValueError(f"{len(swap_samples)} swaps but {len(solved)} solved blocks")
        return list(zip(swap_samples, solved))


class Canceller:
    def __init__(self, M, config):
        if not 2 <= M <= 5:
            raise ValueError(f"M = {M} outside 2..5")
        self.M = M
        self.N = TERMS * M
        self.enable = bool(config.get("enable", 0))
        self.adapt = bool(config.get("adapt", 0))
        self.delay = clamp_delay(config.get("delay", 5))
        self.nco2_step = config.get("nco2_step", 0) & 0xFFFFFF
        self.nco3_step = config.get("nco3_step", 0) & 0xFFFFFF
        self.block_len = clamp_block_len(config.get("block_len", 64))
        self.beta = clamp_forget(config.get("forget", 0xFF00))

    def run(self, tx, dl, tx_before_dl, block_starts=None):
        result = Result(self, tx, dl, tx_before_dl)
        if block_starts is None:
            block_starts = [result.F] if self.adapt else []
        if block_starts and not self.adapt:
            raise ValueError("block starts given with adapt off")

        solver = Solver(self.M)
        previous_end = None
        for start in block_starts:
            if start < result.F:
                raise ValueError(f"block start {start} before fill end {result.F}")
            if previous_end is not None and start <= previous_end:
                raise ValueError(f"block start {start} overlaps the block ending at {previous_end}")
            block = Block(start, self.block_len, self.beta)
            previous_end = start + block.length - 1
            result.blocks.append(block)

            for n in range(start + self.M - 1, start + block.length):
                if n >= result.count:
                    break
                block.rows.append((result.u(n), result.dl[n]))
            if previous_end >= result.count:
                break

            block.complete = True
            for u, d in block.rows:
                solver.fold_row(u, d, block.beta)
            block.low_diagonal = solver.diag_low()
            if not block.low_diagonal:
                block.coeffs = solver.back_substitute()

        result.solver = solver
        return result



# DELAY LINE WRITE SIDE
# The sample model pairs each downlink sample with the transmit sample of its own index. This part follows the
# delay line cycle by cycle, with the write buffer and the port registers of the RTL, to give the slot that each
# read takes. Edges are clock edges at the pins; a read serves the estimate of the sample LEAD strobes later.

ZERO = "zero"
SLOT_CYCLES = 18
AFTER_ZERO_1 = 25
AFTER_ZERO_2 = 26
REPLACED_2 = 29
REPLACED_3 = 30


def _next_idle(idle, ready, write_event, tx_valid, replaces, release):
    if not ready:
        return 1
    if release == "1.0":
        return 1 if write_event else (idle + 1) % 32
    if replaces:
        return REPLACED_2 if idle == AFTER_ZERO_1 else REPLACED_3
    if write_event:
        return 1 if tx_valid else AFTER_ZERO_1
    if idle == AFTER_ZERO_1:
        return AFTER_ZERO_2
    if idle in (AFTER_ZERO_2, REPLACED_2):
        return 3
    if idle == REPLACED_3:
        return 4
    return (idle + 1) % 32


def delay_line_reads(tx_edges, dl_edges, delay, release="1.1", ready_edge=0):
    """What each read takes: {dl edge: transmit index, ZERO, or None for a slot never written}.

    tx_edges maps the edge of each tx_valid to its transmit index; dl_edges are accepted strobes, 18 or more
    cycles apart. The configuration counts as loaded from ready_edge on. release "1.0" writes every tx_valid as
    a new sample; "1.1" lets one that comes one or two cycles after a zero replace it; "2.2" does so only once a
    transmit sample has been written since the load.
    """
    if release not in ("1.0", "1.1", "2.2"):
        raise ValueError(f"release {release}")
    strobes = set(dl_edges)
    last = max(list(tx_edges) + list(dl_edges)) + 8
    idle = 1
    head = 0
    head_at_strobe = 0
    write_address = 0
    buffer_valid = False
    buffer_data = None
    ready = False
    tx_started = False
    ram = {}
    request = None
    reads = {}
    for cycle in range(last):
        if request is not None:
            write, address, data = request
            if write:
                ram[address] = data
            else:
                reads[data] = ram.get(address)
        request = None

        tx_valid = cycle in tx_edges
        read_start = (cycle - 1) in strobes
        write_event = ready and (tx_valid or idle == SLOT_CYCLES)
        replaces = (release != "1.0" and ready and tx_valid and idle in (AFTER_ZERO_1, AFTER_ZERO_2)
                    and (tx_started or release == "1.1"))
        buffer_replaces = release != "1.0" and idle in (REPLACED_2, REPLACED_3)
        write_data = tx_edges[cycle] if tx_valid else ZERO

        next_buffer_valid = buffer_valid
        next_buffer_data = buffer_data
        next_write_address = write_address
        if read_start:
            request = (False, (head_at_strobe - (delay - LEAD)) % 256, cycle - 1)
            next_buffer_valid = buffer_valid or write_event
            if write_event:
                next_buffer_data = write_data
        elif buffer_valid or write_event:
            in_place = buffer_replaces if buffer_valid else replaces
            address = (write_address - 1) % 256 if in_place else write_address
            request = (True, address, buffer_data if buffer_valid else write_data)
            if not in_place:
                next_write_address = (write_address + 1) % 256
            next_buffer_valid = buffer_valid and write_event
            if buffer_valid and write_event:
                next_buffer_data = write_data

        head_at_strobe = head
        head = (head + (1 if write_event and not replaces else 0)) % 256
        idle = _next_idle(idle, ready, write_event, tx_valid, replaces, release)
        write_address = next_write_address
        buffer_valid = next_buffer_valid
        buffer_data = next_buffer_data
        tx_started = ready and (tx_started or tx_valid)
        ready = cycle + 1 > ready_edge
    return reads


# SELF-TEST

def synthetic_case(M, block_len, seed=1, count=None):
    """Transmit stream, downlink stream and true coefficients of a clean synthetic fit."""
    generator = random.Random(seed)
    config = {"enable": 1, "adapt": 1, "delay": 9, "nco2_step": 0x1A2B3C, "nco3_step": 0x2F0F0F,
              "block_len": block_len, "forget": 0xFF00}
    canceller = Canceller(M, config)
    if count is None:
        count = canceller.delay + M + 2 * clamp_block_len(block_len) + 64

    tx = []
    for _ in range(count):
        magnitude = generator.uniform(0.3, 0.95) * 32767
        angle = generator.uniform(0.0, 2 * math.pi)
        tx.append((round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle))))

    truth = []
    for _ in range(canceller.N):
        magnitude = generator.uniform(0.01, 0.05) * 32768
        angle = generator.uniform(0.0, 2 * math.pi)
        truth.append((round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle))))

    silent = canceller.run(tx, [(0, 0)] * count, tx_before_dl=True, block_starts=[])
    dl = [estimate(truth, silent.u(n)) for n in range(count)]
    return canceller, tx, dl, truth


def power_db(samples):
    if not samples:
        raise ValueError("no samples")
    energy = sum(i * i + q * q for i, q in samples) / len(samples)
    if energy == 0:
        return -math.inf
    return 10 * math.log10(energy / (32768.0 * 32768.0))


def selftest(M, block_lengths):
    for block_len in block_lengths:
        canceller, tx, dl, _ = synthetic_case(M, block_len)
        result = canceller.run(tx, dl, tx_before_dl=True)
        block = result.blocks[0]
        if block.coeffs is None:
            print(f"M={M} L={block.length} no coefficients (low diagonal {block.low_diagonal})")
            return 1

        settled = block.start + block.length
        before = power_db(result.clean_with(None)[settled:])
        after = power_db(result.clean_with(block.coeffs)[settled:])
        rows = len(block.rows)
        cycles = result.N * 50 + result.N * (result.N + 3) // 2

        print(f"M={M} L={block.length} rows={rows} beta=0x{block.beta:04X}")
        print(f"  residual before {before:.1f} dBFS after {after:.1f} dBFS cancellation {before - after:.1f} dB")
        print(f"  solver about {cycles} cycles per row, {cycles * rows} per block ({cycles * rows / 18:.0f} sample periods)")
    return 0


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--taps", type=int, default=3)
    parser.add_argument("--block-len", type=int, action="append")
    options = parser.parse_args(arguments)
    if not options.selftest:
        parser.print_usage()
        return 2
    return selftest(options.taps, options.block_len or [32, 64])


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
