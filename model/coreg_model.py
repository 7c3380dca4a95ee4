"""Reference model of the coreg azimuth coregistration engine.

It deramps the input samples of a TOPS burst, resamples every range bin in
azimuth with the TAPS-tap kernel and reramps the result at the resampled
position. Every step is bit-exact to the Arithmetic section of the
specification, and run_burst gives the output stream of a burst as the
Sequencing section defines it.
"""

from dataclasses import dataclass
import math

import numpy as np

TAPS = 6
BINS = 256
SLOTS = TAPS + 2
SEED_BITS = 40

RATE_SCALE = 2.0 ** -44
REF_TIME_SCALE = 2.0 ** -24
OFFSET_SCALE = 2.0 ** -32

DERAMP_SAT = 1 << 0
RERAMP_SAT = 1 << 1
CLAMP = 1 << 2


@dataclass
class Tables:
    phasor: list
    coef0: list
    coef1: list


@dataclass
class TileSet:
    lines: int
    lag: int
    last: bool
    rate: tuple
    ref_time: tuple
    offset: tuple


# Integer helpers

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def unpack_sample(word):
    return wrap(word, 16), wrap(word >> 16, 16)


def pack_sample(sample):
    re, im = sample
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


# Polynomials

def evaluate_polynomial(seeds):
    mask = (1 << SEED_BITS) - 1
    a0, a1, a2, a3 = (seed & mask for seed in seeds)
    values = []
    for _ in range(BINS):
        values.append(wrap(a0, SEED_BITS))
        a0, a1, a2 = (a0 + a1) & mask, (a1 + a2) & mask, (a2 + a3) & mask
    return values


def polynomial_value(seeds, bin):
    total = sum(math.comb(bin, order) * seed for order, seed in enumerate(seeds))
    return wrap(total, SEED_BITS)


# Phases

def phase(rate, position):
    position = wrap(position, 32)
    # Q keeps 30 bits, so U = -2^31 (u = -2048 lines) wraps to 0
    square = ((position * position) >> 32) % (1 << 30)
    rate_term = rate >> 10
    return ((rate_term * square + (1 << 31)) % (1 << 43)) >> 32


def write_position(ref_time, line):
    return ((line << 20) - (ref_time >> 4)) % (1 << 32)


def read_position(ref_time, offset, line):
    return ((line << 20) + (offset >> 12) - (ref_time >> 4)) % (1 << 32)


def write_phase(rate, ref_time, line):
    return phase(rate, write_position(ref_time, line))


def read_phase(rate, ref_time, offset, line):
    return phase(rate, read_position(ref_time, offset, line))


def unfold_phasor(phasor, phi):
    word = phasor[phi & 0x1FF]
    cos, sin = wrap(word, 16), wrap(word >> 16, 16)
    quadrant = (phi >> 9) & 3
    if quadrant == 0:
        return cos, sin
    if quadrant == 1:
        return wrap(-sin, 16), cos
    if quadrant == 2:
        return wrap(-cos, 16), wrap(-sin, 16)
    return sin, wrap(-cos, 16)


# Deramp and reramp

def rotate(re, im, cos, sin):
    full_re = (re * cos - im * sin + (1 << 14)) >> 15
    full_im = (re * sin + im * cos + (1 << 14)) >> 15
    result = (sat16(full_re), sat16(full_im))
    return result, result != (full_re, full_im)


def deramp(sample, cos, sin):
    re, im = sample
    return rotate(re, im, cos, -sin)


def reramp(value, cos, sin):
    re, im = value
    return rotate(re, im, cos, sin)


# Kernel position

def kernel_select(offset, lag):
    low = lag - TAPS // 2 - 2
    floor_offset = offset >> 32
    if floor_offset < low:
        return 0, 0, True
    if floor_offset > low + 1:
        return 1, 255, True
    return floor_offset - low, (offset >> 24) & 0xFF, False


def tap_lines(line, lag, select):
    return [line + lag - TAPS - 1 + select + tap for tap in range(TAPS)]


def tap_valid(line, lag, select, lines):
    return [0 <= tap_line < lines for tap_line in tap_lines(line, lag, select)]


def tap_slot(period, select, tap):
    return (period + 1 + select + tap) % SLOTS


# Kernel

def kernel_row(tables, row):
    words = [tables.coef0[row], tables.coef0[256 + row],
             tables.coef1[row], tables.coef1[256 + row]]
    coefficients = []
    for word in words:
        coefficients += [wrap(word, 12), wrap(word >> 16, 12)]
    return coefficients[:TAPS]


def kernel_sum(coefficients, taps):
    sum_re = sum(c * x[0] for c, x in zip(coefficients, taps))
    sum_im = sum(c * x[1] for c, x in zip(coefficients, taps))
    return wrap((sum_re + (1 << 9)) >> 10, 20), wrap((sum_im + (1 << 9)) >> 10, 20)


# Stream

def deramp_tile(tables, tile_set, lines):
    rate = evaluate_polynomial(tile_set.rate)
    ref_time = evaluate_polynomial(tile_set.ref_time)
    buffer = []
    sticky = 0
    for line, samples in enumerate(lines):
        deramped = []
        for bin, sample in enumerate(samples):
            phi = write_phase(rate[bin], ref_time[bin], line)
            cos, sin = unfold_phasor(tables.phasor, phi)
            value, saturated = deramp(sample, cos, sin)
            if saturated:
                sticky |= DERAMP_SAT
            deramped.append(value)
        buffer.append(deramped)
    return buffer, sticky


def output_sample(tables, tile_set, buffer, line, bin, rate, ref_time, offset):
    sticky = 0
    select, row, clamped = kernel_select(offset, tile_set.lag)
    if clamped:
        sticky |= CLAMP
    taps = []
    for tap_line in tap_lines(line, tile_set.lag, select):
        if 0 <= tap_line < tile_set.lines:
            taps.append(buffer[tap_line][bin])
        else:
            taps.append((0, 0))
    value = kernel_sum(kernel_row(tables, row), taps)
    phi = read_phase(rate, ref_time, offset, line)
    cos, sin = unfold_phasor(tables.phasor, phi)
    result, saturated = reramp(value, cos, sin)
    if saturated:
        sticky |= RERAMP_SAT
    return result, sticky


def run_tile(tables, tile_set, lines):
    buffer, sticky = deramp_tile(tables, tile_set, lines)
    rate = evaluate_polynomial(tile_set.rate)
    ref_time = evaluate_polynomial(tile_set.ref_time)
    offset = evaluate_polynomial(tile_set.offset)
    outputs = []
    for line in range(tile_set.lines):
        for bin in range(BINS):
            result, flags = output_sample(tables, tile_set, buffer, line, bin,
                                          rate[bin], ref_time[bin], offset[bin])
            sticky |= flags
            outputs.append(result)
    return outputs, sticky


def run_burst(tables, tile_sets, samples):
    """Return the output words of a burst and the sticky bits it sets.

    samples holds the s_axis words in stream order. Line numbers are relative
    to the tile, and a tile's output depends only on its own input and set.
    """
    outputs = []
    sticky = 0
    position = 0
    for tile_set in tile_sets:
        lines = []
        for _ in range(tile_set.lines):
            words = samples[position:position + BINS]
            lines.append([unpack_sample(word) for word in words])
            position += BINS
        tile_outputs, tile_sticky = run_tile(tables, tile_set, lines)
        outputs += [pack_sample(sample) for sample in tile_outputs]
        sticky |= tile_sticky
    if position != len(samples):
        raise ValueError("sample count does not match the tile sets")
    return outputs, sticky


# Seeds

def binomial_basis():
    return np.array([[math.comb(bin, order) for order in range(4)] for bin in range(BINS)],
                    dtype=float)


def fit_seeds(values, scale):
    """Fit a cubic to the values of bins 0 to 255 and quantize its seeds.

    The highest difference is rounded first, and the lower ones are fitted
    again to absorb its rounding error, which C(r, 3) would otherwise magnify.
    """
    basis = binomial_basis()
    target = np.asarray(values, dtype=float) / scale
    coefficients = np.linalg.lstsq(basis, target, rcond=None)[0]
    seeds = [0, 0, 0, 0]
    for order in range(3, -1, -1):
        seeds[order] = int(round(coefficients[order]))
        residual = target - basis[:, order:] @ np.array(seeds[order:], dtype=float)
        if order:
            coefficients[:order] = np.linalg.lstsq(basis[:, :order], residual, rcond=None)[0]
    limit = 1 << (SEED_BITS - 1)
    if any(not -limit <= seed < limit for seed in seeds):
        raise ValueError("seed out of the 40-bit range")
    return tuple(seeds)


def polynomial_seeds(coefficients, scale):
    bins = np.arange(BINS, dtype=float)
    return fit_seeds(np.polynomial.polynomial.polyval(bins, coefficients), scale)


# Tables

def phasor_table():
    words = []
    for index in range(512):
        angle = 2 * math.pi * index / 2048
        cos = round(32767 * math.cos(angle))
        sin = round(32767 * math.sin(angle))
        words.append(((sin & 0xFFFF) << 16) | (cos & 0xFFFF))
    return words


def kernel_coefficients(fraction, beta=2.5):
    half = TAPS / 2
    weights = []
    for tap in range(TAPS):
        distance = tap - (TAPS // 2 - 1) - fraction
        window = np.i0(beta * math.sqrt(max(0.0, 1 - (distance / half) ** 2))) / np.i0(beta)
        weights.append(np.sinc(distance) * window)
    total = sum(weights)
    quantized = [int(round(1024 * weight / total)) for weight in weights]
    largest = max(range(TAPS), key=lambda tap: abs(quantized[tap]))
    quantized[largest] += 1024 - sum(quantized)
    return quantized


def coefficient_tables():
    coef0 = [0] * 512
    coef1 = [0] * 512
    for row in range(256):
        taps = kernel_coefficients(row / 256) + [0] * (8 - TAPS)
        pairs = [((taps[2 * k + 1] & 0xFFF) << 16) | (taps[2 * k] & 0xFFF) for k in range(4)]
        coef0[row], coef0[256 + row], coef1[row], coef1[256 + row] = pairs
    return coef0, coef1


def default_tables():
    coef0, coef1 = coefficient_tables()
    return Tables(phasor_table(), coef0, coef1)
