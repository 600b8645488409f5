#!/usr/bin/env python3
# ================================================================
# part_cases.py - beats and a fixed code for the partition smoke test
# ================================================================
"""Writes input beats of a smooth noisy field and one fixed code table.

Tiles are full (512 beats) or short, closed at a row mark. A few NaN and
spike values make outliers, and some tiles are dense: one with a run of 150
beats of NaN only, which fills the write queue, a full one with 2% spikes,
and short tiles of NaN only around another run of 150.
"""

import argparse
import math
import os
import random
import struct

LANES = 6


def fixed_lengths():
    """Symbols 0..7 get 4 bits, every other symbol 12 bits."""
    return [4 if s < 8 else 12 for s in range(256)]


def canonical_codes(lengths):
    order = sorted((l, s) for s, l in enumerate(lengths) if l)
    codes = [0] * 256
    code = 0
    previous = order[0][0]
    for i, (length, symbol) in enumerate(order):
        if i:
            code = (code + 1) << (length - previous)
        codes[symbol] = code
        previous = length
    return codes


def reverse(code, length):
    return int(format(code, "0%db" % length)[::-1], 2)


def bf16(value):
    return struct.unpack("<I", struct.pack("<f", value))[0] >> 16


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("out")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    lengths = fixed_lengths()
    codes = canonical_codes(lengths)
    with open(os.path.join(args.out, "codes.hex"), "w") as handle:
        for w in range(64):
            word = 0
            for j in range(4):
                s = 4 * w + j
                word |= ((lengths[s] << 12) | reverse(codes[s], lengths[s])) << (16 * j)
            handle.write("%016x\n" % word)
    with open(os.path.join(args.out, "lengths.txt"), "w") as handle:
        handle.write(" ".join(str(l) for l in lengths) + "\n")

    # (beats, short rows close the tile at a row mark), spike share, NaN run
    tiles = [(512, 0.005, None), (100, 0.005, None), (1, 0.005, None), (3, 0.005, None),
             (512, 0.005, None), (70, 0.005, None), (200, 0.005, (20, 170)), (512, 0.02, None),
             (1, 0.0, (0, 1)), (2, 0.0, (0, 2)), (3, 0.0, (0, 3)), (150, 0.0, (0, 150)),
             (1, 0.0, (0, 1)), (7, 0.0, (0, 7))]
    lines = []
    for tile, (count, share, run) in enumerate(tiles):
        for b in range(count):
            row, beat = divmod(b, 64)
            last = b == count - 1
            row_end = beat == 63 or last
            data = 0
            for lane in range(LANES):
                column = 6 * beat + lane
                value = 20 * math.sin(column / 37 + tile) + 15 * math.cos(row / 2.5) + rng.gauss(0, 0.3)
                if run and run[0] <= b < run[1] or rng.random() < 0.005:
                    value = float("nan")
                elif rng.random() < share:
                    value += rng.choice([-1, 1]) * 300
                data |= bf16(value) << (16 * lane)
            word = (int(last) << 103) | (int(row_end) << 102) | (beat << 96) | data
            lines.append("%026x" % word)
    with open(os.path.join(args.out, "beats.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "counts.txt"), "w") as handle:
        handle.write("+beats=%d +tiles=%d\n" % (len(lines), len(tiles)))


if __name__ == "__main__":
    main()
