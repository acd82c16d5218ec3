"""Bit-exact reference model of the aquifer_dgr degridder tile.

Everything is computed on plain Python integers, so the only places where bits are lost are the
rne and sat calls at the rounding points of the design plan. predict() takes the table, record and
fill words as they cross the ports and returns the pred_data words of one batch. run_batch() also
gives the saturating adds, which set STATUS[10] from release 1.5.
"""

from typing import NamedTuple

TILE_SIZE = 64
WORDS_PER_ROW = 16
SUPPORT = 8
ROW_PAIRS = 4
BEATS_PER_TILE = 512
MAX_BATCH = 512
MAX_FACETS = 64
KERNEL_PHASES = 256
FACET_ENTRIES = 64

CORDIC_INPUT_WIDTH = 26
CORDIC_WIDTH = 28
PHASE_WIDTH = 32
OUTPUT_WIDTH = 32

CORDIC_ANGLES = (
    536870912, 316933406, 167458907, 85004756, 42667331,
    21354465, 10679838, 5340245, 2670163, 1335087,
    667544, 333772, 166886, 83443, 41722,
    20861, 10430, 5215, 2608, 1304,
)
GAIN = 159188


# Rounding and bit fields

def rne(x, s):
    if s == 0:
        return x
    quotient = x >> s
    remainder = x - (quotient << s)
    half = 1 << (s - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(x, n):
    high = (1 << (n - 1)) - 1
    low = -(1 << (n - 1))
    return max(low, min(high, x))


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# Records

class Record(NamedTuple):
    u: int
    v: int
    w: int
    last: bool


def decode_record(word):
    return Record(
        u=to_signed(word, 20),
        v=to_signed(word >> 20, 20),
        w=to_signed(word >> 40, 20),
        last=bool(field(word, 63, 1)),
    )


def encode_record(u, v, w, last=False):
    return (int(last) << 63) | (to_unsigned(w, 20) << 40) | (to_unsigned(v, 20) << 20) | to_unsigned(u, 20)


# Facet table

class Facet(NamedTuple):
    cu: int
    cv: int
    cw: int
    u0: int
    v0: int


def decode_facet(word):
    return Facet(
        cu=to_signed(word, 32),
        cv=to_signed(word >> 32, 32),
        cw=to_signed(word >> 64, 32),
        u0=to_signed(word >> 96, 16),
        v0=to_signed(word >> 112, 16),
    )


def encode_facet(cu, cv, cw, u0, v0, spare=0):
    word = to_unsigned(cu, 32)
    word |= to_unsigned(cv, 32) << 32
    word |= to_unsigned(cw, 32) << 64
    word |= to_unsigned(u0, 16) << 96
    word |= to_unsigned(v0, 16) << 112
    word |= to_unsigned(spare, 128) << 128
    return word


# Kernel tables

def decode_kernel(word):
    return tuple(to_signed(word >> (12 * tap), 12) for tap in range(SUPPORT))


def encode_kernel(taps):
    word = 0
    for tap, value in enumerate(taps):
        word |= to_unsigned(value, 12) << (12 * tap)
    return word


# Grid cells and fill beats

def decode_cell(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def encode_cell(re, im):
    return (to_unsigned(im, 16) << 16) | to_unsigned(re, 16)


def beat_position(beat):
    return (beat >> 4) & 31, beat & 15


def decode_tile(beats):
    if len(beats) != BEATS_PER_TILE:
        raise ValueError(f"a tile has {BEATS_PER_TILE} beats, got {len(beats)}")
    tile = [[(0, 0)] * TILE_SIZE for _ in range(TILE_SIZE)]
    for beat, data in enumerate(beats):
        pair, word = beat_position(beat)
        for half in range(2):
            row = 2 * pair + half
            for cell in range(4):
                tile[row][4 * word + cell] = decode_cell(data >> (128 * half + 32 * cell))
    return tile


def encode_tile(tile):
    beats = []
    for beat in range(BEATS_PER_TILE):
        pair, word = beat_position(beat)
        data = 0
        for half in range(2):
            row = 2 * pair + half
            for cell in range(4):
                re, im = tile[row][4 * word + cell]
                data |= encode_cell(re, im) << (128 * half + 32 * cell)
        beats.append(data)
    return beats


def beat_bank(beat):
    pair, word = beat_position(beat)
    return (word + pair) % 4


# Grid cache bank map and read pattern

def bank_map(slot, row, word):
    bank = ((row & 1) << 2) | (((word & 3) + ((row >> 1) & 3)) % 4)
    address = (slot << 7) | (((row >> 1) & 31) << 2) | ((word >> 2) & 3)
    return bank, address


class GridRead(NamedTuple):
    lane: int
    row: int
    word: int
    bank: int
    address: int


def grid_reads(col0, row0, slot=0):
    """Reads of one visibility, a list of four row pairs, each a list of GridRead."""
    first_word = col0 >> 2
    last_word = (col0 + SUPPORT - 1) >> 2
    pairs = []
    for pair in range(ROW_PAIRS):
        reads = []
        for lane in range(2):
            row = row0 + 2 * pair + (lane ^ (row0 & 1))
            if not 0 <= row < TILE_SIZE:
                continue
            for word in range(first_word, last_word + 1):
                if 0 <= word < WORDS_PER_ROW:
                    bank, address = bank_map(slot, row, word)
                    reads.append(GridRead(lane, row, word, bank, address))
        pairs.append(reads)
    return pairs


# Support and kernel

def support_origin(record, facet):
    col0 = (record.u >> 8) - 3 - facet.u0
    row0 = (record.v >> 8) - 3 - facet.v0
    return col0, row0


def weight(ku, kv):
    return sat(rne(ku * kv, 7), 16)


def support_sum(tile, ku, kv, col0, row0):
    sum_re = 0
    sum_im = 0
    for j in range(SUPPORT):
        row = row0 + j
        if not 0 <= row < TILE_SIZE:
            continue
        for i in range(SUPPORT):
            col = col0 + i
            if not 0 <= col < TILE_SIZE:
                continue
            re, im = tile[row][col]
            cell_weight = weight(ku[i], kv[j])
            sum_re += re * cell_weight
            sum_im += im * cell_weight
    return sum_re, sum_im


def round_to_cordic(value):
    return sat(rne(value, 8), CORDIC_INPUT_WIDTH)


# Facet phase

def phase(u, v, w, cu, cv, cw):
    product = (u * cu + v * cv + w * cw) % (1 << 40)
    return rne(product, 8) % (1 << PHASE_WIDTH)


def split_phase(value):
    quadrant = (field(value, 30, 2) + field(value, 29, 1)) % 4
    residual = to_signed(value, 30)
    return quadrant, residual


# Rotation

def pre_rotate(c_re, c_im, quadrant):
    if quadrant == 0:
        return c_re, c_im
    if quadrant == 1:
        return -c_im, c_re
    if quadrant == 2:
        return -c_re, -c_im
    return c_im, -c_re


def cordic_trace(x, y, z):
    """CORDIC states (x, y, z) before iteration 0 and after each of the 20 iterations."""
    states = [(x, y, z)]
    for k, angle in enumerate(CORDIC_ANGLES):
        shifted_x = rne(x, k)
        shifted_y = rne(y, k)
        if z >= 0:
            x, y, z = x - shifted_y, y + shifted_x, z - angle
        else:
            x, y, z = x + shifted_y, y - shifted_x, z + angle
        states.append((x, y, z))
    return states


def in_range(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def rotate(c_re, c_im, phase_value):
    if not (in_range(c_re, CORDIC_INPUT_WIDTH) and in_range(c_im, CORDIC_INPUT_WIDTH)):
        raise ValueError("rotation input outside Q4.22")
    quadrant, residual = split_phase(phase_value)
    x, y = pre_rotate(c_re, c_im, quadrant)
    states = cordic_trace(x, y, residual)

    # The datapath would wrap here, so a value outside 28 bits is a model error, not a result.
    for x, y, z in states:
        if not (in_range(x, CORDIC_WIDTH) and in_range(y, CORDIC_WIDTH) and in_range(z, PHASE_WIDTH)):
            raise ArithmeticError("CORDIC state outside its register width")

    x, y, _ = states[-1]
    return rne(x * GAIN, 16), rne(y * GAIN, 16)


# Accumulation and output words

def accumulate(total, term):
    return sat(total + term, OUTPUT_WIDTH)


def saturates(total, term):
    return not in_range(total + term, OUTPUT_WIDTH)


def pack_output(i_value, q_value):
    return (to_unsigned(q_value, 32) << 32) | to_unsigned(i_value, 32)


def unpack_output(word):
    return to_signed(word, 32), to_signed(word >> 32, 32)


# Whole tile

def visibility_term(record, facet, tile, table_u, table_v):
    col0, row0 = support_origin(record, facet)
    ku = table_u[record.u & 0xFF]
    kv = table_v[record.v & 0xFF]
    sum_re, sum_im = support_sum(tile, ku, kv, col0, row0)
    phase_value = phase(record.u, record.v, record.w, facet.cu, facet.cv, facet.cw)
    return rotate(round_to_cordic(sum_re), round_to_cordic(sum_im), phase_value)


class SaturatingAdd(NamedTuple):
    facet: int
    index: int
    on_i: bool
    on_q: bool


class BatchResult(NamedTuple):
    outputs: list
    adds: list

    @property
    def saturated(self):
        return bool(self.adds)

    def saturating_facets(self):
        return sorted({add.facet for add in self.adds})


def run_batch(kernel_u, kernel_v, facets, records, tiles, L, F):
    """pred_data words of one batch and its saturating adds.

    kernel_u and kernel_v are 256 table words of 96 bits, facets the facet table words of 256 bits
    (at least F), records the L record words of 64 bits, and tiles the fill beats of the batch's
    F tiles in pass order, 512 words of 256 bits each. An add is listed when its sum leaves 32 bits
    on I or Q. The first facet of a visibility has no add, so it is never listed.
    """
    if not 1 <= L <= MAX_BATCH or not 1 <= F <= MAX_FACETS:
        raise ValueError("L must be 1 to 512 and F 1 to 64")
    if len(kernel_u) != KERNEL_PHASES or len(kernel_v) != KERNEL_PHASES:
        raise ValueError("a kernel table has 256 entries")
    if len(records) < L or len(facets) < F or len(tiles) < F:
        raise ValueError("fewer records, facets or tiles than the batch needs")

    table_u = [decode_kernel(word) for word in kernel_u]
    table_v = [decode_kernel(word) for word in kernel_v]
    batch = [decode_record(word) for word in records[:L]]

    totals = [(0, 0)] * L
    adds = []
    for facet_index in range(F):
        facet = decode_facet(facets[facet_index])
        tile = decode_tile(tiles[facet_index])
        for index, record in enumerate(batch):
            term_i, term_q = visibility_term(record, facet, tile, table_u, table_v)
            if facet_index == 0:
                totals[index] = (term_i, term_q)
                continue
            total_i, total_q = totals[index]
            on_i = saturates(total_i, term_i)
            on_q = saturates(total_q, term_q)
            if on_i or on_q:
                adds.append(SaturatingAdd(facet_index, index, on_i, on_q))
            totals[index] = (accumulate(total_i, term_i), accumulate(total_q, term_q))

    return BatchResult([pack_output(total_i, total_q) for total_i, total_q in totals], adds)


def predict(kernel_u, kernel_v, facets, records, tiles, L, F):
    """pred_data words of one batch, with the arguments of run_batch()."""
    return run_batch(kernel_u, kernel_v, facets, records, tiles, L, F).outputs


def compare_outputs(expected, observed):
    """Mismatches as (index, expected, observed); a missing word shows as None."""
    mismatches = []
    for index in range(max(len(expected), len(observed))):
        want = expected[index] if index < len(expected) else None
        got = observed[index] if index < len(observed) else None
        if want != got:
            mismatches.append((index, want, got))
    return mismatches
