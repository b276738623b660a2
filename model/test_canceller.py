import math
import random
from fractions import Fraction

import pytest

import canceller as model


def round_half_up(value):
    return math.floor(Fraction(value) + Fraction(1, 2))


def largest_error(first, second):
    return max(max(abs(a[0] - b[0]), abs(a[1] - b[1])) for a, b in zip(first, second, strict=True))


def random_samples(generator, count, amplitude):
    return [(generator.randint(-amplitude, amplitude - 1), generator.randint(-amplitude, amplitude - 1))
            for _ in range(count)]


# ROUNDING AND SATURATION

@pytest.mark.parametrize("value, expected", [
    (0, 0),
    ((1 << 14) - 1, 0),
    (1 << 14, 1),
    (-(1 << 14), 0),
    (-(1 << 14) - 1, -1),
    ((3 << 14), 2),
    (-(3 << 14), -1),
    ((32767 << 15) + (1 << 14) - 1, 32767),
    ((32767 << 15) + (1 << 14), 32767),
    (1 << 40, 32767),
    (-(32768 << 15), -32768),
    (-(32768 << 15) - (1 << 14), -32768),
    (-(32768 << 15) - (1 << 14) - 1, -32768),
    (-(1 << 40), -32768),
])
def test_r16_edges(value, expected):
    assert model.r16(value) == expected


def test_r16_matches_round_half_up():
    generator = random.Random(11)
    for _ in range(2000):
        value = generator.randint(-(1 << 31), 1 << 31)
        expected = max(-32768, min(32767, round_half_up(Fraction(value, 1 << 15))))
        assert model.r16(value) == expected


@pytest.mark.parametrize("bits", [16, 18, 24])
def test_sat_edges(bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    assert model.sat(high, bits) == high
    assert model.sat(high + 1, bits) == high
    assert model.sat(low, bits) == low
    assert model.sat(low - 1, bits) == low
    assert model.sat(0, bits) == 0


def test_round_shift_and_rnd24():
    assert model.round_shift(5, 1, 8) == 3
    assert model.round_shift(-5, 1, 8) == -2
    assert model.round_shift(1000, 0, 8) == 127
    assert model.rnd24(1 << 15) == 1
    assert model.rnd24((1 << 15) - 1) == 0
    assert model.rnd24(-(1 << 15)) == 0
    assert model.rnd24(((1 << 23) - 1) << 16) == (1 << 23) - 1
    assert model.rnd24((((1 << 23) - 1) << 16) + (1 << 15)) == (1 << 23) - 1
    assert model.rnd24(-(1 << 39) - (1 << 15) - 1) == -(1 << 23)


# SQUARE ROOT AND DIVISION

def test_rounded_sqrt_small():
    for value in range(0, 20000):
        root = model.rounded_sqrt(value)
        assert (2 * root - 1) ** 2 <= 4 * value < (2 * root + 1) ** 2 or (root == 0 and value == 0)


def test_rounded_sqrt_large():
    generator = random.Random(12)
    for _ in range(2000):
        value = generator.randint(0, 1 << 50)
        root = model.rounded_sqrt(value)
        assert (2 * root - 1) ** 2 <= 4 * value < (2 * root + 1) ** 2


@pytest.mark.parametrize("numerator, denominator, expected", [
    (3, 2, 2),
    (-3, 2, -1),
    (5, 2, 3),
    (-5, 2, -2),
    (1, 3, 0),
    (2, 3, 1),
    (-1, 3, 0),
    (-2, 3, -1),
    (0, 7, 0),
])
def test_round_divide_edges(numerator, denominator, expected):
    assert model.round_divide(numerator, denominator) == expected


def test_round_divide_matches_round_half_up():
    generator = random.Random(13)
    for _ in range(5000):
        numerator = generator.randint(-(1 << 49), 1 << 49)
        denominator = generator.randint(1, 1 << 23)
        assert model.round_divide(numerator, denominator) == round_half_up(Fraction(numerator, denominator))


# NCO

def test_nco_table_formula():
    table = model.nco_table()
    assert len(table) == 256
    assert table[0] == 101
    assert table[255] == 32767
    assert all(first < second for first, second in zip(table, table[1:]))
    for k, value in enumerate(table):
        exact = 32767 * math.sin((math.pi / 2) * (k + 0.5) / 256)
        assert abs(exact - math.floor(exact) - 0.5) > 1e-6
        assert value == math.floor(exact + 0.5)


def test_nco_symmetry():
    for index in range(1024):
        phase = index << 14
        cosine, sine = model.nco(phase)
        mirror = ((511 - index) % 1024) << 14
        half_turn = ((index + 512) % 1024) << 14
        quarter = ((index + 256) % 1024) << 14
        assert model.nco(mirror)[1] == sine
        assert model.nco(half_turn) == (-cosine, -sine)
        assert model.nco(quarter)[1] == cosine
        assert abs(math.hypot(cosine, sine) - 32767) < 2
        assert model.nco(phase + (1 << 14) - 1) == (cosine, sine)


def test_nco_phase_starts_at_sample_four():
    assert model.nco_phase(4, 0x123456) == 0
    assert model.nco_phase(5, 0x123456) == 0x123456
    assert model.nco_phase(3, 1) == (1 << 24) - 1


# BASIS AND FILTER

def test_basis_against_floating_point():
    generator = random.Random(14)
    for _ in range(300):
        x = (generator.randint(-32768, 32767), generator.randint(-32768, 32767))
        if abs(complex(*x)) > 30000:
            continue
        phase2 = generator.randrange(1 << 24)
        phase3 = generator.randrange(1 << 24)
        value = complex(*x) / 32768
        power = abs(value) ** 2
        rotation2 = complex(*model.nco(phase2)) / 32768
        rotation3 = complex(*model.nco(phase3)) / 32768
        expected = [value ** 2 * power ** t * rotation2 for t in range(3)]
        expected += [value ** 3 * power ** t * rotation3 for t in range(3)]
        for term, reference in zip(model.basis(x, phase2, phase3), expected):
            assert abs(term[0] - reference.real * 32768) <= 4
            assert abs(term[1] - reference.imag * 32768) <= 4


def test_basis_saturates_power():
    terms = model.basis((-32768, -32768), 0, 0)
    assert all(-32768 <= part <= 32767 for term in terms for part in term)
    assert model.basis((0, 0), 123, 456) == [(0, 0)] * 6


def test_estimate_rounds_sum():
    assert model.estimate([(32768, 0)], [(1000, -2000)]) == (1000, -2000)
    assert model.estimate([(1, 0)], [(1 << 14, 0)]) == (1, 0)
    assert model.estimate([(1, 0), (-1, 0)], [(1 << 14, 0), (1, 0)]) == (0, 0)
    assert model.estimate([(0, 32768)], [(100, 0)]) == (0, 100)
    assert model.estimate([(131071, 131071)], [(32767, 32767)]) == (0, 32767)


# SOLVER

@pytest.mark.parametrize("taps, rows", [(2, 128), (3, 256)])
def test_solver_recovers_coefficients(taps, rows):
    generator = random.Random(15 + taps)
    solver = model.Solver(taps)
    truth = random_samples(generator, solver.N, 8000)
    for _ in range(rows):
        u = random_samples(generator, solver.N, 16384)
        solver.fold_row(u, model.estimate(truth, u), 0xFFF0)
    assert not solver.diag_low()
    assert largest_error(solver.back_substitute(), truth) <= 6


def test_solver_clear_and_forgetting():
    solver = model.Solver(2)
    assert solver.R[0][0] == (2048, 0)
    assert solver.R[0][1] == (0, 0)
    assert solver.z[0] == (0, 0)
    solver.fold_row([(0, 0)] * solver.N, (0, 0), 0x8000)
    assert all(solver.R[i][i] == (1024, 0) for i in range(solver.N))
    solver.clear()
    assert all(solver.R[i][i] == (2048, 0) for i in range(solver.N))


def test_solver_single_row_rotation():
    solver = model.Solver(2)
    u = [(0, 0)] * solver.N
    u[0] = (3 * 2048 // 4, 2048)
    solver.fold_row(u, (0, 0), 0xFFF0)
    a = (0xFFF0 * 2048 + (1 << 15)) >> 16
    assert solver.R[0][0] == (model.rounded_sqrt(a * a + 1536 * 1536 + 2048 * 2048), 0)


def test_low_diagonal_on_silent_transmitter():
    count = 400
    config = {"enable": 1, "adapt": 1, "delay": 5, "block_len": 256, "forget": 0}
    canceller = model.Canceller(3, config)
    generator = random.Random(16)
    dl = random_samples(generator, count, 1000)
    result = canceller.run([(0, 0)] * count, dl, tx_before_dl=True)
    block = result.blocks[0]
    assert block.beta == 0x8000
    assert block.complete
    assert block.low_diagonal
    assert block.coeffs is None
    assert result.solver.diag_low()


@pytest.mark.parametrize("forget, floor, low", [(0xF000, 8, [True, True, True]), (0xFE00, 64, [False, False, False]), (0xFF00, 128, [False, False, False])])
def test_diagonal_decay_floor_on_silence(forget, floor, low):
    # Rounding of beta * R stops the decay at 32768 / (65536 - beta), so silence at FORGET 0xF800 or above never reads low.
    count = 1000
    canceller = model.Canceller(2, {"adapt": 1, "block_len": 256, "forget": forget})
    result = canceller.run([(0, 0)] * count, [(0, 0)] * count, tx_before_dl=False,
                           block_starts=[7, 263, 519])
    assert [block.low_diagonal for block in result.blocks] == low
    expected = None if low[0] else [(0, 0)] * 12
    assert result.blocks[0].coeffs == expected
    for _ in range(2000):
        result.solver.fold_row([(0, 0)] * 12, (0, 0), forget)
    assert all(result.solver.R[i][i] == (floor, 0) for i in range(12))


# REGISTER CLAMPS

@pytest.mark.parametrize("value, expected", [
    (0, 0x8000), (0x7FFF, 0x8000), (0x8000, 0x8000), (0x9000, 0x9000),
    (0xFFF0, 0xFFF0), (0xFFF1, 0xFFF0), (0xFFFF, 0xFFF0), (0x1FFFF, 0xFFF0),
])
def test_forget_clamp(value, expected):
    assert model.clamp_forget(value) == expected


def test_forget_clamp_reaches_block():
    count = 200
    canceller = model.Canceller(2, {"adapt": 1, "block_len": 32, "forget": 0xFFFF})
    result = canceller.run([(100, 0)] * count, [(0, 0)] * count, tx_before_dl=True)
    assert result.blocks[0].beta == 0xFFF0


@pytest.mark.parametrize("value, expected", [(0, 5), (4, 5), (5, 5), (200, 200), (255, 255), (0x105, 5)])
def test_delay_clamp(value, expected):
    assert model.clamp_delay(value) == expected


@pytest.mark.parametrize("value, expected", [(0, 32), (31, 32), (32, 32), (100, 100), (256, 256), (511, 256)])
def test_block_len_clamp(value, expected):
    assert model.clamp_block_len(value) == expected


# EPOCH MODEL

@pytest.mark.parametrize("tx_before_dl, shift", [(True, 7), (False, 8)])
def test_alignment(tx_before_dl, shift):
    count = 40
    tx = [(n + 1, -n - 1) for n in range(count)]
    canceller = model.Canceller(3, {"delay": 8})
    result = canceller.run(tx, [(0, 0)] * count, tx_before_dl)
    assert result.F == 11
    for n in range(count):
        assert result.a[n] == (tx[n - shift] if n >= shift else (0, 0))


def test_fill_and_enable():
    canceller, tx, dl, truth = model.synthetic_case(3, 32)
    result = canceller.run(tx, dl, tx_before_dl=True, block_starts=[])
    clean = result.clean_with(truth)
    assert clean[:result.F] == dl[:result.F]
    assert clean[result.F:] == [(0, 0)] * (result.count - result.F)

    disabled = model.Canceller(3, {"enable": 0, "delay": 9})
    assert disabled.run(tx, dl, tx_before_dl=True).clean_with(truth) == dl


def test_swaps_select_bank():
    canceller, tx, dl, truth = model.synthetic_case(3, 32)
    result = canceller.run(tx, dl, tx_before_dl=True, block_starts=[])
    swap = result.F + 20
    clean = result.clean_with_swaps([(swap, truth)])
    assert clean[:swap] == dl[:swap]
    assert clean[swap:] == [(0, 0)] * (result.count - swap)


def test_clean_saturates():
    canceller = model.Canceller(2, {"enable": 1, "delay": 5})
    count = 20
    result = canceller.run([(30000, 0)] * count, [(-32768, 32767)] * count, tx_before_dl=True)
    coeffs = [(131071, 0)] * result.N
    clean = result.clean_with(coeffs)
    y = result.estimate_at(result.F, coeffs)
    assert y[0] == 32767
    assert clean[result.F] == (-32768, 32767 - y[1])


@pytest.mark.parametrize("block_len", [32, 64])
def test_first_block_cancels(block_len):
    canceller, tx, dl, truth = model.synthetic_case(3, block_len)
    result = canceller.run(tx, dl, tx_before_dl=True)
    block = result.blocks[0]
    assert block.start == result.F
    assert len(block.rows) == block_len - 2
    assert block.coeffs is not None
    settled = block.start + block.length
    before = model.power_db(result.clean_with(None)[settled:])
    residual = model.power_db(result.clean_with(block.coeffs)[settled:])
    assert before - residual > 30


# DELAY LINE WRITE SIDE

BASE_EDGE = 400


def stream(lead, count, jitter=None, silent=()):
    """Transmit sample k nominally lead edges before downlink strobe k; jitter[k] > 0 is late."""
    jitter = jitter or {}
    tx_edges = {}
    for k in range(count):
        if k not in silent:
            tx_edges[BASE_EDGE + model.SLOT_CYCLES * k - lead + jitter.get(k, 0)] = k
    dl_edges = [BASE_EDGE + model.SLOT_CYCLES * n for n in range(count)]
    return tx_edges, dl_edges


def misaligned(lead, count, delay, release, jitter=None, silent=(), ready_edge=None):
    """Reads that do not take the transmit sample of their own index (a silent index reads as a zero)."""
    tx_edges, dl_edges = stream(lead, count, jitter, silent)
    if ready_edge is None:
        ready_edge = min(tx_edges) - 5
    reads = model.delay_line_reads(tx_edges, dl_edges, delay, release, ready_edge)
    shift = delay - 1 if lead >= 1 else delay
    wrong = []
    for n, edge in enumerate(dl_edges):
        index = n + model.LEAD - shift
        if index < 1 or index >= count - 1:
            continue
        expected = model.ZERO if index in silent else index
        if reads[edge] != expected:
            wrong.append((n, expected, reads[edge]))
    return wrong


@pytest.mark.parametrize("release", ["1.0", "1.1", "2.2"])
@pytest.mark.parametrize("delay", [5, 9])
def test_steady_stream_aligned_at_every_phase(release, delay):
    for lead in range(model.SLOT_CYCLES):
        assert misaligned(lead, 40, delay, release) == []


@pytest.mark.parametrize("release", ["1.1", "2.2"])
@pytest.mark.parametrize("delay", [5, 6, 9, 12])
def test_jitter_aligned_after_eco(release, delay):
    generator = random.Random(delay)
    release_1_0_misses = 0
    for lead in range(1, model.SLOT_CYCLES):
        for _ in range(20):
            jitter = {k: generator.choice((-1, 0, 1)) for k in range(1, 50)}
            assert misaligned(lead, 50, delay, release, jitter) == [], (lead, jitter)
            release_1_0_misses += bool(misaligned(lead, 50, delay, "1.0", jitter))
    assert release_1_0_misses > 0


@pytest.mark.parametrize("release", ["1.1", "2.2"])
@pytest.mark.parametrize("delay", [5, 9])
def test_late_samples_aligned_at_phase_zero(release, delay):
    generator = random.Random(delay)
    for _ in range(40):
        jitter = {k: generator.choice((0, 1)) for k in range(1, 50)}
        assert misaligned(0, 50, delay, release, jitter) == [], jitter


@pytest.mark.parametrize("release", ["1.1", "2.2"])
def test_early_then_late(release):
    # Gaps of 17 and 20 cycles: the zero timed from the early sample comes two cycles before the late one
    jitter = {10: -1, 11: 1}
    assert misaligned(5, 40, 9, release, jitter) == []
    assert misaligned(5, 40, 9, "1.0", jitter) != []


@pytest.mark.parametrize("delay", [6, 9, 12])
def test_late_sample_heals_by_itself_in_release_1_0(delay):
    wrong = misaligned(5, 60, delay, "1.0", {20: 1})
    assert len(wrong) == delay - 5
    assert [read for _, _, read in wrong[:-1]] == [expected + 1 for _, expected, _ in wrong[:-1]]
    assert wrong[-1][2] == model.ZERO
    assert misaligned(5, 60, delay, "1.1", {20: 1}) == []


@pytest.mark.parametrize("release", ["1.1", "2.2"])
@pytest.mark.parametrize("lead", range(1, 18))
def test_late_at_burst_end_and_resumption(release, lead):
    silent = range(20, 32)
    jitter = {19: 1, 32: 1, 33: -1}
    assert misaligned(lead, 50, 9, release, jitter, silent) == []
    assert misaligned(lead, 50, 9, "1.0", jitter, silent) != []


@pytest.mark.parametrize("release", ["1.1", "2.2"])
def test_late_sample_behind_a_buffered_zero(release):
    # At a lead of 17 cycles every write meets the read of the strobe before, so the zero waits in the buffer
    for k in (10, 20, 21):
        assert misaligned(17, 40, 9, release, {k: 1}) == []


@pytest.mark.parametrize("release", ["1.1", "2.2"])
def test_phase_zero_takes_no_early_sample(release):
    assert misaligned(0, 40, 9, release, {12: -1}) != []
    assert misaligned(0, 40, 9, release, {12: 1, 20: 1, 21: 1}) == []


def test_burst_absorbed_by_an_idle_zero():
    # A first sample two cycles after an idle zero off its grid replaces that zero, so the stream counts two
    # cycles early and a later late sample lands three cycles after a zero
    tx_edges, _ = stream(8, 40)
    first = min(tx_edges)
    assert misaligned(8, 40, 9, "1.1", {12: 1}, ready_edge=first - 2 - model.SLOT_CYCLES) != []
    assert misaligned(8, 40, 9, "1.1", {12: 1}, ready_edge=first - 5) == []
    assert misaligned(8, 40, 9, "2.2", {12: 1}, ready_edge=first - 2 - model.SLOT_CYCLES) == []


# FIRST BURST AFTER THE LOAD

BURST_EDGE = 100
BURST_STROBES = 24
BURST_DELAYS = [5, 6, 9, 12]


def first_burst_cases(delay):
    """Offset of the first sample from the load's zero grid, zeros before it, transmit phase and jitter of each
    case at this DELAY: every sample after the first one cycle either way, none early at phase 0."""
    generator = random.Random(delay)
    for offset in range(model.SLOT_CYCLES):
        for zeros in (1, 3):
            for lead in range(model.SLOT_CYCLES):
                choices = (-1, 0, 1) if lead else (0, 1)
                for _ in range(8):
                    jitter = {k: generator.choice(choices) for k in range(1, BURST_STROBES + 2)}
                    yield offset, zeros, lead, jitter


def first_burst_misreads(offset, zeros, lead, delay, jitter, release):
    """Every read that does not take what its slot should hold: the transmit sample of its index, a zero for the
    slots of the zeros before the first sample, and nothing before those."""
    tx_edges = {BURST_EDGE + model.SLOT_CYCLES * k - lead + jitter.get(k, 0): k for k in range(BURST_STROBES + 2)}
    dl_edges = [BURST_EDGE + model.SLOT_CYCLES * n for n in range(BURST_STROBES)]
    # At offset 0 the first sample takes the place of a zero
    ready_edge = BURST_EDGE - lead - model.SLOT_CYCLES * zeros - (offset or model.SLOT_CYCLES)
    reads = model.delay_line_reads(tx_edges, dl_edges, delay, release, ready_edge)
    shift = delay - 1 if lead >= 1 else delay
    wrong = []
    for n, edge in enumerate(dl_edges):
        index = n + model.LEAD - shift
        if index >= 0:
            expected = index
        elif index >= -zeros:
            expected = model.ZERO
        else:
            expected = None
        if reads[edge] != expected:
            wrong.append((n, expected, reads[edge]))
    return wrong


@pytest.mark.parametrize("delay", BURST_DELAYS)
def test_first_burst_aligned_at_every_offset(delay):
    for offset, zeros, lead, jitter in first_burst_cases(delay):
        assert first_burst_misreads(offset, zeros, lead, delay, jitter, "2.2") == [], (offset, zeros, lead, jitter)


def test_first_burst_misaligned_in_release_1_1():
    # A case counts when a read of a transmit sample misses; the zeros' slots are left out
    cases = {}
    for delay in BURST_DELAYS:
        for offset, zeros, lead, jitter in first_burst_cases(delay):
            wrong = first_burst_misreads(offset, zeros, lead, delay, jitter, "1.1")
            if any(expected not in (model.ZERO, None) for _, expected, _ in wrong):
                cases[offset] = cases.get(offset, 0) + 1
    assert cases == {1: 64, 2: 898}


def test_known_limit_resumption_on_a_new_grid_is_absorbed():
    """Known limit, as in release 1.1: a burst that resumes on a new grid two cycles after a zero of the old one
    replaces that zero and keeps the old grid, so its first late sample lands three cycles after a zero and goes
    in as an extra write."""
    silent = range(20, 32)
    dl_edges = [BASE_EDGE + model.SLOT_CYCLES * n for n in range(49)]

    def reads(release, late):
        tx_edges = {}
        for k in range(50):
            if k not in silent:
                lead = 8 if k < silent.start else 6
                tx_edges[BASE_EDGE + model.SLOT_CYCLES * k - lead + (1 if k == late else 0)] = k
        return model.delay_line_reads(tx_edges, dl_edges, 9, release, min(tx_edges) - 5)

    def misread(found):
        wrong = []
        for n, edge in enumerate(dl_edges):
            index = n + model.LEAD - 8
            expected = None if index < 0 else model.ZERO if index in silent else index
            if found[edge] != expected:
                wrong.append((index, found[edge]))
        return wrong

    assert misread(reads("2.2", None)) == []
    wrong = misread(reads("2.2", 40))
    assert wrong == [(36, 37), (37, 38), (38, 39), (39, model.ZERO)]
    assert reads("2.2", 40) == reads("1.1", 40)
