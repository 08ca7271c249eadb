import struct
from fractions import Fraction

FP32_QNAN = 0x7FC00000
FP32_PINF = 0x7F800000
FP32_NINF = 0xFF800000
BF16_QNAN = 0x7FC0

EXP2_LN2 = 45426

# round(2**(k/64) * 2**23), k = 0..63
EXP2_TABLE = (
    0x800000, 0x8164D2, 0x82CD87, 0x843A29, 0x85AAC3, 0x871F62, 0x88980F, 0x8A14D5,
    0x8B95C2, 0x8D1ADF, 0x8EA43A, 0x9031DC, 0x91C3D3, 0x935A2B, 0x94F4F0, 0x96942D,
    0x9837F0, 0x99E046, 0x9B8D3A, 0x9D3EDA, 0x9EF532, 0xA0B051, 0xA27043, 0xA43516,
    0xA5FED7, 0xA7CD94, 0xA9A15B, 0xAB7A3A, 0xAD583F, 0xAF3B79, 0xB123F6, 0xB311C4,
    0xB504F3, 0xB6FD92, 0xB8FBAF, 0xBAFF5B, 0xBD08A4, 0xBF179A, 0xC12C4D, 0xC346CD,
    0xC5672A, 0xC78D75, 0xC9B9BE, 0xCBEC15, 0xCE248C, 0xD06334, 0xD2A81E, 0xD4F35B,
    0xD744FD, 0xD99D16, 0xDBFBB8, 0xDE60F5, 0xE0CCDF, 0xE33F89, 0xE5B907, 0xE8396A,
    0xEAC0C7, 0xED4F30, 0xEFE4BA, 0xF28177, 0xF5257D, 0xF7D0DF, 0xFA83B3, 0xFD3E0C,
)


# CLASSIFICATION

def is_nan(a):
    return (a & 0x7F800000) == 0x7F800000 and (a & 0x7FFFFF) != 0


def is_inf(a):
    return (a & 0x7FFFFFFF) == 0x7F800000


def is_finite(a):
    return (a & 0x7F800000) != 0x7F800000


def bf16_is_finite(h):
    return (h & 0x7F80) != 0x7F80


# ROUNDING

def round_pack(sign, mant, exp):
    """FP32 nearest to (-1)**sign * mant * 2**exp, with FTZ and overflow to infinity.

    mant must be a positive integer. Rounding is on a 24-bit significand with
    an unbounded exponent, and the flush and overflow rules act on the rounded
    value.
    """
    length = mant.bit_length()
    if length > 24:
        shift = length - 24
        q = mant >> shift
        rem = mant & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rem > half or (rem == half and (q & 1)):
            q += 1
            if q == 0x1000000:
                q = 0x800000
                shift += 1
        exp += shift
    else:
        q = mant << (24 - length)
        exp -= 24 - length

    biased = exp + 150
    if biased <= 0:
        return sign << 31
    if biased >= 255:
        return (sign << 31) | FP32_PINF
    return (sign << 31) | (biased << 23) | (q & 0x7FFFFF)


# OPERATIONS

def fadd(a, b):
    ea = (a >> 23) & 0xFF
    eb = (b >> 23) & 0xFF
    sa = a >> 31
    sb = b >> 31

    # specials
    if ea == 0xFF or eb == 0xFF:
        if is_nan(a) or is_nan(b):
            return FP32_QNAN
        if ea == 0xFF and eb == 0xFF:
            return a if sa == sb else FP32_QNAN
        return a if ea == 0xFF else b

    # zeros, denormals taken as zero
    if ea == 0:
        if eb == 0:
            return 0x80000000 if (sa and sb) else 0
        return b
    if eb == 0:
        return a

    # both normal
    ma = (a & 0x7FFFFF) | 0x800000
    mb = (b & 0x7FFFFF) | 0x800000
    if ea < eb:
        ea, eb = eb, ea
        ma, mb = mb, ma
        sa, sb = sb, sa
        a, b = b, a
    diff = ea - eb

    # A smaller addend below a quarter ulp of the larger cannot move it.
    if diff > 25:
        return a

    big = ma << diff
    if sa == sb:
        total = big + mb
        sign = sa
    elif big >= mb:
        total = big - mb
        sign = sa
    else:
        total = mb - big
        sign = sb
    if total == 0:
        return 0
    return round_pack(sign, total, eb - 150)


def fsub(a, b):
    return fadd(a, b ^ 0x80000000)


def fmul(a, b):
    ea = (a >> 23) & 0xFF
    eb = (b >> 23) & 0xFF
    sign = (a ^ b) >> 31

    # specials
    if ea == 0xFF or eb == 0xFF:
        if is_nan(a) or is_nan(b):
            return FP32_QNAN
        if ea == 0 or eb == 0:
            return FP32_QNAN
        return (sign << 31) | FP32_PINF

    # zeros, denormals taken as zero
    if ea == 0 or eb == 0:
        return sign << 31

    ma = (a & 0x7FFFFF) | 0x800000
    mb = (b & 0x7FFFFF) | 0x800000
    return round_pack(sign, ma * mb, ea + eb - 300)


def bmul(a, b):
    """BF16 x BF16 to FP32. The widened operands make the FP32 product exact."""
    return fmul((a & 0xFFFF) << 16, (b & 0xFFFF) << 16)


def bf16(x):
    if is_nan(x):
        return BF16_QNAN
    return ((x + 0x7FFF + ((x >> 16) & 1)) >> 16) & 0xFFFF


def exp2(x, table=EXP2_TABLE):
    if is_nan(x):
        return FP32_QNAN
    sign = x >> 31
    e = (x >> 23) & 0xFF
    if e == 0xFF:
        return 0 if sign else FP32_PINF

    # fixed point, 16 fraction bits
    if e == 0:
        fixed = 0
    elif e >= 134:
        return 0 if sign else FP32_PINF
    else:
        mant = (x & 0x7FFFFF) | 0x800000
        if sign:
            mant = -mant
        shift = e - 150 + 16
        fixed = mant << shift if shift >= 0 else mant >> -shift
    if fixed >= 128 << 16:
        return FP32_PINF
    if fixed < -126 << 16:
        return 0

    n = fixed >> 16
    frac = fixed & 0xFFFF
    k = frac >> 10
    r = frac & 0x3FF
    w = (r * EXP2_LN2) >> 16
    t = table[k]
    m = t + ((t * w) >> 16)
    if n + 127 <= 0:
        return 0
    return ((n + 127) << 23) | (m & 0x7FFFFF)


# TILE AND TOP SUMS

def tree8(v):
    """Fixed summation tree of eight FP32 values."""
    return fadd(fadd(fadd(v[0], v[1]), fadd(v[2], v[3])),
                fadd(fadd(v[4], v[5]), fadd(v[6], v[7])))


def tile_partial(a8, b8):
    """Partial dot product of one tile's eight BF16 dimensions."""
    return tree8([bmul(a8[d], b8[d]) for d in range(8)])


def top_sum(partials):
    """Sum of the eight tiles' partials, tile 0 first."""
    return tree8(partials)


def dot64(a, b):
    """Full 64-dimension dot product as the engine forms it."""
    return top_sum([tile_partial(a[8 * t:8 * t + 8], b[8 * t:8 * t + 8]) for t in range(8)])


# PROBABILITY AND GRADIENT

def softmax_terms(s, dp, lse, delta, scale_log2e, scale):
    """Every intermediate of the top's P and dS formula, as a tuple.

    Returns (x, P, u, dS, bc_p, bc_ds).
    """
    x = fsub(fmul(s, scale_log2e), lse)
    p = exp2(x)
    u = fmul(fsub(dp, delta), scale)
    ds = fmul(p, u)
    return x, p, u, ds, bf16(p), bf16(ds)


def softmax_grad(s, dp, lse, delta, scale_log2e, scale):
    """Broadcast pair (bc_p, bc_ds) of one query-key pair."""
    terms = softmax_terms(s, dp, lse, delta, scale_log2e, scale)
    return terms[4], terms[5]


# UPDATES

def update_dq(dq_old, g, k):
    return [fadd(dq_old[d], bmul(g, k[d])) for d in range(len(k))]


def update_dk(dk, g, q):
    return [fadd(dk[d], bmul(g, q[d])) for d in range(len(q))]


def update_dv(dv, p, do):
    return [fadd(dv[d], bmul(p, do[d])) for d in range(len(do))]


# CONVERSIONS FOR TESTS AND DATA

def fp32_from_float(value):
    """Nearest FP32 pattern of a Python float, with FTZ and overflow as above."""
    if value != value:
        return FP32_QNAN
    if value == 0.0:
        return 0x80000000 if struct.pack('>d', value)[0] & 0x80 else 0
    if value in (float('inf'), float('-inf')):
        return FP32_PINF if value > 0 else FP32_NINF
    exact = Fraction(value)
    sign = 1 if exact < 0 else 0
    exact = abs(exact)
    num, den = exact.numerator, exact.denominator
    # scale to at least 64 significant bits, then round once
    exp = num.bit_length() - den.bit_length() - 64
    scaled = (num << -exp) // den if exp < 0 else num // (den << exp)
    rem = (num << -exp) % den if exp < 0 else num % (den << exp)
    # the sticky bit keeps the single rounding exact
    return round_pack(sign, (scaled << 1) | (1 if rem else 0), exp - 1)


def float_from_fp32(a):
    return struct.unpack('<f', struct.pack('<I', a & 0xFFFFFFFF))[0]


def bf16_from_float(value):
    return bf16(fp32_from_float(value))


def float_from_bf16(h):
    return float_from_fp32((h & 0xFFFF) << 16)
