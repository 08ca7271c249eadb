import math
import os
import random
import sys
from decimal import Decimal, getcontext
from fractions import Fraction

import numpy as np
import pytest

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPO, 'model'))

import abe_model as model  # noqa: E402
import abe_numerics as num  # noqa: E402

CASES = os.path.join(REPO, 'tests', 'cases')


def fp32_value(a):
    """Exact value of a normal or zero FP32 pattern, denormals as zero."""
    e = (a >> 23) & 0xFF
    if e == 0:
        return Fraction(0)
    value = Fraction((a & 0x7FFFFF) | 0x800000) * Fraction(2) ** (e - 150)
    return -value if a >> 31 else value


def random_normal_fp32(rng, low=1, high=254):
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def random_normal_bf16(rng, low=1, high=254):
    return (rng.getrandbits(1) << 15) | (rng.randint(low, high) << 7) | rng.getrandbits(7)


def canonical(a):
    return num.FP32_QNAN if num.is_nan(a) else a


# EXP2 TABLE

def test_exp2_table_entries():
    getcontext().prec = 50
    assert len(num.EXP2_TABLE) == 64
    for k, entry in enumerate(num.EXP2_TABLE):
        assert entry == round(2 ** (k / 64) * 2 ** 23)
        exact = Decimal(2) ** (Decimal(k) / 64) * 2 ** 23
        assert entry == int(exact.to_integral_value(rounding='ROUND_HALF_EVEN'))
        assert 2 ** 23 <= entry < 2 ** 24


def test_exp2_significand_below_two():
    for t in num.EXP2_TABLE:
        w = (1023 * num.EXP2_LN2) >> 16
        assert t + ((t * w) >> 16) < 2 ** 24


# FADD AND FMUL AGAINST NUMPY

def numpy_reference(a, b, operation):
    fa = np.array(a, dtype=np.uint32).view(np.float32)
    fb = np.array(b, dtype=np.uint32).view(np.float32)
    with np.errstate(all='ignore'):
        result = operation(fa, fb)
    return [int(x) for x in result.view(np.uint32)]


def outside_ftz_range(a):
    # numpy keeps denormals, so skip results near or below 2^-126
    e = (a >> 23) & 0xFF
    return e >= 2


@pytest.mark.parametrize('band', [(1, 254), (120, 135), (125, 129)])
def test_fadd_matches_numpy_on_normals(band):
    rng = random.Random(11 + band[0])
    a = [random_normal_fp32(rng, *band) for _ in range(40000)]
    b = [random_normal_fp32(rng, *band) for _ in range(40000)]
    reference = numpy_reference(a, b, np.add)
    checked = 0
    for x, y, expected in zip(a, b, reference):
        if (expected & 0x7FFFFFFF) and not outside_ftz_range(expected):
            continue
        assert num.fadd(x, y) == canonical(expected), (hex(x), hex(y))
        assert num.fsub(x, y ^ 0x80000000) == canonical(expected)
        checked += 1
    assert checked > 30000


@pytest.mark.parametrize('band', [(1, 254), (64, 190), (120, 135)])
def test_fmul_matches_numpy_on_normals(band):
    rng = random.Random(21 + band[0])
    a = [random_normal_fp32(rng, *band) for _ in range(40000)]
    b = [random_normal_fp32(rng, *band) for _ in range(40000)]
    reference = numpy_reference(a, b, np.multiply)
    checked = 0
    for x, y, expected in zip(a, b, reference):
        if not outside_ftz_range(expected):
            continue
        assert num.fmul(x, y) == canonical(expected), (hex(x), hex(y))
        checked += 1
    assert checked > 20000


def test_fadd_exact_rounding_near_cancellation():
    rng = random.Random(5)
    for _ in range(20000):
        x = random_normal_fp32(rng, 100, 110)
        y = ((x ^ 0x80000000) & ~0xFF) | rng.getrandbits(8)
        result = num.fadd(x, y)
        exact = fp32_value(x) + fp32_value(y)
        assert fp32_value(result) == exact
        if exact == 0:
            assert result == 0


# SPECIAL CASES

NAN_PAYLOAD = 0x7F800123
NEG_NAN = 0xFFC00001
DENORMAL = 0x00000123
NEG_DENORMAL = 0x80400000
MIN_NORMAL = 0x00800000
MAX_NORMAL = 0x7F7FFFFF
ONE = 0x3F800000


@pytest.mark.parametrize('a, b, expected', [
    (num.FP32_PINF, num.FP32_NINF, num.FP32_QNAN),
    (num.FP32_NINF, num.FP32_PINF, num.FP32_QNAN),
    (num.FP32_PINF, num.FP32_PINF, num.FP32_PINF),
    (num.FP32_NINF, ONE, num.FP32_NINF),
    (NAN_PAYLOAD, ONE, num.FP32_QNAN),
    (ONE, NEG_NAN, num.FP32_QNAN),
    (NAN_PAYLOAD, num.FP32_PINF, num.FP32_QNAN),
    (0x80000000, 0x80000000, 0x80000000),
    (0x80000000, 0x00000000, 0x00000000),
    (0x00000000, 0x80000000, 0x00000000),
    (ONE, ONE | 0x80000000, 0x00000000),
    (0xC0490FDB, 0x40490FDB, 0x00000000),
    (DENORMAL, DENORMAL, 0x00000000),
    (NEG_DENORMAL, NEG_DENORMAL, 0x80000000),
    (NEG_DENORMAL, 0x80000000, 0x80000000),
    (NEG_DENORMAL, 0x00000000, 0x00000000),
    (DENORMAL, ONE, ONE),
    (NEG_DENORMAL, MIN_NORMAL, MIN_NORMAL),
    (0x00C00000, 0x80800000, 0x00000000),       # 1.5 - 1.0 times 2^-126 flushes to +0
    (0x80C00000, 0x00800000, 0x80000000),       # and its negative to -0
    (0x00800001, 0x80800000, 0x00000000),
    (MAX_NORMAL, MAX_NORMAL, num.FP32_PINF),
    (MAX_NORMAL, 0x73000000, num.FP32_PINF),    # tie at 2^128 rounds to even, up
    (MAX_NORMAL, 0x72FFFFFF, MAX_NORMAL),
    (0xFF7FFFFF, 0xF3000000, num.FP32_NINF),
    (ONE, 0x33800000, ONE),                     # tie to even, down
    (0x3F800001, 0x33800000, 0x3F800002),       # tie to even, up
    (ONE, 0x33800001, 0x3F800001),
    (ONE, 0x0C000000, ONE),
])
def test_fadd_special(a, b, expected):
    assert num.fadd(a, b) == expected
    assert num.fadd(b, a) == expected


def test_fsub_special():
    assert num.fsub(ONE, ONE) == 0
    assert num.fsub(0x80000000, 0x00000000) == 0x80000000
    assert num.fsub(num.FP32_PINF, num.FP32_PINF) == num.FP32_QNAN
    assert num.fsub(num.FP32_PINF, num.FP32_NINF) == num.FP32_PINF


@pytest.mark.parametrize('a, b, expected', [
    (0x00000000, num.FP32_PINF, num.FP32_QNAN),
    (num.FP32_NINF, 0x80000000, num.FP32_QNAN),
    (DENORMAL, num.FP32_PINF, num.FP32_QNAN),
    (NAN_PAYLOAD, 0x00000000, num.FP32_QNAN),
    (NEG_NAN, ONE, num.FP32_QNAN),
    (num.FP32_NINF, ONE | 0x80000000, num.FP32_PINF),
    (num.FP32_PINF, 0xC0000000, num.FP32_NINF),
    (DENORMAL, ONE, 0x00000000),
    (DENORMAL, ONE | 0x80000000, 0x80000000),
    (NEG_DENORMAL, 0x80000000, 0x00000000),
    (0x80000000, 0x40000000, 0x80000000),
    (MIN_NORMAL, 0x3F000000, 0x00000000),       # 2^-127 flushes
    (MIN_NORMAL, 0xBF000000, 0x80000000),
    (0x3F7FFFFE, 0x00800001, MIN_NORMAL),       # rounds up to 2^-126, kept
    (0x3F7FFFFF, MIN_NORMAL, 0x00000000),       # stays below 2^-126, flushed
    (MAX_NORMAL, 0x40000000, num.FP32_PINF),
    (MAX_NORMAL, 0xC0000000, num.FP32_NINF),
    (0x5F800000, 0x5F800000, num.FP32_PINF),    # 2^64 squared is 2^128
    (0x5F7FFFFF, 0x5F7FFFFF, 0x7F7FFFFE),
])
def test_fmul_special(a, b, expected):
    assert num.fmul(a, b) == expected
    assert num.fmul(b, a) == expected


# BMUL

def test_bmul_is_exact():
    rng = random.Random(7)
    for _ in range(50000):
        a = random_normal_bf16(rng, 64, 190)
        b = random_normal_bf16(rng, 64, 190)
        exact = fp32_value(a << 16) * fp32_value(b << 16)
        result = num.bmul(a, b)
        assert fp32_value(result) == exact
        assert result >> 31 == (a ^ b) >> 15


@pytest.mark.parametrize('a, b, expected', [
    (0x3F80, 0x3F80, ONE),
    (0xBFC0, 0x3FC0, 0xC0100000),
    (0x0001, 0x3F80, 0x00000000),               # denormal operand taken as zero
    (0x8040, 0x3F80, 0x80000000),
    (0x7F81, 0x3F80, num.FP32_QNAN),
    (0x7F80, 0x0000, num.FP32_QNAN),
    (0xFF80, 0x4000, num.FP32_NINF),
    (0x7F00, 0x7F00, num.FP32_PINF),
    (0x0080, 0x0080, 0x00000000),
    (0x8080, 0x0080, 0x80000000),
    (0x0080, 0x3F80, MIN_NORMAL),
    (0x3FFF, 0x3FFF, 0x407E0100),
])
def test_bmul_special(a, b, expected):
    assert num.bmul(a, b) == expected


# BF16 ROUNDING

@pytest.mark.parametrize('x, expected', [
    (0x3F808000, 0x3F80),                       # tie, even below
    (0x3F818000, 0x3F82),                       # tie, odd below
    (0x3F808001, 0x3F81),
    (0x3F807FFF, 0x3F80),
    (0xBF808000, 0xBF80),
    (0xBF818000, 0xBF82),
    (0x7F7FFFFF, 0x7F80),                       # large value to infinity
    (0xFF7FFFFF, 0xFF80),
    (0x7F7F7FFF, 0x7F7F),
    (num.FP32_PINF, 0x7F80),
    (num.FP32_NINF, 0xFF80),
    (0x7F800001, 0x7FC0),
    (0xFFFFFFFF, 0x7FC0),
    (0x80000000, 0x8000),
    (0x00000000, 0x0000),
])
def test_bf16_rounding(x, expected):
    assert num.bf16(x) == expected


def test_bf16_against_exact_rounding():
    rng = random.Random(9)
    for _ in range(50000):
        x = random_normal_fp32(rng, 1, 253)
        value = abs(fp32_value(x))
        exp = math.floor(math.log2(value))
        ulp = Fraction(2) ** (exp - 7)
        quotient, remainder = divmod(value, ulp)
        if remainder > ulp / 2 or (remainder == ulp / 2 and quotient % 2):
            quotient += 1
        expected = quotient * ulp * (-1 if x >> 31 else 1)
        assert fp32_value(num.bf16(x) << 16) == expected, hex(x)


# EXP2

def exp2_max_error(table, values):
    worst = 0.0
    for x in values:
        result = num.exp2(x, table)
        reference = math.pow(2.0, num.float_from_fp32(x))
        assert (result >> 23) & 0xFF != 0
        worst = max(worst, abs(num.float_from_fp32(result) - reference) / reference)
    return worst


def exp2_sweep():
    rng = random.Random(3)
    values = []
    steps = 100000
    for n in range(steps):
        values.append(num.fp32_from_float(-126.0 + 254.0 * n / steps))
    for _ in range(100000):
        values.append(num.fp32_from_float(rng.uniform(-126.0, 128.0)))

    # the largest linear term sits at r = 1023
    for n in range(-126, 128, 3):
        for k in range(64):
            values.append(num.fp32_from_float(n + (k * 1024 + 1023) / 65536.0))
    return [x for x in values if -126.0 <= num.float_from_fp32(x) < 128.0]


def test_exp2_error_bound():
    assert exp2_max_error(num.EXP2_TABLE, exp2_sweep()) <= 1.0e-4


def test_exp2_bound_detects_wrong_table_entry():
    table = list(num.EXP2_TABLE)
    table[17] -= 1000
    assert exp2_max_error(table, exp2_sweep()[::10]) > 1.0e-4


@pytest.mark.parametrize('x, expected', [
    (num.FP32_QNAN, num.FP32_QNAN),
    (0xFF800001, num.FP32_QNAN),
    (num.FP32_PINF, num.FP32_PINF),
    (num.FP32_NINF, 0x00000000),
    (0x43000000, num.FP32_PINF),                # 128
    (0x4B000000, num.FP32_PINF),
    (0xC2FC0000, MIN_NORMAL),                   # -126
    (0xC2FC0001, 0x00000000),                   # just below -126
    (0xC3000000, 0x00000000),                   # -128
    (0xCB000000, 0x00000000),
    (0x00000000, ONE),
    (0x80000000, ONE),
    (DENORMAL, ONE),
    (NEG_DENORMAL, ONE),
    (0x3F800000, 0x40000000),
    (0xBF800000, 0x3F000000),
    (0x3F000000, 0x3FB504F3),                   # 0.5 is table entry 32
])
def test_exp2_special(x, expected):
    assert num.exp2(x) == expected


def test_exp2_integers_exact():
    for n in range(-126, 128):
        assert num.exp2(num.fp32_from_float(float(n))) == (n + 127) << 23


def test_exp2_largest_below_128_is_finite():
    result = num.exp2(0x42FFFFFF)
    assert num.is_finite(result) and (result >> 23) & 0xFF == 254


def test_exp2_tiny_negative_floors():
    # floor(x * 2^16) of a tiny negative x is -1, so the result is just below 1
    result = num.exp2(0xB0000000)
    assert (result >> 23) == 126 and result > 0x3F7F0000


# SUMS, SOFTMAX AND UPDATES

def test_tile_partial_uses_fixed_tree():
    big = num.fp32_from_float(2.0 ** 30)
    one = ONE
    values = [big, one, big ^ 0x80000000, one, one, one, one, one]
    sequential = 0
    for value in values:
        sequential = num.fadd(sequential, value)
    tree = num.tree8(values)
    assert num.float_from_fp32(sequential) == 5.0
    assert num.float_from_fp32(tree) == 4.0

    bf_one = 0x3F80
    a = [num.bf16_from_float(2.0 ** 30), bf_one, num.bf16_from_float(-2.0 ** 30)] + [bf_one] * 5
    assert num.float_from_fp32(num.tile_partial(a, [bf_one] * 8)) == 4.0

    rng = random.Random(31)
    q = [random_normal_bf16(rng, 110, 140) for _ in range(64)]
    k = [random_normal_bf16(rng, 110, 140) for _ in range(64)]
    partials = [num.tile_partial(q[8 * t:8 * t + 8], k[8 * t:8 * t + 8]) for t in range(8)]
    assert num.dot64(q, k) == num.top_sum(partials) == num.tree8(partials)


def test_softmax_terms_follow_the_formula():
    s = num.fp32_from_float(12.0)
    dp = num.fp32_from_float(0.75)
    lse = num.fp32_from_float(2.5)
    d = num.fp32_from_float(0.25)
    x, p, u, ds, bc_p, bc_ds = num.softmax_terms(s, dp, lse, d, model.RESET_SCALE_LOG2E,
                                                 model.RESET_SCALE)
    scale = 0.125
    expected_x = 12.0 * scale * math.log2(math.e) - 2.5
    assert abs(num.float_from_fp32(x) - expected_x) < 1.0e-6
    assert abs(num.float_from_fp32(p) / 2.0 ** expected_x - 1.0) < 1.0e-4
    assert num.float_from_fp32(u) == (0.75 - 0.25) * scale
    assert ds == num.fmul(p, u)
    assert (bc_p, bc_ds) == (num.bf16(p), num.bf16(ds))
    assert num.softmax_grad(s, dp, lse, d, model.RESET_SCALE_LOG2E, model.RESET_SCALE) == (bc_p, bc_ds)


def test_updates():
    rng = random.Random(13)
    q = [random_normal_bf16(rng, 120, 130) for _ in range(8)]
    k = [random_normal_bf16(rng, 120, 130) for _ in range(8)]
    acc = [random_normal_fp32(rng, 120, 130) for _ in range(8)]
    g = random_normal_bf16(rng, 120, 130)
    assert num.update_dq(acc, g, k) == [num.fadd(acc[d], num.bmul(g, k[d])) for d in range(8)]
    assert num.update_dk(acc, g, q) == [num.fadd(acc[d], num.bmul(g, q[d])) for d in range(8)]
    assert num.update_dv(acc, g, q) == [num.fadd(acc[d], num.bmul(g, q[d])) for d in range(8)]
    assert num.update_dq([0] * 8, 0x8000, k) == [0] * 8


# PACKING

def random_row(rng):
    return model.Row([rng.getrandbits(16) for _ in range(64)], [rng.getrandbits(16) for _ in range(64)],
                     rng.getrandbits(32), rng.getrandbits(32))


def random_block(rng):
    return model.Block([[rng.getrandbits(16) for _ in range(64)] for _ in range(16)],
                       [[rng.getrandbits(16) for _ in range(64)] for _ in range(16)],
                       [[rng.getrandbits(32) for _ in range(64)] for _ in range(16)],
                       [[rng.getrandbits(32) for _ in range(64)] for _ in range(16)])


def field(words, bit, width):
    """Field of a payload read as one long little-endian bit string."""
    return (words[bit // 64] >> (bit % 64)) & ((1 << width) - 1) if bit % 64 + width <= 64 else None


def test_row_payload_round_trip_and_layout():
    rng = random.Random(17)
    row = random_row(rng)
    words = model.row_payload(row)
    assert len(words) == 33
    assert model.unpack_row_payload(words) == row
    assert words[32] == row.lse | (row.delta << 32)
    for t in range(8):
        for d in range(8):
            assert field(words, 256 * t + 16 * d, 16) == row.q[8 * t + d]
            assert field(words, 256 * t + 128 + 16 * d, 16) == row.do[8 * t + d]


def test_dq_row_payload_round_trip_and_layout():
    rng = random.Random(19)
    dq_row = [rng.getrandbits(32) for _ in range(64)]
    words = model.dq_row_payload(dq_row)
    assert len(words) == 32
    assert model.unpack_dq_row_payload(words) == dq_row
    for dim in range(64):
        assert field(words, 32 * dim, 32) == dq_row[dim]


def test_block_payload_round_trip_and_layout():
    rng = random.Random(23)
    block = random_block(rng)
    words = model.block_payload(block)
    assert len(words) == 1536
    assert model.unpack_block_payload(words) == block
    for j in range(16):
        for m in range(4):
            for e in range(16):
                assert field(words, 256 * (24 * j + m) + 16 * e, 16) == block.k[j][16 * m + e]
                assert field(words, 256 * (24 * j + 4 + m) + 16 * e, 16) == block.v[j][16 * m + e]
        for t in range(8):
            for d in range(8):
                assert field(words, 256 * (24 * j + 8 + t) + 32 * d, 32) == block.dk[j][8 * t + d]
                assert field(words, 256 * (24 * j + 16 + t) + 32 * d, 32) == block.dv[j][8 * t + d]


def test_split_join_256():
    value = (0x0123456789ABCDEF << 192) | (0xFEDCBA9876543210 << 128) | (0x1111 << 64) | 0x2222
    words = model.split256(value)
    assert words == [0x2222, 0x1111, 0xFEDCBA9876543210, 0x0123456789ABCDEF]
    assert model.join256(words) == value


# RING AND ENGINE

def test_block_schedule():
    assert model.block_schedule(2, 4)[0] == [(0, 0), (0, 1), (1, 0), (1, 1)]
    assert model.block_schedule(2, 4)[1] == [(1, 0), (1, 1), (0, 0), (0, 1)]
    assert model.block_schedule(3, 5)[0] == [(0, 0), (0, 1), (2, 0), (2, 1), (1, 0)]
    assert model.block_schedule(1, 1) == [[(0, 0)]]


def test_first_visit_ignores_dq_memory():
    rng = random.Random(29)
    rows = [model.Row([random_normal_bf16(rng, 122, 128) for _ in range(64)],
                      [random_normal_bf16(rng, 122, 128) for _ in range(64)],
                      num.fp32_from_float(4.0), num.fp32_from_float(0.5)) for _ in range(64)]
    block = model.Block([[random_normal_bf16(rng, 122, 128) for _ in range(64)] for _ in range(16)],
                        [[random_normal_bf16(rng, 122, 128) for _ in range(64)] for _ in range(16)],
                        [[0] * 64] * 16, [[0] * 64] * 16)
    clean = model.Engine(rows, [block, block])
    dirty = model.Engine(rows, [block, block])
    dirty.dq = [[num.FP32_QNAN] * 64 for _ in range(64)]
    clean.compute(0, True, model.RESET_SCALE_LOG2E, model.RESET_SCALE)
    dirty.compute(0, True, model.RESET_SCALE_LOG2E, model.RESET_SCALE)
    assert clean.dq == dirty.dq
    assert clean.buffers[0] == dirty.buffers[0]
    assert dirty.accumulators_finite()


# CASE FILES

def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        assert len(line) == 16 and all(c in '0123456789abcdef' for c in line), line
    return [int(line, 16) for line in lines]


def case_names():
    if not os.path.isdir(CASES):
        return []
    return sorted(name for name in os.listdir(CASES) if os.path.isfile(os.path.join(CASES, name, 'config.hex')))


def test_all_cases_present():
    assert case_names() == ['basic', 'single', 'virus', 'workload']


@pytest.mark.parametrize('name', ['basic', 'single', 'virus', 'workload'])
def test_case_replays_on_one_engine(name):
    """Engine 0 alone, fed from the case files, gives the expected files."""
    folder = os.path.join(CASES, name)
    config = read_hex(os.path.join(folder, 'config.hex'))
    assert len(config) == 4
    steps, scale_log2e, scale, engines = config
    expected = {'basic': (2, 2), 'workload': (6, 2), 'virus': (4, 2), 'single': (1, 1)}[name]
    assert (steps, engines) == expected
    expected_scale_log2e = 0x3AB8AA3B if name == 'virus' else model.RESET_SCALE_LOG2E
    assert (scale_log2e, scale) == (expected_scale_log2e, model.RESET_SCALE)

    row_words = read_hex(os.path.join(folder, 'rows.hex'))
    assert len(row_words) == 64 * 33
    rows = [model.unpack_row_payload(row_words[33 * i:33 * i + 33]) for i in range(64)]

    def block(file_name):
        words = read_hex(os.path.join(folder, file_name))
        assert len(words) == 1536
        return model.unpack_block_payload(words)

    loads = [block('load0.hex'), block('load1.hex')]
    upstream = {s: block(f'upstream_{s}.hex') for s in range(1, steps)}
    hex_files = {entry for entry in os.listdir(folder) if entry.endswith('.hex')}
    step_files = {f'{side}_{s}.hex' for side in ('upstream', 'downstream') for s in range(1, steps)}
    assert hex_files == {'config.hex', 'rows.hex', 'load0.hex', 'load1.hex', 'dq.hex',
                         'final0.hex', 'final1.hex'} | step_files

    result = model.run_engine(rows, loads, steps, upstream, scale_log2e, scale)
    for s in range(1, steps):
        assert result.downstream[s] == block(f'downstream_{s}.hex')
    dq_words = read_hex(os.path.join(folder, 'dq.hex'))
    assert len(dq_words) == 64 * 32
    assert result.dq == [model.unpack_dq_row_payload(dq_words[32 * i:32 * i + 32]) for i in range(64)]
    assert result.final == [block('final0.hex'), block('final1.hex')]
    assert result.engines[0].accumulators_finite()


def float_reference(rows, blocks):
    """dQ and the updated blocks in double precision, from the BF16 operands."""
    c = math.log2(math.e) / 8.0
    q = np.array([[num.float_from_bf16(x) for x in row.q] for row in rows])
    do = np.array([[num.float_from_bf16(x) for x in row.do] for row in rows])
    lse = np.array([num.float_from_fp32(row.lse) for row in rows])
    delta = np.array([num.float_from_fp32(row.delta) for row in rows])
    dq = np.zeros((64, 64))
    updated = []
    for block in blocks:
        k = np.array([[num.float_from_bf16(x) for x in key] for key in block.k])
        v = np.array([[num.float_from_bf16(x) for x in key] for key in block.v])
        p = np.exp2(q @ k.T * c - lse[:, None])
        ds = p * (do @ v.T - delta[:, None]) / 8.0
        dq += ds @ k
        dk = np.array([[num.float_from_fp32(x) for x in key] for key in block.dk]) + ds.T @ q
        dv = np.array([[num.float_from_fp32(x) for x in key] for key in block.dv]) + p.T @ do
        updated.append((dk, dv))
    return dq, updated


def close(model_values, reference):
    values = np.array([[num.float_from_fp32(x) for x in row] for row in model_values])
    error = np.max(np.abs(values - reference))
    return error <= 1.0e-2 * np.max(np.abs(reference)) + 1.0e-4


@pytest.mark.parametrize('name', ['basic', 'single'])
def test_case_matches_float_reference(name):
    """BF16 rounding of P and dS bounds the distance to a double-precision pass."""
    folder = os.path.join(CASES, name)
    steps = read_hex(os.path.join(folder, 'config.hex'))[0]
    row_words = read_hex(os.path.join(folder, 'rows.hex'))
    rows = [model.unpack_row_payload(row_words[33 * i:33 * i + 33]) for i in range(64)]
    loads = [model.unpack_block_payload(read_hex(os.path.join(folder, f'load{b}.hex')))
             for b in range(2)]
    dq, updated = float_reference(rows, loads[:steps])

    dq_words = read_hex(os.path.join(folder, 'dq.hex'))
    assert close([model.unpack_dq_row_payload(dq_words[32 * i:32 * i + 32]) for i in range(64)], dq)
    finished = {0: 'downstream_1.hex' if steps > 1 else 'final0.hex', 1: 'final1.hex'}
    for b in range(steps):
        block = model.unpack_block_payload(read_hex(os.path.join(folder, finished[b])))
        assert close(block.dk, updated[b][0])
        assert close(block.dv, updated[b][1])
