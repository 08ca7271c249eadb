"""Writes the unit vectors of the tile benches from the numerics reference."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))

from abe_numerics import bmul, fadd, tile_partial, update_dk, update_dq, update_dv  # noqa: E402


# OPERAND PATTERNS

def fp32(sign, exp, frac):
    return (sign << 31) | ((exp & 0xFF) << 23) | (frac & 0x7FFFFF)


def random_fp32(rng):
    kind = rng.randrange(10)
    if kind == 0:
        return rng.getrandbits(32)
    if kind == 1:
        return fp32(rng.getrandbits(1), rng.choice([0, 0xFF, 1, 2, 0xFE, 0xFD]), rng.choice([0, 1, 0x7FFFFF, rng.getrandbits(23)]))
    return fp32(rng.getrandbits(1), rng.randrange(1, 255), rng.getrandbits(23))


def fp32_corners():
    values = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000,
              0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF,
              0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF, 0x01000000,
              0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x3F800000, 0xBF800000,
              0x3F800001, 0x3FFFFFFF, 0x33800000, 0x33800001, 0x33000000, 0x337FFFFF]
    return values


def fadd_pairs(rng, count):
    corners = fp32_corners()
    pairs = [(a, b) for a in corners for b in corners]

    # cancellation at every leading-zero count
    for _ in range(count // 8):
        a = fp32(rng.getrandbits(1), rng.randrange(1, 255), rng.getrandbits(23))
        flip = rng.randrange(24)
        b = (a ^ 0x80000000) ^ (rng.getrandbits(flip + 1) if flip else 1)
        pairs.append((a, b))

    # every exponent difference up to 40, ties and near-ties
    for _ in range(count // 8):
        e = rng.randrange(1, 255)
        d = rng.randrange(0, 41)
        a = fp32(rng.getrandbits(1), e, rng.getrandbits(23))
        frac = rng.choice([0, 1, 0x400000, 0x7FFFFF, rng.getrandbits(23)])
        b = fp32(rng.getrandbits(1), max(e - d, 0), frac)
        pairs.append((a, b))
        pairs.append((b, a))

    # flush-to-zero boundary
    for _ in range(count // 16):
        a = fp32(rng.getrandbits(1), rng.randrange(1, 4), rng.getrandbits(23))
        b = fp32(rng.getrandbits(1), rng.randrange(1, 4), rng.getrandbits(23))
        pairs.append((a, b))

    # overflow
    for _ in range(count // 16):
        a = fp32(0, rng.randrange(0xFC, 0xFF), rng.getrandbits(23))
        b = fp32(rng.getrandbits(1) if rng.random() < 0.2 else 0, rng.randrange(0xF0, 0xFF), rng.getrandbits(23))
        pairs.append((a ^ (0x80000000 if rng.random() < 0.5 else 0), b ^ (a & 0x80000000)))

    while len(pairs) < count:
        pairs.append((random_fp32(rng), random_fp32(rng)))
    return pairs


def random_bf16(rng):
    kind = rng.randrange(8)
    if kind == 0:
        return rng.getrandbits(16)
    if kind == 1:
        return (rng.getrandbits(1) << 15) | (rng.choice([0, 0xFF, 1, 0xFE, 63, 64, 190, 191]) << 7) | rng.choice([0, 1, 0x7F, rng.getrandbits(7)])
    return (rng.getrandbits(1) << 15) | (rng.randrange(1, 255) << 7) | rng.getrandbits(7)


def bmul_pairs(rng, count):
    corners = [0x0000, 0x8000, 0x0001, 0x807F, 0x7F80, 0xFF80, 0x7FC0, 0x7F81, 0xFFFF,
               0x0080, 0x8080, 0x00FF, 0x7F7F, 0xFF7F, 0x3F80, 0xBF80, 0x3FFF, 0x1F80,
               0x2000, 0x5F80, 0x5FFF, 0x6000, 0x1FFF]
    pairs = [(a, b) for a in corners for b in corners]
    while len(pairs) < count:
        pairs.append((random_bf16(rng), random_bf16(rng)))
    return pairs


def write_fp(folder, seed, count):
    rng = random.Random(seed)
    with open(os.path.join(folder, 'tile_fadd.hex'), 'w') as handle:
        for a, b in fadd_pairs(rng, count):
            handle.write('%08x %08x %08x\n' % (a, b, fadd(a, b)))
    with open(os.path.join(folder, 'tile_bmul.hex'), 'w') as handle:
        for a, b in bmul_pairs(rng, count):
            handle.write('%04x %04x %08x\n' % (a, b, bmul(a, b)))


# TILE SCENARIO
# A run of keys through one tile, driven cycle by cycle as the top drives it.
# The bench returns each broadcast a given number of cycles after part_valid,
# and this script follows the same rule to place loads and write-backs.

def operand_bf16(rng, data):
    if data == 'special' and rng.random() < 0.03:
        return rng.choice([0x0000, 0x8000, 0x0001, 0x7F80, 0xFF80, 0x7FC0, 0x7F7F, 0x0080])
    return (rng.getrandbits(1) << 15) | (rng.randrange(118, 136) << 7) | rng.getrandbits(7)


def operand_fp32(rng, data):
    if data == 'special' and rng.random() < 0.03:
        return rng.choice([0x00000000, 0x80000000, 0x00000001, 0x7F800000, 0x00800000, 0x7F7FFFFF])
    return (rng.getrandbits(1) << 31) | (rng.randrange(115, 140) << 23) | rng.getrandbits(23)


def scale_bf16(rng, data):
    roll = rng.random()
    if roll < 0.1:
        return rng.choice([0x0000, 0x8000])
    if data == 'special' and roll < 0.15:
        return rng.choice([0x7F80, 0x7FC0, 0x0001, 0x7F7F])
    return (rng.getrandbits(1) << 15) | (rng.randrange(110, 130) << 7) | rng.getrandbits(7)


def pack(values, width):
    word = 0
    for n, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * n)
    return word


# OPERAND AND ROW BEATS
# A block word reaches a tile as four 64-bit beats. Of a K or V word the tile
# takes two, beats 0 and 1 in an even tile and beats 2 and 3 in an odd one,
# and the other two pass with kv_load_valid low. Of a dK or dV word it takes
# all four. Half of the keys send their words in beat order, as the top does,
# and the other half send only the taken beats, shuffled.

BEAT_MASK = (1 << 64) - 1


def key_beats(rng, s, k, v, dk, dv):
    odd = rng.getrandbits(1)
    words = []
    for field, values in ((0, k), (1, v)):
        position = 128 * odd
        word = rng.getrandbits(256) & ~(((1 << 128) - 1) << position)
        words.append((field, word | (pack(values, 16) << position)))
    words.append((2, pack(dk, 32)))
    words.append((3, pack(dv, 32)))
    rng.shuffle(words)
    beats = []
    for field, word in words:
        for b in range(4):
            taken = field >= 2 or b // 2 == odd
            beats.append(dict(kv_valid=int(taken), kv_set=s, kv_field=field, kv_beat=b,
                              kv=(word >> (64 * b)) & BEAT_MASK))
    if rng.random() < 0.5:
        beats = [beat for beat in beats if beat['kv_valid']]
        rng.shuffle(beats)
    return beats


def row_beats(rng, row):
    order = list(range(4))
    if rng.random() < 0.5:
        rng.shuffle(order)
    return [dict(qdo_valid=1, kv_beat=b, kv=(row >> (64 * b)) & BEAT_MASK) for b in order]


def place_rows(rng, cycles, busy, start, count, checks):
    t = start
    for _ in range(count):
        row = rng.getrandbits(256)
        for beat in row_beats(rng, row):
            cycles.setdefault(t, {}).update(beat)
            busy.add(t)
            last = t
            t += 1 + (rng.random() < 0.4)
        checks.append((last + 2, row))
    return t


def write_tile(folder, seed, lanes, keys, rows, delay, data, bubbles, row_loads):
    rng = random.Random(seed)
    frame = 40 // lanes
    part_latency = 16 // lanes + 2 + 3 * 3
    drain = 3 * frame

    # DATA
    q = [[operand_bf16(rng, data) for _ in range(8)] for _ in range(rows)]
    do = [[operand_bf16(rng, data) for _ in range(8)] for _ in range(rows)]
    k = [[operand_bf16(rng, data) for _ in range(8)] for _ in range(keys)]
    v = [[operand_bf16(rng, data) for _ in range(8)] for _ in range(keys)]
    dk = [[operand_fp32(rng, data) for _ in range(8)] for _ in range(keys)]
    dv = [[operand_fp32(rng, data) for _ in range(8)] for _ in range(keys)]
    dq = [None] * rows

    # Q/dO ROWS BEFORE THE RUN
    # Each row lands on dq_wdata two cycles after its last beat. The operand
    # beats of the first two keys start earlier and fall between them, so a
    # row beat can meet operands that are already loaded.
    cycles = {}
    load_busy = set()
    row_checks = []
    rows_end = place_rows(rng, cycles, load_busy, rng.randrange(8, 17), row_loads, row_checks)
    frame0 = max(8, rows_end + 2)

    # SCHEDULE OF PAIRS
    # Loads of key j use set j mod 2, after the write-back of key j - 2 has
    # ended and before the first pair of key j.
    pairs = []
    wb_end = [0, 0]
    next_frame = frame0
    last_bc = -1
    wb_busy = set()
    acc_words = []
    for j in range(keys):
        s = j % 2
        beats = key_beats(rng, s, k[j], v[j], dk[j], dv[j])
        load_cycles = []
        t = wb_end[s]
        while len(load_cycles) < len(beats):
            if t not in load_busy:
                load_cycles.append(t)
                load_busy.add(t)
            t += 1 + (rng.random() < 0.3)
        while next_frame <= load_cycles[-1]:
            next_frame += frame
        for t, beat in zip(load_cycles, beats):
            cycles.setdefault(t, {}).update(beat)

        acc_dk = list(dk[j])
        acc_dv = list(dv[j])
        for i in range(rows):
            while rng.random() < bubbles:
                next_frame += frame
            issue = next_frame
            next_frame += frame
            first = dq[i] is None
            dq_old = [0] * 8 if first else dq[i]
            p = scale_bf16(rng, data)
            g = scale_bf16(rng, data)
            if delay == 'max':
                wait = 19
            elif delay == 'min':
                wait = 1
            elif delay.isdigit():
                wait = int(delay)
            else:
                wait = rng.choice([1, 2, 5, 9, 10, 11, 15, 18, 19, 19, 19, rng.randrange(1, 20)])
            part = issue + part_latency
            bc = max(part + wait, last_bc + 1)
            last_bc = bc
            pair = dict(issue=issue, first=first, set=s, p=p, g=g, wait=wait,
                        s=tile_partial(q[i], k[j]), dp=tile_partial(do[i], v[j]))
            dq_new = update_dq(dq_old, g, k[j])
            acc_dk = update_dk(acc_dk, g, q[i])
            acc_dv = update_dv(acc_dv, p, do[i])
            dq[i] = dq_new
            pair['dq'] = pack(dq_new, 32)
            pairs.append(pair)
            dq_bus = rng.getrandbits(256) if first else pack(dq_old, 32)
            cycles.setdefault(issue, {}).update(pair_valid=1, first=int(first), set=s,
                                                 qdo=pack(q[i], 16) | (pack(do[i], 16) << 128), dq=dq_bus)

        # WRITE-BACK
        start = last_bc + drain + rng.randrange(0, 4)
        while any(c in wb_busy for c in range(start, start + 18)):
            start += 1
        wb_busy.update(range(start, start + 18))
        cycles.setdefault(start, {}).update(wb_start=1, wb_set=s)
        wb_end[s] = start + 2 + 16
        acc_words.append((start, acc_dk + acc_dv))

    # Q/dO ROWS AFTER THE RUN
    # Frames stop when the run ends, and dq_wdata holds the last dQ row until
    # the first beat lands.
    idle = max(max(cycles) + 40, last_bc + 80)
    end = place_rows(rng, cycles, load_busy, idle + 1, row_loads, row_checks) + 8

    # FILES
    # Control bit 13 marks the idle cycles, in which the bench follows
    # dq_wdata beat by beat.
    with open(os.path.join(folder, 'tile_stim.hex'), 'w') as handle:
        handle.write('%x %x %x %x\n' % (end, len(pairs), len(acc_words), frame0))
        for t in range(end):
            c = cycles.get(t, {})
            frame_bit = int(frame0 <= t < idle and (t - frame0) % frame == 0)
            idle_bit = int(t < frame0 or t >= idle)
            control = (frame_bit | c.get('pair_valid', 0) << 1 | c.get('first', 0) << 2 | c.get('set', rng.getrandbits(1)) << 3
                       | c.get('wb_start', 0) << 4 | c.get('wb_set', rng.getrandbits(1)) << 5 | c.get('kv_valid', 0) << 6
                       | c.get('kv_set', rng.getrandbits(1)) << 7 | c.get('kv_field', rng.getrandbits(2)) << 8
                       | c.get('kv_beat', rng.getrandbits(2)) << 10 | c.get('qdo_valid', 0) << 12 | idle_bit << 13)
            handle.write('%04x %064x %064x %016x\n' % (control, c.get('qdo', rng.getrandbits(256)),
                                                      c.get('dq', rng.getrandbits(256)), c.get('kv', rng.getrandbits(64))))
    with open(os.path.join(folder, 'tile_pairs.hex'), 'w') as handle:
        for pair in pairs:
            handle.write('%x %02x %04x %04x %08x %08x %064x\n' % (pair['issue'], pair['wait'], pair['p'], pair['g'],
                                                                pair['s'], pair['dp'], pair['dq']))
    with open(os.path.join(folder, 'tile_acc.hex'), 'w') as handle:
        for start, words in acc_words:
            handle.write('%x %s\n' % (start, ' '.join('%08x' % w for w in words)))
    with open(os.path.join(folder, 'tile_rows.hex'), 'w') as handle:
        for cycle, row in row_checks:
            handle.write('%x %064x\n' % (cycle, row))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('kind', choices=['fp', 'tile'])
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--count', type=int, default=200000)
    parser.add_argument('--lanes', type=int, default=4, choices=[2, 4])
    parser.add_argument('--keys', type=int, default=6)
    parser.add_argument('--rows', type=int, default=12)
    parser.add_argument('--delay', default='random', help='random, max, min or a fixed wait of 1 to 19 cycles')
    parser.add_argument('--data', default='normal', choices=['normal', 'special'])
    parser.add_argument('--bubbles', type=float, default=0.1)
    parser.add_argument('--row-loads', type=int, default=3, help='Q/dO rows loaded before the run and again after it')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    if args.kind == 'fp':
        write_fp(args.out, args.seed, args.count)
    else:
        if args.row_loads < 1:
            parser.error('--row-loads must be at least 1')
        write_tile(args.out, args.seed, args.lanes, args.keys, args.rows, args.delay, args.data, args.bubbles,
                   args.row_loads)


if __name__ == '__main__':
    main()
