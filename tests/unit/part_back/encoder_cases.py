#!/usr/bin/env python3
# ================================================================
# encoder_cases.py - random tiles and code tables for the encoder test
# ================================================================
"""Writes the stimulus and the expected chunk words of the encoder unit test.

The reference packs each tile's codes from bit 0 upwards, first code bit at
the lowest position, into 128-bit words. With --corrupt one expected bit is
flipped, so that the testbench can be seen to fail.
"""

import argparse
import os
import random

LANES = 6
MAX_BITS = 12
WORD_BITS = 128


def random_lengths(rng, used):
    """Code lengths of a random prefix tree with `used` leaves, depth <= 12."""
    if used == 1:
        return [1]
    leaves = [0]
    while len(leaves) < used:
        candidates = [i for i, depth in enumerate(leaves) if depth < MAX_BITS]
        i = rng.choice(candidates)
        depth = leaves.pop(i)
        leaves += [depth + 1, depth + 1]
    # Some tables are left incomplete
    if used > 2 and rng.random() < 0.3:
        deepest = max(range(len(leaves)), key=lambda i: leaves[i])
        leaves[deepest] = min(leaves[deepest] + rng.randint(1, 3), MAX_BITS)
    return leaves


def random_table(rng):
    used = rng.choice([1, 2, 3, rng.randint(4, 40), rng.randint(40, 256), 256])
    symbols = rng.sample(range(256), used)
    lengths = [0] * 256
    for symbol, length in zip(symbols, random_lengths(rng, used)):
        lengths[symbol] = length
    return lengths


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
    return int(format(code, "0%db" % length)[::-1], 2) if length else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tiles", type=int, default=12)
    parser.add_argument("--corrupt", action="store_true")
    parser.add_argument("out")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    fixed = [1, 3, 512, 511, 2, 1, 1, 64, 512]
    # Single-beat tiles between long ones meet a pending last word
    extra = [rng.choice([1, 1, rng.randint(1, 40), rng.randint(1, 512)])
             for _ in range(max(0, args.tiles - len(fixed)))]
    sizes = fixed + extra
    sizes = sizes[:args.tiles]

    code_lines, beat_lines, word_lines = [], [], []
    for size in sizes:
        lengths = random_table(rng)
        codes = canonical_codes(lengths)
        entries = [(lengths[s] << 12) | reverse(codes[s], lengths[s]) for s in range(256)]
        for w in range(64):
            word = 0
            for j in range(4):
                word |= entries[4 * w + j] << (16 * j)
            code_lines.append("%016x" % word)

        used = [s for s in range(256) if lengths[s]]
        weights = [rng.random() ** 3 for _ in used]
        stream = 0
        position = 0
        for b in range(size):
            beat = rng.choices(used, weights=weights, k=LANES)
            value = 0
            for lane, symbol in enumerate(beat):
                value |= symbol << (8 * lane)
                stream |= reverse(codes[symbol], lengths[symbol]) << position
                position += lengths[symbol]
            value |= (b == size - 1) << (8 * LANES)
            beat_lines.append("%013x" % value)

        words = (position + WORD_BITS - 1) // WORD_BITS
        for w in range(words):
            last = w == words - 1
            data = (stream >> (WORD_BITS * w)) & ((1 << WORD_BITS) - 1)
            bits = position if last else 0
            word_lines.append("%037x" % ((last << 144) | (bits << 128) | data))

    if args.corrupt:
        k = rng.randrange(len(word_lines))
        value = int(word_lines[k], 16) ^ (1 << rng.randrange(WORD_BITS))
        word_lines[k] = "%037x" % value

    for name, lines in (("codes.hex", code_lines), ("beats.hex", beat_lines),
                        ("words.hex", word_lines)):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "counts.txt"), "w") as handle:
        handle.write("+tiles=%d +beats=%d +words=%d\n"
                     % (len(sizes), len(beat_lines), len(word_lines)))


if __name__ == "__main__":
    main()
