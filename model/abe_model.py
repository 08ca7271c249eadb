from abe_numerics import (bf16_is_finite, bmul, fadd, is_finite, softmax_terms, tile_partial,
                          top_sum)

TILES = 8
DIMS = 64
ROWS = 64
KEYS = 16
BLOCK_WORDS = 384
BLOCK_LINK_WORDS = 1536
ROW_LOAD_WORDS = 33
DQ_ROW_WORDS = 32

RESET_SCALE_LOG2E = 0x3E38AA3B
RESET_SCALE = 0x3E000000

MASK64 = (1 << 64) - 1


class Row:
    """One resident query row: q and dO (BF16), L and D (FP32) as lse and delta."""

    def __init__(self, q, do, lse, delta):
        self.q = list(q)
        self.do = list(do)
        self.lse = lse
        self.delta = delta

    def __eq__(self, other):
        return (self.q, self.do, self.lse, self.delta) == (other.q, other.do, other.lse, other.delta)


class Block:
    """Sixteen keys: k and v (BF16), dK and dV accumulators (FP32)."""

    def __init__(self, k, v, dk, dv):
        self.k = [list(key) for key in k]
        self.v = [list(key) for key in v]
        self.dk = [list(key) for key in dk]
        self.dv = [list(key) for key in dv]

    def copy(self):
        return Block(self.k, self.v, self.dk, self.dv)

    def __eq__(self, other):
        return (self.k, self.v, self.dk, self.dv) == (other.k, other.v, other.dk, other.dv)


# WORD HELPERS

def split256(word):
    """A 256-bit quantity as four link words, bits [63:0] first."""
    return [(word >> (64 * n)) & MASK64 for n in range(4)]


def join256(words):
    value = 0
    for n in range(4):
        value |= (words[n] & MASK64) << (64 * n)
    return value


def pack_fields(values, width):
    word = 0
    for n, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * n)
    return word


def unpack_fields(word, width, count):
    return [(word >> (width * n)) & ((1 << width) - 1) for n in range(count)]


# MEMORY WORDS

def qdo_word(row, tile):
    dims = slice(8 * tile, 8 * tile + 8)
    return pack_fields(row.q[dims], 16) | (pack_fields(row.do[dims], 16) << 128)


def dq_word(dq_row, tile):
    return pack_fields(dq_row[8 * tile:8 * tile + 8], 32)


def kv_word(block, key, m):
    if m < 4:
        return pack_fields(block.k[key][16 * m:16 * m + 16], 16)
    return pack_fields(block.v[key][16 * (m - 4):16 * (m - 4) + 16], 16)


def acc_word(values, tile):
    return pack_fields(values[8 * tile:8 * tile + 8], 32)


# PAYLOADS

def row_payload(row):
    words = []
    for tile in range(TILES):
        words += split256(qdo_word(row, tile))
    words.append((row.lse & 0xFFFFFFFF) | ((row.delta & 0xFFFFFFFF) << 32))
    return words


def unpack_row_payload(words):
    assert len(words) == ROW_LOAD_WORDS
    q = []
    do = []
    for tile in range(TILES):
        word = join256(words[4 * tile:4 * tile + 4])
        q += unpack_fields(word, 16, 8)
        do += unpack_fields(word >> 128, 16, 8)
    return Row(q, do, words[32] & 0xFFFFFFFF, words[32] >> 32)


def dq_row_payload(dq_row):
    words = []
    for tile in range(TILES):
        words += split256(dq_word(dq_row, tile))
    return words


def unpack_dq_row_payload(words):
    assert len(words) == DQ_ROW_WORDS
    dq_row = []
    for tile in range(TILES):
        dq_row += unpack_fields(join256(words[4 * tile:4 * tile + 4]), 32, 8)
    return dq_row


def block_words(block):
    """The 384 block words b = 24j + 8f + m in link order."""
    words = []
    for key in range(KEYS):
        words += [kv_word(block, key, m) for m in range(8)]
        words += [acc_word(block.dk[key], tile) for tile in range(TILES)]
        words += [acc_word(block.dv[key], tile) for tile in range(TILES)]
    return words


def block_payload(block):
    words = []
    for word in block_words(block):
        words += split256(word)
    return words


def unpack_block_payload(words):
    assert len(words) == BLOCK_LINK_WORDS
    wide = [join256(words[4 * b:4 * b + 4]) for b in range(BLOCK_WORDS)]
    k = []
    v = []
    dk = []
    dv = []
    for key in range(KEYS):
        base = 24 * key
        kv = wide[base:base + 8]
        k.append(sum((unpack_fields(kv[m], 16, 16) for m in range(4)), []))
        v.append(sum((unpack_fields(kv[m], 16, 16) for m in range(4, 8)), []))
        dk.append(sum((unpack_fields(wide[base + 8 + t], 32, 8) for t in range(TILES)), []))
        dv.append(sum((unpack_fields(wide[base + 16 + t], 32, 8) for t in range(TILES)), []))
    return Block(k, v, dk, dv)


# ENGINE

class Engine:
    """One engine: 64 resident rows, its dQ rows and two block buffers."""

    def __init__(self, rows, buffers):
        assert len(rows) == ROWS and len(buffers) == 2
        self.rows = list(rows)
        self.buffers = [buffers[0].copy(), buffers[1].copy()]
        self.dq = [[0] * DIMS for _ in range(ROWS)]

    def compute(self, buffer, first_step, scale_log2e, scale, trace=None):
        """One step on one buffer, key outer and row inner.

        trace, when given, is a list that receives (key, row, S, dP, x, P, u, dS,
        bc_p, bc_ds) for every pair in issue order.
        """
        block = self.buffers[buffer]
        for key in range(KEYS):
            k = block.k[key]
            v = block.v[key]
            dk = block.dk[key]
            dv = block.dv[key]
            k_tiles = [k[8 * t:8 * t + 8] for t in range(TILES)]
            v_tiles = [v[8 * t:8 * t + 8] for t in range(TILES)]
            for i in range(ROWS):
                row = self.rows[i]
                q = row.q
                do = row.do
                s = top_sum([tile_partial(q[8 * t:8 * t + 8], k_tiles[t]) for t in range(TILES)])
                dp = top_sum([tile_partial(do[8 * t:8 * t + 8], v_tiles[t]) for t in range(TILES)])
                terms = softmax_terms(s, dp, row.lse, row.delta, scale_log2e, scale)
                p = terms[4]
                g = terms[5]
                if trace is not None:
                    trace.append((key, i, s, dp) + terms)

                # first visit of a row in a run takes dq_old as +0
                dq_old = [0] * DIMS if (first_step and key == 0) else self.dq[i]
                self.dq[i] = [fadd(dq_old[n], bmul(g, k[n])) for n in range(DIMS)]
                for n in range(DIMS):
                    dk[n] = fadd(dk[n], bmul(g, q[n]))
                    dv[n] = fadd(dv[n], bmul(p, do[n]))

    def accumulators_finite(self):
        values = [x for row in self.dq for x in row]
        for block in self.buffers:
            values += [x for key in block.dk for x in key]
            values += [x for key in block.dv for x in key]
        return all(is_finite(x) for x in values)


# RING

def block_schedule(engines, steps):
    """Origin (engine, buffer) of the block that each engine computes in each step."""
    tags = [[(e, 0), (e, 1)] for e in range(engines)]
    schedule = [[] for _ in range(engines)]
    for step in range(steps):
        if step >= 1:
            other = (step - 1) % 2
            sent = [tags[e][other] for e in range(engines)]
            for e in range(engines):
                tags[e][other] = sent[(e - 1) % engines]
        for e in range(engines):
            schedule[e].append(tags[e][step % 2])
    return schedule


class RingResult:
    """What engine 0 of the ring sees and holds."""

    def __init__(self):
        self.upstream = {}      # step: Block received from engine N-1
        self.downstream = {}    # step: Block sent to engine 1
        self.dq = None
        self.final = None
        self.trace = {}         # engine: list of (step,) + pair trace
        self.engines = None


def run_ring(rows, loads, steps, scale_log2e=RESET_SCALE_LOG2E, scale=RESET_SCALE,
             trace=False, check_finite=True):
    """Run STEPS steps on a ring of len(rows) engines.

    rows[e] holds engine e's 64 rows and loads[e] its two load blocks. The
    engines run in lock step. That gives the result of any timing, because a
    step computes one buffer while the exchange touches only the other.
    """
    count = len(rows)
    assert len(loads) == count and steps >= 1
    engines = [Engine(rows[e], loads[e]) for e in range(count)]
    result = RingResult()

    for step in range(steps):
        if step >= 1:
            other = (step - 1) % 2
            sent = [engines[e].buffers[other].copy() for e in range(count)]
            for e in range(count):
                engines[e].buffers[other] = sent[(e - 1) % count].copy()
            result.downstream[step] = sent[0]
            result.upstream[step] = sent[(0 - 1) % count]

        for e, engine in enumerate(engines):
            pairs = [] if trace else None
            engine.compute(step % 2, step == 0, scale_log2e, scale, pairs)
            if trace:
                result.trace.setdefault(e, []).extend((step,) + pair for pair in pairs)
            if check_finite and not engine.accumulators_finite():
                raise ValueError(f'infinity or NaN in an accumulator of engine {e} at step {step}')

    result.dq = [list(row) for row in engines[0].dq]
    result.final = [engines[0].buffers[0].copy(), engines[0].buffers[1].copy()]
    result.engines = engines
    return result


def run_engine(rows, loads, steps, upstream, scale_log2e=RESET_SCALE_LOG2E, scale=RESET_SCALE):
    """Run one engine alone, with the upstream neighbour's run blocks given by step.

    This is the engine under test as the testbench sees it. It returns a
    RingResult with the blocks sent, the dQ rows and the final buffers.
    """
    engine = Engine(rows, loads)
    result = RingResult()
    for step in range(steps):
        if step >= 1:
            other = (step - 1) % 2
            result.downstream[step] = engine.buffers[other].copy()
            result.upstream[step] = upstream[step].copy()
            engine.buffers[other] = upstream[step].copy()
        engine.compute(step % 2, step == 0, scale_log2e, scale)
    result.dq = [list(row) for row in engine.dq]
    result.final = [engine.buffers[0].copy(), engine.buffers[1].copy()]
    result.engines = [engine]
    return result


def finite_operands(rows, loads):
    """True when no BF16 operand or FP32 input of the ring is an infinity or NaN."""
    for engine_rows in rows:
        for row in engine_rows:
            if not all(bf16_is_finite(x) for x in row.q + row.do):
                return False
            if not (is_finite(row.lse) and is_finite(row.delta)):
                return False
    for pair in loads:
        for block in pair:
            for key in range(KEYS):
                if not all(bf16_is_finite(x) for x in block.k[key] + block.v[key]):
                    return False
                if not all(is_finite(x) for x in block.dk[key] + block.dv[key]):
                    return False
    return True
