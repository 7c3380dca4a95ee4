# Tests of the reference model

from fractions import Fraction
import math
import random

import pytest

import coreg_model as model
from coreg_model import BINS, SLOTS, TAPS, TileSet

TABLES = model.default_tables()
SEED_LIMIT = 1 << 39


def phase_error(phi, rate, position):
    exact = Fraction(rate, 1 << 44) * position * position / 2
    error = Fraction(phi, 2048) - exact
    return abs(error - round(error))


def random_set(rng, lines, lag, last, offset_low, offset_high):
    rate = model.polynomial_seeds([rng.uniform(0.003, 0.007), rng.uniform(-4e-6, 4e-6)],
                                  model.RATE_SCALE)
    ref_time = model.polynomial_seeds([lines / 2 + rng.uniform(-1, 1), rng.uniform(-3e-3, 3e-3)],
                                      model.REF_TIME_SCALE)
    slope = (offset_high - offset_low) / 255
    offset = model.polynomial_seeds([offset_low, slope, rng.uniform(-1e-6, 1e-6)],
                                    model.OFFSET_SCALE)
    return TileSet(lines, lag, last, rate, ref_time, offset)


def random_samples(rng, count, fullscale_share=0.0):
    words = []
    for _ in range(count):
        if rng.random() < fullscale_share:
            sample = (rng.choice((32767, -32767, -32768)), rng.choice((32767, -32767, -32768)))
        else:
            sample = (rng.randint(-6000, 6000), rng.randint(-6000, 6000))
        words.append(model.pack_sample(sample))
    return words


# Forward differences

@pytest.mark.parametrize("seed", range(8))
def test_forward_differences_match_direct_evaluation(seed):
    rng = random.Random(seed)
    seeds = tuple(rng.randint(-SEED_LIMIT, SEED_LIMIT - 1) for _ in range(4))
    if seed == 0:
        seeds = (SEED_LIMIT - 1, SEED_LIMIT - 1, SEED_LIMIT - 1, SEED_LIMIT - 1)
    values = model.evaluate_polynomial(seeds)
    assert values == [model.polynomial_value(seeds, bin) for bin in range(BINS)]


def test_fitted_seeds_follow_the_polynomial():
    # Half an LSB of the third difference grows as C(r, 3), and the lower
    # differences absorb all but about C(255, 3) / 40 of it.
    tolerance = math.comb(255, 3) / 32 * model.RATE_SCALE
    coefficients = [0.0052, 3.1e-6, -7.0e-9, 9.0e-12]
    seeds = model.polynomial_seeds(coefficients, model.RATE_SCALE)
    for bin, value in enumerate(model.evaluate_polynomial(seeds)):
        exact = sum(c * bin ** order for order, c in enumerate(coefficients))
        assert abs(value * model.RATE_SCALE - exact) < tolerance


# Phase accuracy

# The stated range of u, which keeps U above -2^31
LIMIT = 2048 - Fraction(1, 1 << 19)

def test_phase_meets_stated_accuracy():
    rng = random.Random(11)
    bound = Fraction(1, 2048)
    worst = Fraction(0)
    for trial in range(20000):
        if trial % 4:
            rate = rng.randint(-SEED_LIMIT + 1, SEED_LIMIT - 1)
            target = rng.uniform(-2048, 2048)
        else:
            rate = rng.choice((-1, 1)) * (SEED_LIMIT - 1 - rng.randint(0, 1 << 20))
            target = rng.choice((-1, 1)) * (2048 - rng.uniform(0, 1e-3))
        line = rng.randint(0, 2047)
        offset = rng.randint(-SEED_LIMIT + 1, SEED_LIMIT - 1)
        read_time = round((line + offset / 2 ** 32 - target) * 2 ** 24)
        write_time = round((line - target) * 2 ** 24)

        position = line + Fraction(offset, 1 << 32) - Fraction(read_time, 1 << 24)
        if abs(position) < LIMIT:
            phi = model.read_phase(rate, read_time, offset, line)
            worst = max(worst, phase_error(phi, rate, position))

        position = line - Fraction(write_time, 1 << 24)
        if abs(position) < LIMIT:
            phi = model.write_phase(rate, write_time, line)
            worst = max(worst, phase_error(phi, rate, position))
    assert worst < bound


@pytest.mark.parametrize("rate, ref_time, offset, line", [
    (SEED_LIMIT - 1, -(1 << 24) + 15, 0, 2047),
    (-SEED_LIMIT + 1, (1 << 35) - 16, -1, 0),
])
def test_phase_wraps_at_position_word_limit(rate, ref_time, offset, line):
    # abs(u) within 2^-19 line of 2048 truncates to U = -2^31, whose square
    # wraps in the 30-bit Q, so the phase is the rounding constant alone
    position = line + Fraction(offset, 1 << 32) - Fraction(ref_time, 1 << 24)
    assert LIMIT <= abs(position) < 2048
    assert model.read_position(ref_time, offset, line) == 1 << 31
    assert model.read_phase(rate, ref_time, offset, line) == 0
    if offset == 0:
        assert model.write_position(ref_time, line) == 1 << 31
        assert model.write_phase(rate, ref_time, line) == 0


# Hand-worked samples

def test_deramp_of_design_review_case():
    assert model.write_phase(1 << 34, 0, 16) == 256
    cos, sin = model.unfold_phasor(TABLES.phasor, 256)
    assert (cos, sin) == (23170, 23170)
    assert model.deramp((24000, 24000), cos, sin) == ((32767, 0), True)
    assert model.deramp((24000, 24000), 32767, 0) == ((23999, 23999), False)
    assert model.deramp((-32768, 0), 32767, 0) == ((-32767, 0), False)


def test_read_phase_by_hand():
    # k = 2^-10, u = 15.5 lines: 240.25 / 2048 cycle
    assert model.read_phase(1 << 34, 0, 1 << 31, 15) == 240
    assert model.read_phase(1 << 34, 31 << 23, 0, 0) == 240
    assert model.read_phase(-(1 << 34), 0, 1 << 31, 15) == 2048 - 240


def test_phasor_quadrants():
    assert model.unfold_phasor(TABLES.phasor, 0) == (32767, 0)
    assert model.unfold_phasor(TABLES.phasor, 512) == (0, 32767)
    assert model.unfold_phasor(TABLES.phasor, 1024) == (-32767, 0)
    assert model.unfold_phasor(TABLES.phasor, 1536) == (0, -32767)
    table = [0] * 512
    table[5] = 0x80008000
    assert model.unfold_phasor(table, 1024 + 5) == (-32768, -32768)
    assert model.unfold_phasor(table, 512 + 5) == (-32768, -32768)


def test_reramp_and_kernel_rounding():
    assert model.reramp((1000, -2000), 32767, 0) == ((1000, -2000), False)
    assert model.reramp((1000, -2000), 0, 32767) == ((2000, 1000), False)
    assert model.reramp((40000, 0), 32767, 0) == ((32767, 0), True)
    assert model.reramp((-40000, 0), 0, 32767) == ((0, -32768), True)
    assert model.kernel_sum([0, 0, 512, 0, 0, 0], [(0, 0)] * 2 + [(3, -3)] + [(0, 0)] * 3) == (2, -1)
    row = model.kernel_row(TABLES, 0)
    # row 0 weights tap TAPS/2 - 1, the line at floor(m + d), alone
    assert row == [0] * (model.TAPS // 2 - 1) + [1024] + [0] * (model.TAPS // 2)
    centre = model.TAPS // 2 - 1
    taps = [(9, 9)] * centre + [(-32768, 32767)] + [(9, 9)] * (model.TAPS - centre - 1)
    assert model.kernel_sum(row, taps) == (-32768, 32767)


def test_coefficient_rows():
    for row in range(256):
        coefficients = model.kernel_row(TABLES, row)
        assert sum(coefficients) == 1024
        assert all(-2048 <= c < 2048 for c in coefficients)


# Kernel position and taps

@pytest.mark.parametrize("offset, lag, expected", [
    (-1, 5, (0, 0, True)),
    (0, 5, (0, 0, False)),
    (0xAB123456, 5, (0, 0xAB, False)),
    ((1 << 32) + (1 << 31), 5, (1, 0x80, False)),
    ((2 << 32) - 1, 5, (1, 255, False)),
    (2 << 32, 5, (1, 255, True)),
    (-(1 << 32), 4, (0, 0, False)),
    (-(1 << 32) - 1, 4, (0, 0, True)),
    (0x4C000000, 4, (1, 0x4C, False)),
    (1 << 32, 4, (1, 255, True)),
    ((1 << 32) - 1, 6, (0, 0, True)),
    ((3 << 32) - 1, 6, (1, 255, False)),
    (3 << 32, 6, (1, 255, True)),
    (-(2 << 32), 3, (0, 0, False)),
    (-(3 << 32) + 5, 3, (0, 0, True)),
])
def test_kernel_select(offset, lag, expected):
    # The lags above are for six taps; the window moves with TAPS / 2
    assert model.kernel_select(offset, lag + model.TAPS // 2 - 3) == expected


@pytest.mark.parametrize("line, select, expected", [
    (0, 0, [False, False, False, True, True, True, True, True]),
    (0, 1, [False, False, True, True, True, True, True, True]),
    (1, 0, [False, False, True, True, True, True, True, True]),
    (14, 1, [True, True, True, True, False, False, False, False]),
    (15, 0, [True, True, True, True, False, False, False, False]),
    (15, 1, [True, True, True, False, False, False, False, False]),
])
def test_tap_validity_at_tile_edges(line, select, expected):
    # The lists are for eight taps at lag 6; fewer taps drop the outer ones
    # and keep their window with the lag TAPS / 2 - 4 lower
    trim = (8 - model.TAPS) // 2
    lag = 6 + model.TAPS // 2 - 4
    assert model.tap_valid(line, lag, select, 16) == expected[trim:len(expected) - trim]


def test_tap_slot_holds_tap_line():
    for period in range(3 * SLOTS):
        for select in (0, 1):
            written = period - TAPS - 1 + select
            for tap in range(TAPS):
                assert model.tap_slot(period, select, tap) == (written + tap) % SLOTS
                assert model.tap_slot(period, select, tap) != period % SLOTS


# Stream

def run_periods(tables, tile_sets, samples, rng):
    slots = [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(BINS)]
             for _ in range(SLOTS)]
    periods = []
    previous = None
    for index, tile_set in enumerate(tile_sets):
        if previous is not None and not previous.last and tile_set.lag < previous.lag:
            periods += [None] * (previous.lag - tile_set.lag)
        periods += [(index, line) for line in range(tile_set.lines)]
        if tile_set.last:
            periods += [None] * tile_set.lag
        previous = tile_set

    polynomials = [[model.evaluate_polynomial(seeds)
                    for seeds in (tile_set.rate, tile_set.ref_time, tile_set.offset)]
                   for tile_set in tile_sets]
    reading = None
    position = 0
    outputs = []
    sticky = 0
    for period, writing in enumerate(periods):
        if reading and reading[1] < tile_sets[reading[0]].lines - 1:
            reading[1] += 1
        elif writing and writing[1] == tile_sets[writing[0]].lag:
            reading = [writing[0], 0]
        else:
            reading = None

        for bin in range(BINS):
            if writing:
                rate, ref_time, _ = (values[bin] for values in polynomials[writing[0]])
                phi = model.write_phase(rate, ref_time, writing[1])
                sample = model.unpack_sample(samples[position])
                value, saturated = model.deramp(sample, *model.unfold_phasor(tables.phasor, phi))
                sticky |= model.DERAMP_SAT if saturated else 0
                position += 1
            else:
                value = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))

            if reading:
                tile_set = tile_sets[reading[0]]
                line = reading[1]
                rate, ref_time, offset = (values[bin] for values in polynomials[reading[0]])
                select, row, clamped = model.kernel_select(offset, tile_set.lag)
                valid = model.tap_valid(line, tile_set.lag, select, tile_set.lines)
                taps = [slots[model.tap_slot(period, select, tap)][bin] if valid[tap] else (0, 0)
                        for tap in range(TAPS)]
                kernel = model.kernel_sum(model.kernel_row(tables, row), taps)
                phi = model.read_phase(rate, ref_time, offset, line)
                result, saturated = model.reramp(kernel, *model.unfold_phasor(tables.phasor, phi))
                sticky |= model.CLAMP if clamped else 0
                sticky |= model.RERAMP_SAT if saturated else 0
                outputs.append(model.pack_sample(result))

            slots[period % SLOTS][bin] = value
    return outputs, sticky


def test_burst_matches_line_buffer_sequencing():
    rng = random.Random(5)
    tile_sets = [
        random_set(rng, 16, 6, False, 0.6, 3.4),
        random_set(rng, 17, 4, True, -1.9, 1.2),
        random_set(rng, 16, 5, False, 0.3, 1.7),
        random_set(rng, 18, 3, True, -1.6, -0.1),
    ]
    count = sum(tile_set.lines for tile_set in tile_sets) * BINS
    samples = random_samples(rng, count, fullscale_share=0.05)
    expected = model.run_burst(TABLES, tile_sets, samples)
    assert run_periods(TABLES, tile_sets, samples, rng) == expected
    assert expected[1] & model.CLAMP
    assert expected[1] & model.DERAMP_SAT
