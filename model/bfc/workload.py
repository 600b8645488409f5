# ================================================================
# workload.py - deterministic test data generators
# ================================================================

import math
import random
import struct

from .ingress import BEATS_PER_ROW, LANES, PARTITIONS, ROWS_PER_TILE, VALUES, Beat
from .quant import quantize

WORKLOAD_SCALE = 0x42C8999A      # 100.3, far from round numbers so ties stay rare
COLUMNS = VALUES * BEATS_PER_ROW

BF16_NAN = 0x7FC0
BF16_INF = 0x7F80
BF16_NEG_INF = 0xFF80


def fp32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fp32_from_bits(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def fp32_bits_value(bf16):
    """Value of a BF16 bit pattern."""
    return fp32_from_bits(bf16 << 16)


def bf16_bits(value):
    """Nearest BF16 (ties to even) of a Python float."""
    if math.isnan(value):
        return BF16_NAN
    if math.isinf(value) or abs(value) >= 3.4e38:
        return BF16_NEG_INF if value < 0 else BF16_INF
    bits = fp32_bits(value)
    return ((bits + 0x7FFF + ((bits >> 16) & 1)) >> 16) & 0xFFFF


def marked(row_beats, rows=ROWS_PER_TILE):
    """Marks of a regular source tile: row_end on beat 63, tile_end on the last beat."""
    marks = []
    for row in range(rows):
        for beat in range(row_beats):
            marks.append((beat == row_beats - 1, row == rows - 1 and beat == row_beats - 1))
    return marks


def beats_from_grid(grid, marks):
    """grid[row][column] of BF16 bits, one row of 1,536 columns a source row."""
    beats = []
    for index, (row_end, tile_end) in enumerate(marks):
        row = grid[index // BEATS_PER_ROW]
        beat = index % BEATS_PER_ROW
        values = []
        for partition in range(PARTITIONS):
            for lane in range(LANES):
                values.append(row[384 * partition + LANES * beat + lane])
        beats.append(Beat(values, row_end, tile_end))
    return beats


# ----------------------------------------------------------------
# smooth field with noise and spikes
# ----------------------------------------------------------------

def field_rows(rows, seed, scale=WORKLOAD_SCALE, noise=4.0, spike_rate=0.0027, raw_share=0.1):
    """Source rows of the workload field in BF16 bits, in quantization steps of 1/R."""
    rnd = random.Random(seed)
    step = 1.0 / fp32_from_bits(scale)
    waves = []
    for _ in range(4):
        amplitude = rnd.uniform(40.0, 90.0)
        column_period = rnd.uniform(300.0, 1500.0) * rnd.choice((-1, 1))
        row_period = rnd.uniform(40.0, 200.0)
        phase = rnd.uniform(0.0, 2 * math.pi)
        waves.append((amplitude, column_period, row_period, phase))

    grid = []
    for row in range(rows):
        values = []
        for column in range(COLUMNS):
            steps = 0.0
            for amplitude, column_period, row_period, phase in waves:
                steps += amplitude * math.sin(2 * math.pi * (column / column_period + row / row_period) + phase)
            steps += rnd.gauss(0.0, noise)
            if rnd.random() < spike_rate:
                if rnd.random() < raw_share:
                    values.append(rnd.choice((BF16_NAN, 0xFFC1, BF16_INF, BF16_NEG_INF, bf16_bits(1e30))))
                    continue
                steps += rnd.choice((-1, 1)) * rnd.uniform(300.0, 3000.0)
            values.append(bf16_bits(steps * step))
        grid.append(values)
    return grid


def workload(tiles=8, seed=1, scale=WORKLOAD_SCALE):
    """Workload beats with regular marks and the R list per source tile."""
    grid = field_rows(tiles * ROWS_PER_TILE, seed, scale)
    beats = beats_from_grid(grid, marked(BEATS_PER_ROW) * tiles)
    return beats, [scale] * tiles


def burst(tiles=4, seed=2, scale=WORKLOAD_SCALE, runs=6, run_beats=48):
    """Workload with runs of beats whose every value is NaN, infinity or beyond the range."""
    beats, scales = workload(tiles, seed, scale)
    rnd = random.Random(seed + 1000)
    specials = (BF16_NAN, 0xFFC1, BF16_INF, BF16_NEG_INF, bf16_bits(3e30), bf16_bits(-1e25))
    for _ in range(runs):
        start = rnd.randrange(0, len(beats) - run_beats)
        for index in range(start, start + run_beats):
            beats[index].values = [rnd.choice(specials) for _ in range(VALUES)]
    return beats, scales


def spread(tiles=8, seed=3, scale=WORKLOAD_SCALE, spike_rate=0.0146):
    """Workload field with spikes at a rate that gives about 5% outliers, evenly spread.

    A spike makes outliers of itself, its right neighbour and the two values below,
    so the outlier share is a little under four times the spike rate.
    """
    grid = field_rows(tiles * ROWS_PER_TILE, seed, scale, spike_rate=spike_rate)
    beats = beats_from_grid(grid, marked(BEATS_PER_ROW) * tiles)
    return beats, [scale] * tiles


def outlier_runs(tiles=8, seed=4, scale=WORKLOAD_SCALE, run_beats=48, density=0.16, period=512):
    """Field without spikes plus runs of beats thick with spikes, about 5% outliers in all.

    One run of run_beats beats starts at a random offset in every period beats, so at
    the default period every source tile holds one run. At the default density about
    half the values of a run are outliers.
    """
    grid = field_rows(tiles * ROWS_PER_TILE, seed, scale, spike_rate=0.0)
    beats = beats_from_grid(grid, marked(BEATS_PER_ROW) * tiles)
    rnd = random.Random(seed + 2000)
    for start in range(0, len(beats) - period + 1, period):
        first = start + rnd.randrange(0, period - run_beats)
        for index in range(first, first + run_beats):
            values = beats[index].values
            for v in range(VALUES):
                if rnd.random() < density:
                    steps = rnd.choice((-1, 1)) * rnd.uniform(300.0, 3000.0)
                    values[v] = bf16_bits(fp32_bits_value(values[v]) + steps / fp32_from_bits(scale))
    return beats, [scale] * tiles


def dense_runs(tiles=8, seed=5, scale=WORKLOAD_SCALE, run_beats=48, period=950):
    """Field without spikes plus runs of beats whose every value is an outlier (5% in all)."""
    grid = field_rows(tiles * ROWS_PER_TILE, seed, scale, spike_rate=0.0)
    beats = beats_from_grid(grid, marked(BEATS_PER_ROW) * tiles)
    rnd = random.Random(seed + 3000)
    specials = (BF16_NAN, 0xFFC1, BF16_INF, BF16_NEG_INF, bf16_bits(3e30), bf16_bits(-1e25))
    for start in range(0, len(beats) - period + 1, period):
        first = start + rnd.randrange(0, period - run_beats)
        for index in range(first, first + run_beats):
            beats[index].values = [rnd.choice(specials) for _ in range(VALUES)]
    return beats, [scale] * tiles


def noisy(tiles=8, seed=6, scale=WORKLOAD_SCALE, noise=28.0):
    """Workload field without spikes, its Gaussian noise given in quantization steps.

    At 28 steps about 2% of the values come out as outliers and the stream takes
    about 201 bits a beat.
    """
    grid = field_rows(tiles * ROWS_PER_TILE, seed, scale, noise=noise, spike_rate=0.0)
    beats = beats_from_grid(grid, marked(BEATS_PER_ROW) * tiles)
    return beats, [scale] * tiles


# ----------------------------------------------------------------
# worst case for the histograms
# ----------------------------------------------------------------

def worst(tiles=4, scales=(0x3F800000, 0x3F000000, 0x40000000, 0x40800000)):
    """Every lane uses symbols 0..254 in every tile, and each partition one outlier.

    Even rows are zero and odd rows walk by a magnitude that sweeps 0..127 in every
    lane, so each odd row gives the residual d and the even row after it gives -d.
    q stays within +-127, which BF16 holds exactly at a power-of-two R.
    """
    beats = []
    scale_list = []
    for tile in range(tiles):
        scale = scales[tile % len(scales)]
        scale_list.append(scale)
        value_scale = fp32_from_bits(scale)
        rows = []
        for row in range(ROWS_PER_TILE):
            q_row = [0] * COLUMNS
            if row % 2:
                for partition in range(PARTITIONS):
                    previous = 0
                    for beat in range(BEATS_PER_ROW):
                        for lane in range(LANES):
                            magnitude = (beat + 64 * (row // 2) + 37 * lane + 11 * tile) % 128
                            step = -magnitude if previous > 0 else magnitude
                            previous += step
                            q_row[384 * partition + LANES * beat + lane] = previous
            else:
                if row == 0:
                    for partition in range(PARTITIONS):
                        q_row[384 * partition + LANES * (5 + 9 * partition + tile) + partition] = 200
            rows.append([bf16_bits(q / value_scale) for q in q_row])
        beats += beats_from_grid(rows, marked(BEATS_PER_ROW))
    return beats, scale_list


# ----------------------------------------------------------------
# edge values
# ----------------------------------------------------------------

def boundary_pairs(upper=True, limit=4):
    """(v, R) with |vR - q| equal to 0.5 - q 2^-24 exactly, so q is kept and the margin is zero.

    With q = 256u the target 2^24 vR, 256 (u (2^24 - 1) + 2^15) above q or
    256 (u (2^24 + 1) - 2^15) below it, is split into an 8-bit BF16 significand and
    a 24-bit R significand.
    """
    pairs = []
    for u in range(1, 128):
        if upper:
            core = u * ((1 << 24) - 1) + (1 << 15)
        else:
            core = u * ((1 << 24) + 1) - (1 << 15)
        for significand in range(129, 256, 2):
            if core % significand:
                continue
            rest = core // significand
            shift = 0
            while rest % 2 == 0:
                rest //= 2
                shift += 1
            if rest >= 1 << 24:
                continue
            # v = significand 2^-7 in [1, 2), R = rest 2^(shift + 8 - 24 + 7)
            while rest < 1 << 23:
                rest <<= 1
                shift -= 1
            exponent = shift + 8 - 24 + 7 + 23 + 127
            if not 1 <= exponent <= 254:
                continue
            v = (127 << 7) | (significand - 128)
            scale = (exponent << 23) | (rest - (1 << 23))
            q, raw = quantize(v, scale)
            assert not raw and q == 256 * u, (u, significand, q, raw)
            pairs.append((v, scale))
            break
        if len(pairs) >= limit:
            break
    return pairs


def tie_values(scale=0x42C80000):
    """BF16 values whose product with R = 100 ends in exactly one half."""
    values = []
    for eighths in range(1, 256, 2):
        for sign in (0, 1):
            bits = bf16_bits(eighths / 8.0) | (sign << 15)
            values.append(bits)
    return values


def edge_values():
    """Zeros, subnormals, infinities, NaNs and the largest finite values."""
    return [0x0000, 0x8000, 0x0001, 0x8001, 0x007F, 0x0040, 0x0080, 0x8080,
            BF16_INF, BF16_NEG_INF, BF16_NAN, 0xFFC1, 0x7F81, 0xFFFF,
            0x7F7F, 0xFF7F, 0x3F80, 0xBF80]
