"""Writes the unit vectors of the softmax and gradient benches from the numerics reference."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))

from abe_numerics import (bf16, exp2, float_from_fp32, fmul, fp32_from_float,  # noqa: E402
                          softmax_terms, top_sum)

RESET_SCALE_LOG2E = 0x3E38AA3B
RESET_SCALE = 0x3E000000


# OPERAND PATTERNS

def fp32(sign, exp, frac):
    return (sign << 31) | ((exp & 0xFF) << 23) | (frac & 0x7FFFFF)


def fp32_corners():
    return [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000,
            0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF,
            0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF, 0x01000000,
            0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x3F800000, 0xBF800000,
            0x3F800001, 0x3FFFFFFF, 0x3FC00000, 0x1F800000, 0x5F800000, 0x5FFFFFFF]


def random_fp32(rng):
    kind = rng.randrange(10)
    if kind == 0:
        return rng.getrandbits(32)
    if kind == 1:
        return fp32(rng.getrandbits(1), rng.choice([0, 0xFF, 1, 2, 0xFE, 0xFD]),
                    rng.choice([0, 1, 0x7FFFFF, rng.getrandbits(23)]))
    return fp32(rng.getrandbits(1), rng.randrange(1, 255), rng.getrandbits(23))


def fmul_pairs(rng, count):
    corners = fp32_corners()
    pairs = [(a, b) for a in corners for b in corners]

    # exact ties: an odd significand times 1.5 ends in a single half bit
    for _ in range(count // 8):
        a = fp32(rng.getrandbits(1), rng.randrange(1, 255), rng.getrandbits(23) | 1)
        b = fp32(rng.getrandbits(1), rng.randrange(1, 255), 0x400000)
        pairs.append((a, b))

    # flush-to-zero and overflow boundaries
    for _ in range(count // 8):
        e = rng.randrange(1, 255)
        target = rng.choice([1, 0, 254, 255, 253])
        partner = min(max(target + 127 - e + rng.randrange(-1, 2), 1), 254)
        a = fp32(rng.getrandbits(1), e, rng.choice([0x7FFFFF, 0x7FFFFE, rng.getrandbits(23)]))
        b = fp32(rng.getrandbits(1), partner, rng.choice([0x7FFFFF, 0, rng.getrandbits(23)]))
        pairs.append((a, b))

    while len(pairs) < count:
        pairs.append((random_fp32(rng), random_fp32(rng)))
    return pairs


def exp2_inputs(rng, count):
    values = fp32_corners()
    for v in [0.0, -0.0, 1.0, -1.0, 0.5, -0.5, 127.0, 127.99999, 128.0, -126.0, -126.00001,
              -125.99999, -127.0, -128.0, -149.0, 64.0, -64.0, 2.0 ** -16, -(2.0 ** -16),
              2.0 ** -17, -(2.0 ** -17), 2.0 ** -30, -(2.0 ** -30), 1e-38, -1e-38]:
        values.append(fp32_from_float(v))

    # every table index and remainder edge on a fixed-point grid
    for n in range(-127, 129):
        for k in range(64):
            for r in (0, 1, 511, 1023):
                values.append(fp32_from_float(n + (k * 1024 + r) / 65536.0))

    # neighbours of the range limits
    for base in (0x42FFFFFF, 0x43000000, 0xC2FC0000, 0xC2FE0000, 0xC3000000, 0x37800000, 0xB7800000):
        for delta in range(-8, 9):
            values.append((base + delta) & 0xFFFFFFFF)

    # dense in the working range of a softmax, then anything
    while len(values) < count * 3 // 4:
        values.append(fp32_from_float(rng.uniform(-24.0, 0.5)))
    while len(values) < count:
        kind = rng.randrange(4)
        if kind == 0:
            values.append(random_fp32(rng))
        else:
            values.append(fp32_from_float(rng.uniform(-140.0, 140.0)))
    return values


# SOFTMAX PAIRS

def softmax_pairs(rng, count):
    scale = RESET_SCALE
    scale_log2e = RESET_SCALE_LOG2E
    pairs = []
    for n in range(count):
        if n % 50 == 7:
            scale = fp32_from_float(rng.uniform(0.05, 0.3))
            scale_log2e = fp32_from_float(float_from_fp32(scale) * math.log2(math.e))
        if rng.randrange(20) == 0:
            parts_s = [random_fp32(rng) for _ in range(8)]
            parts_dp = [random_fp32(rng) for _ in range(8)]
            l_value = random_fp32(rng)
            d_value = random_fp32(rng)
        else:
            # L near the scaled score, so x falls mostly in [-24, 1]
            parts_s = [fp32_from_float(rng.gauss(0.0, 4.0)) for _ in range(8)]
            parts_dp = [fp32_from_float(rng.gauss(0.0, 1.0)) for _ in range(8)]
            scaled = float_from_fp32(fmul(top_sum(parts_s), scale_log2e))
            l_value = fp32_from_float(scaled + rng.uniform(-1.0, 24.0))
            d_value = fp32_from_float(rng.gauss(0.0, 0.5))
        terms = softmax_terms(top_sum(parts_s), top_sum(parts_dp), l_value, d_value, scale_log2e, scale)
        pairs.append((parts_s, parts_dp, l_value, d_value, scale_log2e, scale, terms[4], terms[5]))
    return pairs


# FILES

def write_fp(folder, seed, count):
    rng = random.Random(seed)
    with open(os.path.join(folder, 'softmax_fmul.hex'), 'w') as handle:
        for a, b in fmul_pairs(rng, count):
            handle.write('%08x %08x %08x\n' % (a, b, fmul(a, b)))
    with open(os.path.join(folder, 'softmax_exp2.hex'), 'w') as handle:
        for x in exp2_inputs(rng, count):
            handle.write('%08x %08x %04x\n' % (x, exp2(x), bf16(x)))


def write_softmax(folder, seed, count):
    rng = random.Random(seed)
    with open(os.path.join(folder, 'softmax_pairs.hex'), 'w') as handle:
        for parts_s, parts_dp, l_value, d_value, scale_log2e, scale, bc_p, bc_ds in softmax_pairs(rng, count):
            fields = parts_s + parts_dp + [l_value, d_value, scale_log2e, scale]
            handle.write(' '.join('%08x' % f for f in fields))
            handle.write(' %04x %04x\n' % (bc_p, bc_ds))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--count', type=int, default=100000)
    parser.add_argument('--pairs', type=int, default=20000)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    write_fp(args.out, args.seed, args.count)
    write_softmax(args.out, args.seed + 1, args.pairs)


if __name__ == '__main__':
    main()
