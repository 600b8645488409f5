#!/usr/bin/env python3
# ================================================================
# run.py - self-checks of the reference model
# ================================================================

import os
import random
import sys
import time
from fractions import Fraction

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model.bfc import cases                                                  # noqa: E402
from model.bfc.compress import compress, input_bits, output_bits             # noqa: E402
from model.bfc.decode import DecodeError, check_stream                       # noqa: E402
from model.bfc.floats import fp32_value, scale_value                         # noqa: E402
from model.bfc.ingress import split                                          # noqa: E402
from model.bfc.quant import quantize, quantize_exact, reconstruct, within_bound  # noqa: E402
from model.bfc.flow import simulate                                          # noqa: E402
from model.bfc.store import (BUFFER_WORDS, QUEUE_WORDS, STORE_WORDS, admits, fits,  # noqa: E402
                             queue_run, record_pushes, record_words, space_closes,
                             symbol_words, tile_space)
from model.bfc.workload import boundary_pairs, burst, fp32_bits              # noqa: E402

passed = 0
failed = 0


def check(condition, name):
    global passed, failed
    if condition:
        passed += 1
    else:
        failed += 1
        print("FAIL %s" % name)


def rejects(words, tile_ends, beats, scales):
    try:
        check_stream(words, tile_ends, beats, scales)
    except DecodeError:
        return True
    return False


def accepts(words, tile_ends, beats, scales, name):
    try:
        check_stream(words, tile_ends, beats, scales)
        check(True, name)
    except DecodeError as error:
        check(False, "%s: %s" % (name, error))


R100 = fp32_bits(100.0)
R1 = fp32_bits(1.0)

# ----------------------------------------------------------------
# quantizer, hand-worked values
# ----------------------------------------------------------------

# R1 of the design review: 2.125 x 100 = 212.5 is a tie, so it must be raw
check(quantize(0x4008, R100) == (0, True), "2.125 at R = 100 is raw")
check(not within_bound(0x4008, reconstruct(213, R100), R100), "q = 213 at R = 100 breaks the bound")
check(reconstruct(213, R100) == 0x400851EC, "nearest FP32 to 2.13")

hand = [
    (0x3F80, R1, (1, False)),                    # 1.0
    (0xBF80, R1, (-1, False)),                   # -1.0
    (0x3FC0, R1, (0, True)),                     # 1.5 tie
    (0xC040, fp32_bits(2.0), (-6, False)),       # -3.0 x 2
    (0x0000, R100, (0, False)),
    (0x8000, R100, (0, False)),                  # -0 gives q = 0
    (0x7FC0, R100, (0, True)),                   # NaN
    (0xFF80, R100, (0, True)),                   # -inf
    (0x3F80, 0x46FFFF00, (0, True)),             # 1.0 x 32767.5
    (0x3F80, 0x46FFFEFF, (32767, False)),        # margin 2^-24 above the limit
    (0x3F80, 0x46FFFE00, (32767, False)),
    (0x3F7F, 0x46FFFF00, (32640, False)),        # 0.99609375 x 32767.5 = 32639.50195
    (0x0080, 0x7E000000, (0, True)),             # 2^-126 x 2^125 = 0.5
    (0x00C0, 0x7E000000, (1, False)),            # 0.75
    (0x007F, 0x7E000000, (0, False)),            # 127/256, subnormal input
]
for v, scale, expected in hand:
    check(quantize(v, scale) == expected, "quantize %04x at %08x" % (v, scale))
check(reconstruct(0, R100) == 0, "q = 0 decodes to +0.0")
check(reconstruct(-1, R1) == 0xBF800000, "q = -1 at R = 1")
check(reconstruct(1, 0x7E000000) == 0x01000000, "q = 1 at R = 2^125 is 2^-125")

# ----------------------------------------------------------------
# quantizer against rationals, reconstruction is nearest-even
# ----------------------------------------------------------------

random_state = random.Random(7)
mismatches = 0
for _ in range(20000):
    v = random_state.getrandbits(16)
    scale = (random_state.randrange(100, 160) << 23) | random_state.getrandbits(23)
    if quantize(v, scale) != quantize_exact(v, scale):
        mismatches += 1
check(mismatches == 0, "quantize equals the rational rule on 20,000 random pairs")

not_nearest = 0
for _ in range(3000):
    scale = (random_state.randrange(1, 255) << 23) | random_state.getrandbits(23)
    q = random_state.choice((-1, 1)) * random_state.randrange(1, 32768)
    bits = reconstruct(q, scale)
    target = Fraction(q) / scale_value(scale)
    if (bits >> 23) & 0xFF == 0xFF:
        not_nearest += abs(target) < Fraction(2) ** 128 - Fraction(2) ** 103
        continue
    error = abs(fp32_value(bits) - target)
    for neighbour in (bits - 1, bits + 1):
        if (neighbour & 0x7FFFFFFF) >= 0x7F800000 or neighbour & 0x7FFFFFFF == 0x7FFFFFFF:
            continue
        other = abs(fp32_value(neighbour & 0xFFFFFFFF) - target)
        if other < error or (other == error and bits & 1):
            not_nearest += 1
check(not_nearest == 0, "reconstruct gives the nearest FP32, ties to even")

# every BF16 input at three scales
for scale in (R100, fp32_bits(100.3), 0x3A83126F):
    bad = 0
    for v in range(1 << 16):
        q, raw = quantize(v, scale)
        if not raw and not within_bound(v, reconstruct(q, scale), scale):
            bad += 1
    check(bad == 0, "every BF16 input within the bound at R = %08x" % scale)

# margin exactly zero is kept, one unit of R either way crosses it
for upper in (True, False):
    for v, scale in boundary_pairs(upper, 3):
        q, raw = quantize(v, scale)
        check(not raw and within_bound(v, reconstruct(q, scale), scale), "zero margin kept %04x" % v)
        crossing = scale + 1 if upper else scale - 1
        check(quantize(v, crossing)[1], "margin crossed is raw %04x at %08x" % (v, crossing))

# Known limits of the contract: R at or above 2^126 puts q/R in the FP32 subnormal
# range, and R below 2^-120 lets q/R round to infinity. Both break the bound.
for v, scale, note in ((0x0020, 0x7F000001, "subnormal q/R"), (0x7F7F, 0x00800000, "q/R overflow")):
    q, raw = quantize(v, scale)
    broken = not raw and not within_bound(v, reconstruct(q, scale), scale)
    check(broken, "bound check catches %s" % note)
    print("contract limit: v %04x R %08x q %d decodes to %08x, outside the bound (%s)"
          % (v, scale, q, reconstruct(q, scale), note))

# ----------------------------------------------------------------
# ingress marks
# ----------------------------------------------------------------

beats, scales = cases.marks_case()
ingress = split(beats, scales)
check([(t.first_index, t.count) for t in ingress.tiles] ==
      [(0, 512), (512, 512), (1024, 149), (1173, 320), (1493, 263), (1756, 192), (1948, 512),
       (2460, 6), (2466, 301), (2767, 512)],
      "marks case tile places")
check(ingress.row_mark_error_beats == [1172, 1755], "row mark errors")
check(ingress.tile_mark_error_beats == [2459, 2465, 2766], "tile mark errors")
forced = split(beats, scales, forced_closes=[100, 1100])
check([(t.first_position, t.count) for t in forced.tiles[:5]] ==
      [(0, 101), (101, 411), (0, 512), (0, 77), (77, 72)], "forced close keeps the source position")

# ----------------------------------------------------------------
# round trips
# ----------------------------------------------------------------

streams = {}
for name in ("workload", "worst", "edges", "marks"):
    start = time.time()
    beats, scales = cases.CASES[name]()
    stream = compress(beats, scales)
    accepts(stream.words, stream.tile_ends, beats, scales, "round trip %s" % name)
    streams[name] = (beats, scales, stream)
    print("round trip %-8s %5d beats %3d tiles %5d words  %.1f s"
          % (name, len(beats), len(stream.tiles), len(stream.words), time.time() - start))

_, _, stream = streams["worst"]
for tile in stream.tiles:
    check(all(len(words) == 64 for lanes in tile.lane_words for words in lanes),
          "worst tile %d touches every histogram word in every lane" % tile.sequence)
    check(all(tile.histogram), "worst tile %d uses all 256 symbols" % tile.sequence)

_, _, stream = streams["edges"]
check(any(len(set(t.histogram)) == 2 and sum(1 for c in t.histogram if c) == 1 for t in stream.tiles),
      "edges holds a tile of one symbol")

# bursts with forced closes
beats, scales = burst(4)
plain = compress(beats, scales)
closes = [150, 151, 700, 1300, 1301, 1302, 2040]
closed = compress(beats, scales, forced_closes=closes)
check(len(closed.tiles) == len(plain.tiles) + len(closes), "forced closes add tiles")
accepts(closed.words, closed.tile_ends, beats, scales, "round trip burst with forced closes")
accepts(plain.words, plain.tile_ends, beats, scales, "round trip burst")

# ----------------------------------------------------------------
# corruption
# ----------------------------------------------------------------

beats, scales, stream = streams["edges"]
small_beats = beats[70:73]
small_scales = scales[1:4]
small = compress(small_beats, small_scales)
missed = []
for index in range(len(small.words)):
    for bit in range(256):
        words = list(small.words)
        words[index] ^= 1 << bit
        if not rejects(words, small.tile_ends, small_beats, small_scales):
            missed.append((index, bit))
check(not missed, "every single-bit flip of a %d-word stream is caught (missed %s)"
      % (len(small.words), missed[:5]))

beats, scales, stream = streams["workload"]
for index, bit in ((7, 3), (400, 200), (len(stream.words) - 1, 0)):
    words = list(stream.words)
    words[index] ^= 1 << bit
    check(rejects(words, stream.tile_ends, beats, scales), "workload flip word %d bit %d caught" % (index, bit))
ends = list(stream.tile_ends)
ends[100] = not ends[100]
check(rejects(stream.words, ends, beats, scales), "moved out_tile_end caught")
check(rejects(stream.words[:-1], stream.tile_ends[:-1], beats, scales), "missing last word caught")

# ----------------------------------------------------------------
# case files in the repository
# ----------------------------------------------------------------

case_root = os.path.join(ROOT, "tests", "cases")
for name in cases.CASES:
    directory = os.path.join(case_root, name)
    if not os.path.isdir(directory):
        check(False, "case %s present" % name)
        continue
    beats, scales = cases.read_case(directory)
    generated = compress(beats, scales)
    fresh_beats, fresh_scales = cases.CASES[name]()
    check([(b.values, b.row_end, b.tile_end) for b in beats] ==
          [(b.values, b.row_end, b.tile_end) for b in fresh_beats] and scales == fresh_scales,
          "case %s input matches its generator" % name)
    expect_path = os.path.join(directory, "expect.hex")
    if name in cases.INPUT_ONLY:
        check(not os.path.exists(expect_path), "case %s has no expected words" % name)
        continue
    words, tile_ends = cases.read_words(expect_path)
    check(words == generated.words and tile_ends == generated.tile_ends,
          "case %s expected words match the model and huffman.py" % name)
    for path in ("input.hex", "scale.hex", "expect.hex", "summary.txt"):
        with open(os.path.join(directory, path)) as handle:
            check(handle.readline().rstrip("\n") == cases.HEADER, "case %s %s header" % (name, path))
    check(os.path.getsize(os.path.join(directory, "input.hex")) < 500000, "case %s input size" % name)

# ----------------------------------------------------------------
# figures on the workload
# ----------------------------------------------------------------


def limited_huffman_lengths(counts, limit=12):
    """Optimal lengths within the limit (package-merge), for the comparison only."""
    leaves = sorted((counts[s], (s,)) for s in range(256) if counts[s])
    lengths = [0] * 256
    if len(leaves) == 1:
        lengths[leaves[0][1][0]] = 1
        return lengths
    current = list(leaves)
    for _ in range(limit - 1):
        pairs = [(current[i][0] + current[i + 1][0], current[i][1] + current[i + 1][1])
                 for i in range(0, len(current) - 1, 2)]
        current = sorted(leaves + pairs, key=lambda item: item[0])
    for _, symbols in current[:2 * len(leaves) - 2]:
        for symbol in symbols:
            lengths[symbol] += 1
    return lengths


beats, scales, stream = streams["workload"]
outliers = [n for tile in stream.tiles for n in tile.outliers]
values = sum(tile.count for tile in stream.tiles) * 24
code_bits = sum(sum(tile.chunk_bits) for tile in stream.tiles)
exact_bits = 0
for tile in stream.tiles:
    lengths = limited_huffman_lengths(tile.histogram)
    exact_bits += sum(tile.histogram[s] * lengths[s] for s in range(256))
check(code_bits >= exact_bits, "builder code is no shorter than the optimal 12-bit code")
print("workload: %d tiles, compression ratio %.3f (input bits / output bits)"
      % (len(stream.tiles), input_bits(stream) / output_bits(stream)))
print("workload: outlier residuals %.3f%%, per partition-tile mean %.1f min %d max %d"
      % (100.0 * sum(outliers) / values, sum(outliers) / len(outliers), min(outliers), max(outliers)))
print("workload: code bits %d, optimal 12-bit Huffman %d, loss %.2f%%"
      % (code_bits, exact_bits, 100.0 * (code_bits - exact_bits) / exact_bits))

# ----------------------------------------------------------------
# record space in the tile buffers
# ----------------------------------------------------------------

check(symbol_words(512) == 192 and symbol_words(8) == 3 and symbol_words(1) == 1, "symbol words, 3 a 8 beats")
check(record_words(384) == 64 and record_words(385) == 65, "record words, 6 records a word")
check(fits(512, 384) and not fits(512, 385), "a full tile holds 384 records a partition")
check(admits(511, 372) and not admits(511, 373), "the last beat of a full tile is refused above 372 records in its first 510 beats")
check(admits(511, 300, 13) and not admits(511, 300, 14), "reservations count one record word a beat")
check(admits(185, 0, 185) and not admits(186, 0, 186), "a tile closed for space keeps at least 186 beats")

# write queue: words of each beat, and the peak behind the admission check
check(record_pushes([6, 6, 6]) == [(0, 0), (1, 0), (1, 1)], "a full record word waits for the next record")
check(record_pushes([5, 1, 0]) == [(0, 0), (0, 0), (0, 1)], "six records fill a word without opening one")


def outlier_run(length, ends):
    """Beats of six records each; a tile's first beat completes no word."""
    beats = []
    first = False
    for index in range(length):
        beats.append((0 if first else 1, index in ends, index in ends))
        first = index in ends
    return beats


def tile_beats(tiles):
    """Beats of (complete, tile_end, flushed) for tiles given as records a beat."""
    beats = []
    for counts in tiles:
        for index, (complete, flushed) in enumerate(record_pushes(counts)):
            beats.append((complete, index == len(counts) - 1, flushed))
    return beats


worst = 0
for ends in [()] + [(a,) for a in range(24)] + [(a, b) for a in range(24) for b in range(a + 1, 24)]:
    for lead in range(8):
        worst = max(worst, queue_run(outlier_run(30, set(e + lead for e in ends)))[0])
rng = random.Random(7)
for trial in range(300):
    ends = set(rng.sample(range(30), rng.randint(0, 2)))
    gaps = set(t for t in range(60) if rng.random() < 0.3)
    worst = max(worst, queue_run(outlier_run(30, ends), gaps)[0])
print("write queue: peak %d words of %d in runs of outliers only" % (worst, QUEUE_WORDS))
check(worst <= QUEUE_WORDS, "the write queue never overflows in runs of outliers only")

# any records, tiles of any length and gaps, with no bank limit on tile ends
worst = 0
for trial in range(2000):
    tiles = []
    beats_made = 0
    while beats_made < 60:
        length = rng.choice((1, 1, 2, 3, rng.randint(1, 20)))
        tiles.append([rng.choice((0, 6, 6, rng.randint(0, 6))) for _ in range(length)])
        beats_made += length
    gaps = set(t for t in range(150) if rng.random() < rng.choice((0, 0.1, 0.3)))
    worst = max(worst, queue_run(tile_beats(tiles), gaps)[0])
print("write queue: peak %d words of %d with any records and tile ends" % (worst, QUEUE_WORDS))
check(worst <= QUEUE_WORDS, "the write queue never overflows for any records and tile ends")

peak, admitted = queue_run(tile_beats([[6] * 512]))
print("write queue: a full tile of outliers only, %d cycles and peak %d" % (admitted[-1] + 1, peak))
check(peak == QUEUE_WORDS and admitted[-1] + 1 <= 512 * 11 // 8, "outliers only fill the queue at the port's rate")
waits = 0
worst = 0
for trial in range(50):
    counts = [sum(rng.random() < 0.5 for _ in range(6)) for _ in range(512)]
    peak, admitted = queue_run(tile_beats([counts]))
    waits += admitted[-1] + 1 - 512
    worst = max(worst, peak)
print("write queue: half the values outliers, %d waits in 50 full tiles, peak %d" % (waits, worst))
check(waits == 0, "half the values outliers take one beat a cycle")

for name in ("workload", "worst", "edges", "marks"):
    beats, scales, stream = streams[name]
    check(not space_closes(beats, scales), "case %s closes no tile for record space" % name)

beats, scales = burst(4)
closed = compress(beats, scales)
forced = [t for t in closed.tiles if t.close == "forced"]
check(forced, "burst closes a tile for record space")
check(all(min(tile_space(t)["free_words"]) >= 0 for t in closed.tiles), "every burst tile fits its tile buffers")
check(all(t.count < 512 - t.first_position or max(record_words(n) for n in t.outliers) + 192 <= BUFFER_WORDS
          for t in closed.tiles), "no full burst tile exceeds its record words")
print("burst: %d tiles, %d closed for record space, beats %s"
      % (len(closed.tiles), len(forced), [t.count for t in closed.tiles]))

beats, scales, stream = streams["workload"]
figures = simulate(stream)
print("workload: values a cycle %.3f, peak store per partition %s words of %d, records a partition-tile at most %d"
      % (figures["values_per_cycle"], figures["store_peak"], STORE_WORDS, figures["records_peak"]))
check(figures["values_per_cycle"] == 24.0, "workload takes 24 values a cycle with the output ready")
check(max(figures["store_peak"]) <= STORE_WORDS, "workload fits the outlier stores")
check(figures["latency_peak"] <= 1536, "workload code latency within 1,536 cycles")

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
