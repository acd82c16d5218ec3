"""Unit tests of the reference model."""

import functools
import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import aquifer_model as model  # noqa: E402
from model import make_saturation_vectors  # noqa: E402
from model import make_vectors  # noqa: E402

CASES = Path(__file__).resolve().parent / "cases" / "model"
SATURATION_CASES = Path(__file__).resolve().parent / "cases" / "saturation"
TURN = 1 << 32
PAD = 40


def numpy_rne(values, shift):
    quotient = values >> shift
    remainder = values & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    up = (remainder > half) | ((remainder == half) & (quotient & 1 == 1))
    return quotient + up


# Rounding and saturation

@pytest.mark.parametrize("x, s, expected", [
    (1, 1, 0), (3, 1, 2), (5, 1, 2), (7, 1, 4),
    (-1, 1, 0), (-3, 1, -2), (-5, 1, -2), (-7, 1, -4),
    (2, 2, 0), (6, 2, 2), (10, 2, 2), (14, 2, 4),
    (-2, 2, 0), (-6, 2, -2), (-10, 2, -2), (-14, 2, -4),
    (128, 8, 0), (384, 8, 2), (-128, 8, 0), (-384, 8, -2),
    (5, 2, 1), (7, 2, 2), (-5, 2, -1), (-7, 2, -2),
    (-9, 0, -9), (12345, 0, 12345),
])
def test_rne_ties_to_even(x, s, expected):
    assert model.rne(x, s) == expected


def test_rne_matches_exact_rounding():
    generator = random.Random(3)
    for _ in range(20000):
        shift = generator.randint(1, 40)
        x = generator.randint(-2**50, 2**50)
        if generator.random() < 0.3:
            x = (x >> shift << shift) + (1 << (shift - 1)) * generator.choice((1, -1))
        assert model.rne(x, shift) == round(Fraction(x, 1 << shift))


def test_sat_limits():
    assert model.sat(2**15, 16) == 2**15 - 1
    assert model.sat(2**15 - 1, 16) == 2**15 - 1
    assert model.sat(-2**15, 16) == -2**15
    assert model.sat(-2**15 - 1, 16) == -2**15
    assert model.sat(10**12, 26) == 2**25 - 1
    assert model.sat(-10**12, 26) == -2**25
    assert model.sat(2**31, 32) == 2**31 - 1
    assert model.sat(-2**31 - 5, 32) == -2**31
    assert model.sat(-77, 32) == -77


# Kernel weights

def test_weight_saturates_only_at_minus_one_squared():
    assert model.rne((-2048) * (-2048), 7) == 32768
    assert model.weight(-2048, -2048) == 32767

    taps = np.arange(-2048, 2048, dtype=np.int64)
    products = np.outer(taps, taps)
    weights = numpy_rne(products, 7)
    outside = np.argwhere((weights > 32767) | (weights < -32768))
    assert outside.tolist() == [[0, 0]]

    generator = random.Random(5)
    for _ in range(2000):
        ku = generator.randint(-2048, 2047)
        kv = generator.randint(-2048, 2047)
        assert model.weight(ku, kv) == weights[ku + 2048, kv + 2048] or (ku, kv) == (-2048, -2048)


# Rotation

def test_cordic_constants():
    angles = tuple(round(math.atan(2.0**-k) / (2 * math.pi) * TURN) for k in range(20))
    assert angles == model.CORDIC_ANGLES
    gain = math.prod(math.sqrt(1 + 2.0**(-2 * k)) for k in range(20))
    assert abs(gain - 1.6467602581) < 1e-9
    assert model.GAIN == round(2**18 / gain)


def test_split_phase():
    assert model.split_phase(0) == (0, 0)
    assert model.split_phase(2**29 - 1) == (0, 2**29 - 1)
    assert model.split_phase(2**29) == (1, -2**29)
    assert model.split_phase(2**30) == (1, 0)
    assert model.split_phase(3 * 2**30 + 2**29) == (0, -2**29)
    assert model.split_phase(TURN - 1) == (0, -1)


def rotation_error_bound(c_re, c_im):
    """Bound on |model - exact| in Q8.24 steps.

    The residual angle after 20 iterations is at most A[19], the gain is off by |G K / 2^18 - 1|, and
    the 19 rounded shifts add at most half a step each to x and y, grown by the CORDIC gain and the
    gain multiply (about 2.43 steps of Q8.24 for each step of Q6.22).
    """
    gain = math.prod(math.sqrt(1 + 2.0**(-2 * k)) for k in range(20))
    residual = model.CORDIC_ANGLES[-1] / TURN * 2 * math.pi
    gain_error = abs(model.GAIN * gain / 2**18 - 1)
    magnitude = 4 * math.hypot(c_re, c_im)
    return magnitude * (residual + gain_error) + 19 * 0.5 * math.sqrt(2) * gain * 2.43 + 1


def exact_rotation(c_re, c_im, phase_value):
    angle = 2 * math.pi * phase_value / TURN
    return (4 * (c_re * math.cos(angle) - c_im * math.sin(angle)),
            4 * (c_re * math.sin(angle) + c_im * math.cos(angle)))


def full_scale_inputs():
    top = 2**25 - 1
    bottom = -2**25
    return [(x, y) for x in (top, bottom, 0) for y in (top, bottom, 0) if (x, y) != (0, 0)]


@pytest.mark.parametrize("quadrant", range(4))
def test_rotation_matches_floating_point(quadrant):
    generator = random.Random(10 + quadrant)
    inputs = full_scale_inputs()
    inputs += [(generator.randint(-2**25, 2**25 - 1), generator.randint(-2**25, 2**25 - 1)) for _ in range(300)]
    inputs += [(generator.randint(-2**12, 2**12), generator.randint(-2**12, 2**12)) for _ in range(100)]
    centre = quadrant * 2**30
    phases = [(centre + offset) % TURN for offset in (-2**29, -2**29 + 1, -1, 0, 1, 2**29 - 1)]
    phases += [(centre + generator.randint(-2**29, 2**29 - 1)) % TURN for _ in range(40)]

    worst = 0.0
    for c_re, c_im in inputs:
        for phase_value in phases:
            assert model.split_phase(phase_value)[0] == quadrant
            i_value, q_value = model.rotate(c_re, c_im, phase_value)
            i_exact, q_exact = exact_rotation(c_re, c_im, phase_value)
            error = math.hypot(i_value - i_exact, q_value - q_exact)
            bound = rotation_error_bound(c_re, c_im)
            assert error <= bound, (c_re, c_im, phase_value, error, bound)
            worst = max(worst, error / bound)
    assert worst > 0.01


def test_cordic_stays_inside_28_bits_at_full_scale():
    limit = 2**27
    largest = 0
    phases = list(range(0, TURN, 2**22))
    phases += [(quarter * 2**30 + offset) % TURN for quarter in range(4) for offset in (-2**29, 2**29 - 1, 2**28)]
    for c_re, c_im in full_scale_inputs():
        for phase_value in phases:
            quadrant, residual = model.split_phase(phase_value)
            x, y = model.pre_rotate(c_re, c_im, quadrant)
            for x, y, z in model.cordic_trace(x, y, residual):
                assert -limit <= x < limit and -limit <= y < limit
                assert -2**31 <= z < 2**31
                largest = max(largest, abs(x), abs(y))
            i_value, q_value = model.rotate(c_re, c_im, phase_value)
            assert -2**31 <= i_value < 2**31 and -2**31 <= q_value < 2**31
    assert largest > 0.5 * limit


def test_half_turn_of_most_negative_input_does_not_wrap():
    assert model.pre_rotate(-2**25, -2**25, 2) == (2**25, 2**25)
    i_value, q_value = model.rotate(-2**25, -2**25, 2**31)
    assert abs(i_value - 2**27) < 1000 and abs(q_value - 2**27) < 1000
    i_value, q_value = model.rotate(-2**25, 0, 0)
    assert abs(i_value + 2**27) < 1000 and abs(q_value) < 1000


def test_rotate_rejects_input_beyond_26_bits():
    with pytest.raises(ValueError):
        model.rotate(2**25, 0, 0)


def test_rotation_input_rounding():
    assert model.round_to_cordic(384) == 2
    assert model.round_to_cordic(-384) == -2
    assert model.round_to_cordic(2**40) == 2**25 - 1
    assert model.round_to_cordic(-2**40) == -2**25


# Facet phase

def test_phase_wraps_modulo_one_turn():
    cell = 256
    quarter = 2**30
    assert model.phase(3 * cell, 0, 0, quarter, 0, 0) == 3 * quarter
    assert model.phase(5 * cell, 0, 0, quarter, 0, 0) == quarter
    assert model.phase(-cell, 0, 0, quarter, 0, 0) == 3 * quarter
    assert model.phase(0, -cell, 0, 0, quarter, 0) == 3 * quarter
    assert model.phase(0, 0, 8 * cell, 0, 0, quarter) == 0

    # p40 = 2^40 - 128 rounds up to a whole turn, which is phase 0
    assert model.phase(-1, 0, 0, 128, 0, 0) == 0
    assert model.phase(-1, 0, 0, 384, 0, 0) == TURN - 2

    generator = random.Random(21)
    for _ in range(2000):
        u, v, w = (generator.randint(-2**19, 2**19 - 1) for _ in range(3))
        cu, cv, cw = (generator.randint(-2**31, 2**31 - 1) for _ in range(3))
        value = model.phase(u, v, w, cu, cv, cw)
        turns = Fraction(u * cu + v * cv + w * cw, 2**40)
        expected = round((turns - math.floor(turns)) * TURN) % TURN
        assert value == expected

        # a whole cell times one more turn per cell is a whole turn
        whole = u >> 8 << 8
        assert model.phase(whole, v, w, cu + TURN, cv, cw) == model.phase(whole, v, w, cu, cv, cw)


# Bank map and reads

def test_bank_map_is_one_to_one():
    places = set()
    for slot in range(2):
        for row in range(64):
            for word in range(16):
                bank, address = model.bank_map(slot, row, word)
                assert 0 <= bank < 8 and 0 <= address < 256
                assert bank >> 2 == row & 1
                places.add((bank, address))
    assert len(places) == 2 * 64 * 16


@pytest.mark.parametrize("slot", range(2))
def test_reads_conflict_free_with_rotating_idle_bank(slot):
    for col0 in range(-9, 65):
        for row0 in range(-9, 65):
            pairs = model.grid_reads(col0, row0, slot)
            rows_read = set()
            idle = [set(), set()]
            for reads in pairs:
                banks = [read.bank for read in reads]
                assert len(banks) == len(set(banks))
                for read in reads:
                    assert read.bank >> 2 == read.lane
                    assert (read.bank, read.address) == model.bank_map(slot, read.row, read.word)
                    rows_read.add(read.row)
                for group in range(2):
                    free = {bank for bank in range(4 * group, 4 * group + 4)} - set(banks)
                    assert free
                    idle[group] |= free
            assert idle[0] == {0, 1, 2, 3} and idle[1] == {4, 5, 6, 7}

            expected_rows = {row for row in range(row0, row0 + 8) if 0 <= row < 64}
            if any(0 <= col < 64 for col in range(col0, col0 + 8)):
                assert rows_read == expected_rows
            else:
                assert rows_read == set()


def test_reads_cover_support_words():
    for col0 in range(-9, 65):
        for row0 in range(0, 57):
            words = {read.word for reads in model.grid_reads(col0, row0) for read in reads}
            needed = {col >> 2 for col in range(col0, col0 + 8) if 0 <= col < 64}
            assert words == needed


def test_bank_never_read_more_than_six_edges_in_a_row():
    generator = random.Random(8)
    positions = [(generator.randint(-4, 60), generator.randint(-4, 60)) for _ in range(4000)]
    positions += [(1, 3), (1, 7)] * 50
    run = [0] * 8
    longest = 0
    for col0, row0 in positions:
        for reads in model.grid_reads(col0, row0):
            banks = {read.bank for read in reads}
            for bank in range(8):
                run[bank] = run[bank] + 1 if bank in banks else 0
                longest = max(longest, run[bank])
    assert 4 <= longest <= 6


# Support and tile edges

def random_tile(generator, scale=32767):
    return [[(generator.randint(-scale - 1, scale), generator.randint(-scale - 1, scale)) for _ in range(64)]
            for _ in range(64)]


def padded_support_sum(tile, ku, kv, col0, row0):
    cells = np.zeros((64 + 2 * PAD, 64 + 2 * PAD, 2), dtype=np.int64)
    cells[PAD:PAD + 64, PAD:PAD + 64] = np.array(tile, dtype=np.int64)
    weights = numpy_rne(np.outer(np.array(kv, dtype=np.int64), np.array(ku, dtype=np.int64)), 7)
    weights = np.clip(weights, -32768, 32767)
    assert -PAD <= min(col0, row0) and max(col0, row0) <= 64 + PAD - 8
    patch = cells[row0 + PAD:row0 + PAD + 8, col0 + PAD:col0 + PAD + 8]
    return int((patch[:, :, 0] * weights).sum()), int((patch[:, :, 1] * weights).sum())


def test_support_sum_against_padded_tile():
    generator = random.Random(31)
    tile = random_tile(generator)
    for _ in range(600):
        ku = [generator.randint(-2048, 2047) for _ in range(8)]
        kv = [generator.randint(-2048, 2047) for _ in range(8)]
        col0 = generator.randint(-10, 66)
        row0 = generator.randint(-10, 66)
        assert model.support_sum(tile, ku, kv, col0, row0) == padded_support_sum(tile, ku, kv, col0, row0)


def test_support_off_the_tile_reads_zero():
    tile = [[(32767, -32768)] * 64 for _ in range(64)]
    ones = [2047] * 8
    for col0, row0 in ((-8, 10), (64, 10), (10, -8), (10, 64), (-20, -20), (100, 5)):
        assert model.support_sum(tile, ones, ones, col0, row0) == (0, 0)

    # one column left on each side
    single = model.weight(2047, 2047) * 8
    assert model.support_sum(tile, ones, ones, -7, 10) == (32767 * single, -32768 * single)
    assert model.support_sum(tile, ones, ones, 63, 10) == (32767 * single, -32768 * single)
    assert model.support_sum(tile, ones, ones, 10, -7) == (32767 * single, -32768 * single)
    assert model.support_sum(tile, ones, ones, 10, 63) == (32767 * single, -32768 * single)


def test_kernel_u_weights_columns_and_kernel_v_rows():
    tile = [[(0, 0)] * 64 for _ in range(64)]
    tile[22][13] = (1000, -3)
    ku = [11, 22, 33, 44, 55, 66, 77, 88]
    kv = [-101, -202, -303, -404, -505, -606, -707, -808]
    col0, row0 = 10, 20
    expected = model.weight(ku[3], kv[2])
    assert model.support_sum(tile, ku, kv, col0, row0) == (1000 * expected, -3 * expected)

    record = model.Record(u=(13 + 3 - 5) * 256 + 7, v=(20 + 3 + 4) * 256 + 200, w=0, last=False)
    facet = model.Facet(cu=0, cv=0, cw=0, u0=5, v0=-4)
    assert model.support_origin(record, facet) == (13 - 5 - 5, 27 - 3 + 4)
    negative = model.Record(u=-1, v=-256, w=0, last=False)
    assert model.support_origin(negative, model.Facet(0, 0, 0, 0, 0)) == (-4, -4)


# Accumulation

def test_accumulate_saturates():
    top = 2**31 - 1
    bottom = -2**31
    assert model.accumulate(top, 1) == top
    assert model.accumulate(top - 5, 5) == top
    assert model.accumulate(top, -1) == top - 1
    assert model.accumulate(bottom, -1) == bottom
    assert model.accumulate(bottom, top) == -1
    assert model.accumulate(12, -20) == -8


def full_scale_batch(facet_count, cu):
    kernel = [model.encode_kernel([-2048] * 8)] * 256
    tile = model.encode_tile([[(-32768, -32768)] * 64 for _ in range(64)])
    record = model.encode_record(16 * 256, 16 * 256, 0, last=True)
    facet = model.encode_facet(cu, 0, 0, 0, 0)
    return kernel, kernel, [facet] * facet_count, [record], [tile] * facet_count


def test_predict_saturates_running_sum():
    # cu = 2^27 turns 16 cells into half a turn
    half_turn = 2**27

    single = model.unpack_output(model.predict(*full_scale_batch(1, 0), 1, 1)[0])
    assert abs(single[0] + 2**27) < 1000 and abs(single[1] + 2**27) < 1000
    flipped = model.unpack_output(model.predict(*full_scale_batch(1, half_turn), 1, 1)[0])
    assert abs(flipped[0] - 2**27) < 1000 and abs(flipped[1] - 2**27) < 1000

    total = model.unpack_output(model.predict(*full_scale_batch(20, 0), 1, 20)[0])
    assert total == (-2**31, -2**31)
    total = model.unpack_output(model.predict(*full_scale_batch(20, half_turn), 1, 20)[0])
    assert total == (2**31 - 1, 2**31 - 1)


# Accumulator saturation flag

def test_saturates_only_when_the_sum_leaves_32_bits():
    top = 2**31 - 1
    bottom = -2**31
    assert not model.saturates(top - 1, 1)
    assert model.saturates(top, 1)
    assert model.saturates(top - 5, 6)
    assert not model.saturates(bottom + 1, -1)
    assert model.saturates(bottom, -1)
    assert not model.saturates(top, -1)
    assert not model.saturates(bottom, top)
    assert model.saturates(top, top) and model.saturates(bottom, bottom)


def test_run_batch_matches_predict():
    generator = random.Random(45)
    batch = random_batch(generator, 10, 3)
    result = model.run_batch(*batch, 10, 3)
    assert result.outputs == model.predict(*batch, 10, 3)
    assert not result.saturated and result.adds == []


def test_saturating_adds_of_a_full_scale_batch():
    # each term is a little below -2^27 on both parts, so the add of facet 15 passes -2^31
    result = model.run_batch(*full_scale_batch(20, 0), 1, 20)
    assert result.saturated
    assert result.saturating_facets() == [15, 16, 17, 18, 19]
    assert all(add.index == 0 and add.on_i and add.on_q for add in result.adds)
    assert not model.run_batch(*full_scale_batch(15, 0), 1, 15).saturated


def test_first_facet_is_never_an_add():
    assert not model.run_batch(*full_scale_batch(1, 0), 1, 1).saturated
    assert min(add.facet for add in model.run_batch(*full_scale_batch(30, 0), 1, 30).adds) > 0


@functools.lru_cache(maxsize=None)
def saturation_build():
    return make_saturation_vectors.build_batches()


def saturation_batches():
    return saturation_build()[3]


def test_saturation_batches_saturate_on_one_part():
    batches = {batch["name"]: batch for batch in saturation_batches()}
    for name, on_i in (("q_positive", False), ("q_negative", False), ("i_positive", True), ("i_negative", True)):
        adds = batches[name]["result"].adds
        assert [(add.facet, add.index) for add in adds] == [(11, 2)], name
        assert all(add.on_i == on_i and add.on_q != on_i for add in adds), name

    # the last visibility saturates, so the add's operands are left overflowing
    for name in ("q_positive", "q_negative", "i_positive", "i_negative", "sweep"):
        batch = batches[name]
        last = batch["result"].adds[-1]
        assert (last.facet, last.index) == (len(batch["cells"]) - 1, len(batch["records"]) - 1), name

    sweep = batches["sweep"]["result"]
    assert sweep.saturating_facets() == list(range(11, len(batches["sweep"]["cells"])))
    assert len(sweep.adds) == len(sweep.saturating_facets())


def test_near_miss_and_first_facet_batches_stay_clear():
    batches = {batch["name"]: batch for batch in saturation_batches()}
    assert not batches["first_facet"]["result"].saturated
    near_miss = batches["near_miss"]["result"]
    assert not near_miss.saturated
    (_, q_first), (i_second, _) = [model.unpack_output(word) for word in near_miss.outputs]
    assert 2**31 - 2**23 < q_first < 2**31
    assert -2**31 <= i_second < -2**31 + 2**23

    # one more step of the last cell pushes both over
    records = batches["near_miss"]["records"]
    cells = list(batches["near_miss"]["cells"])
    re, _ = model.decode_cell(cells[-1])
    cells[-1] = model.encode_cell(re + 1, re + 1)
    kernel_u, kernel_v, facets, _ = saturation_build()
    tiles = [make_saturation_vectors.constant_tile(cell) for cell in cells]
    result = model.run_batch(kernel_u, kernel_v, facets, records, tiles, len(records), len(cells))
    assert {(add.index, add.on_i, add.on_q) for add in result.adds} == {(0, False, True), (1, True, False)}


# Whole batch

def random_batch(generator, length, facet_count):
    kernel_u = [model.encode_kernel([generator.randint(-300, 1200) for _ in range(8)]) for _ in range(256)]
    kernel_v = [model.encode_kernel([generator.randint(-300, 1200) for _ in range(8)]) for _ in range(256)]
    facets = [model.encode_facet(*(generator.randint(-2**31, 2**31 - 1) for _ in range(3)),
                                 generator.randint(-40, -20), generator.randint(-40, -20))
              for _ in range(facet_count)]
    records = [model.encode_record(generator.randint(-40 * 256, 40 * 256), generator.randint(-40 * 256, 40 * 256),
                                   generator.randint(-2**19, 2**19 - 1), index == length - 1)
               for index in range(length)]
    tiles = [model.encode_tile(random_tile(generator, 6000)) for _ in range(facet_count)]
    return kernel_u, kernel_v, facets, records, tiles


def floating_point_prediction(kernel_u, kernel_v, facets, records, tiles, length, facet_count):
    table_u = np.array([model.decode_kernel(word) for word in kernel_u], dtype=np.int64)
    table_v = np.array([model.decode_kernel(word) for word in kernel_v], dtype=np.int64)
    outputs = np.zeros(length, dtype=complex)
    magnitudes = np.zeros(length)
    for facet_index in range(facet_count):
        facet = model.decode_facet(facets[facet_index])
        cells = np.zeros((64 + 2 * PAD, 64 + 2 * PAD), dtype=complex)
        grid = np.array(model.decode_tile(tiles[facet_index]), dtype=np.float64)
        cells[PAD:PAD + 64, PAD:PAD + 64] = grid[:, :, 0] + 1j * grid[:, :, 1]
        for index in range(length):
            record = model.decode_record(records[index])
            col0 = math.floor(record.u / 256) - 3 - facet.u0
            row0 = math.floor(record.v / 256) - 3 - facet.v0
            weights = numpy_rne(np.outer(table_v[record.v % 256], table_u[record.u % 256]), 7)
            assert -PAD <= min(col0, row0) and max(col0, row0) <= 64 + PAD - 8
            patch = cells[row0 + PAD:row0 + PAD + 8, col0 + PAD:col0 + PAD + 8]
            support = (patch * weights).sum() / 2**30
            turns = (record.u * facet.cu + record.v * facet.cv + record.w * facet.cw) % 2**40 / 2**40
            outputs[index] += support * np.exp(2j * math.pi * turns)
            magnitudes[index] += abs(support)
    return outputs, magnitudes


def test_predict_against_floating_point():
    generator = random.Random(41)
    length, facet_count = 40, 4
    batch = random_batch(generator, length, facet_count)
    words = model.predict(*batch, length, facet_count)
    exact, magnitudes = floating_point_prediction(*batch, length, facet_count)

    # each term is off by at most 3.4e-6 from rounding and 3.7e-6 of its size from the CORDIC and gain
    for word, value, magnitude in zip(words, exact, magnitudes):
        i_value, q_value = model.unpack_output(word)
        error = abs(complex(i_value, q_value) / 2**24 - value)
        assert error < 3.5e-6 * facet_count + 4e-6 * magnitude


def test_single_facet_output_is_the_term():
    generator = random.Random(43)
    kernel_u, kernel_v, facets, records, tiles = random_batch(generator, 12, 1)
    words = model.predict(kernel_u, kernel_v, facets, records, tiles, 12, 1)
    table_u = [model.decode_kernel(word) for word in kernel_u]
    table_v = [model.decode_kernel(word) for word in kernel_v]
    tile = model.decode_tile(tiles[0])
    facet = model.decode_facet(facets[0])
    for word, record_word in zip(words, records):
        term = model.visibility_term(model.decode_record(record_word), facet, tile, table_u, table_v)
        assert model.unpack_output(word) == term


def test_predict_checks_batch_size():
    generator = random.Random(44)
    batch = random_batch(generator, 2, 1)
    with pytest.raises(ValueError):
        model.predict(*batch, 0, 1)
    with pytest.raises(ValueError):
        model.predict(*batch, 3, 1)
    with pytest.raises(ValueError):
        model.predict(*batch, 2, 2)


# Port word layouts

def test_record_and_facet_fields():
    word = model.encode_record(-1, 0x7FFFF, -0x80000, last=True)
    assert word == (1 << 63) | (0x80000 << 40) | (0x7FFFF << 20) | 0xFFFFF
    assert model.decode_record(word) == model.Record(-1, 0x7FFFF, -0x80000, True)
    assert model.decode_record(word & ~(1 << 63)).last is False

    word = model.encode_facet(-2, 3, -2**31, -32768, 32767, spare=(1 << 128) - 1)
    assert word & 0xFFFFFFFF == 2**32 - 2
    assert (word >> 32) & 0xFFFFFFFF == 3
    assert (word >> 64) & 0xFFFFFFFF == 2**31
    assert (word >> 96) & 0xFFFF == 0x8000
    assert (word >> 112) & 0xFFFF == 0x7FFF
    assert model.decode_facet(word) == model.Facet(-2, 3, -2**31, -32768, 32767)


def test_kernel_entry_layout():
    taps = [-2048, 2047, -1, 0, 1, 100, -100, 5]
    word = model.encode_kernel(taps)
    for tap, value in enumerate(taps):
        assert (word >> (12 * tap)) & 0xFFF == value & 0xFFF
    assert word >> 96 == 0
    assert model.decode_kernel(word) == tuple(taps)


def test_fill_beat_layout():
    tile = [[(row * 64 + col, -(row * 64 + col) - 1) for col in range(64)] for row in range(64)]
    beats = model.encode_tile(tile)
    assert len(beats) == 512
    for beat, data in enumerate(beats):
        pair = beat >> 4
        word = beat & 15
        for cell in range(4):
            low = (data >> (32 * cell)) & 0xFFFFFFFF
            high = (data >> (128 + 32 * cell)) & 0xFFFFFFFF
            assert model.decode_cell(low) == tile[2 * pair][4 * word + cell]
            assert model.decode_cell(high) == tile[2 * pair + 1][4 * word + cell]
            assert low & 0xFFFF == (2 * pair * 64 + 4 * word + cell) & 0xFFFF
        assert model.beat_bank(beat) == model.bank_map(0, 2 * pair, word)[0]
        assert model.beat_bank(beat) + 4 == model.bank_map(1, 2 * pair + 1, word)[0]
    assert model.decode_tile(beats) == tile


# Vector files

def read_cases():
    return {name: make_vectors.read_memh(CASES / f"{name}.memh") for name in make_vectors.DIGITS}


def test_vector_files_are_current_and_well_formed():
    built = make_vectors.build_batch()
    for name, digits in make_vectors.DIGITS.items():
        lines = (CASES / f"{name}.memh").read_text().splitlines()
        assert lines[0] == make_vectors.HEADER
        assert all(len(line) == digits for line in lines[1:])
        assert make_vectors.read_memh(CASES / f"{name}.memh") == built[name]


def test_vector_expected_matches_model():
    cases = read_cases()
    params = cases["params"]
    assert len(params) == 1
    length = (params[0] >> 16) + 1
    facet_count = (params[0] & 0xFFFF) + 1
    assert len(cases["kernel_u"]) == len(cases["kernel_v"]) == 256
    assert len(cases["facets"]) == 64
    assert len(cases["records"]) == length
    assert len(cases["tiles"]) == 512 * facet_count
    assert len(cases["expected"]) == length

    tiles = [cases["tiles"][n * 512:(n + 1) * 512] for n in range(facet_count)]
    observed = model.predict(cases["kernel_u"], cases["kernel_v"], cases["facets"], cases["records"], tiles,
                             length, facet_count)
    assert model.compare_outputs(cases["expected"], observed) == []

    lasts = [model.decode_record(word).last for word in cases["records"]]
    assert lasts == [False] * (length - 1) + [True]


def test_vectors_cover_edges_and_full_scale():
    cases = read_cases()
    length = (cases["params"][0] >> 16) + 1
    facet_count = (cases["params"][0] & 0xFFFF) + 1
    table_u = [model.decode_kernel(word) for word in cases["kernel_u"]]
    table_v = [model.decode_kernel(word) for word in cases["kernel_v"]]
    off = partial = clipped = 0
    for facet_index in range(facet_count):
        facet = model.decode_facet(cases["facets"][facet_index])
        tile = model.decode_tile(cases["tiles"][facet_index * 512:(facet_index + 1) * 512])
        for word in cases["records"][:length]:
            record = model.decode_record(word)
            col0, row0 = model.support_origin(record, facet)
            inside = sum(0 <= col0 + i < 64 and 0 <= row0 + j < 64 for i in range(8) for j in range(8))
            off += inside == 0
            partial += 0 < inside < 64
            sums = model.support_sum(tile, table_u[record.u & 0xFF], table_v[record.v & 0xFF], col0, row0)
            clipped += any(abs(model.rne(value, 8)) >= 2**25 for value in sums)
    assert off >= facet_count
    assert partial >= 3 * facet_count
    assert clipped >= facet_count


def test_comparison_catches_one_wrong_value():
    cases = read_cases()
    expected = cases["expected"]
    wrong = list(expected)
    wrong[5] ^= 1 << 40
    mismatches = model.compare_outputs(expected, wrong)
    assert mismatches == [(5, expected[5], wrong[5])]
    assert model.compare_outputs(expected, list(expected)) == []
    assert model.compare_outputs(expected, expected[:-1]) == [(len(expected) - 1, expected[-1], None)]


def read_saturation_cases():
    return {name: make_vectors.read_memh(SATURATION_CASES / f"{name}.memh") for name in make_saturation_vectors.DIGITS}


def test_saturation_files_are_current_and_well_formed():
    built = make_saturation_vectors.build_files()
    for name, digits in make_saturation_vectors.DIGITS.items():
        lines = (SATURATION_CASES / f"{name}.memh").read_text().splitlines()
        assert lines[0] == make_saturation_vectors.HEADER
        assert all(len(line) == digits for line in lines[1:])
        assert make_vectors.read_memh(SATURATION_CASES / f"{name}.memh") == built[name]


def test_saturation_files_match_model():
    cases = read_saturation_cases()
    assert len(cases["kernel_u"]) == len(cases["kernel_v"]) == 256
    assert len(cases["facets"]) == 64
    first_record = first_pass = 0
    flags = []
    for params in cases["params"]:
        length = (params >> 16) + 1
        facet_count = (params & 0xFFFF) + 1
        records = cases["records"][first_record:first_record + length]
        cells = cases["cells"][first_pass:first_pass + facet_count]
        tiles = [make_saturation_vectors.constant_tile(cell) for cell in cells]
        result = model.run_batch(cases["kernel_u"], cases["kernel_v"], cases["facets"], records, tiles, length,
                                 facet_count)
        assert result.outputs == cases["expected"][first_record:first_record + length]
        passes = cases["saturation"][first_pass:first_pass + facet_count]
        assert [facet for facet, word in enumerate(passes) if word] == result.saturating_facets()
        assert [model.decode_record(word).last for word in records] == [False] * (length - 1) + [True]
        flags.append(result.saturated)
        first_record += length
        first_pass += facet_count
    assert first_record == len(cases["records"]) == len(cases["expected"])
    assert first_pass == len(cases["cells"]) == len(cases["saturation"])
    assert flags == [True, True, True, True, False, False, True]
