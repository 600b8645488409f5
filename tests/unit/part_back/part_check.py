#!/usr/bin/env python3
# ================================================================
# part_check.py - checks the streams of the partition smoke test
# ================================================================
"""Decodes the chunk words with the fixed code and compares them, the
histograms and the record word counts with the symbol beats seen inside
the partition. Exits nonzero on any mismatch."""

import os
import sys


def read(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


def split_tiles(items, last_of):
    tiles, current = [], []
    for item in items:
        current.append(item)
        if last_of(item):
            tiles.append(current)
            current = []
    return tiles, current


def main():
    directory, expected_tiles, expected_beats = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
    lengths = [int(x) for x in open(os.path.join(directory, "lengths.txt")).read().split()]
    order = sorted((l, s) for s, l in enumerate(lengths) if l)
    decode, code, previous = {}, 0, order[0][0]
    for i, (length, symbol) in enumerate(order):
        if i:
            code = (code + 1) << (length - previous)
        decode[(length, code)] = symbol
        previous = length

    errors = []
    beats, rest = split_tiles(read(os.path.join(directory, "sym.log")), lambda x: x[0] == "1")
    symbols = [[(int(b[1], 16) >> (8 * l)) & 255 for b in tile for l in range(6)] for tile in beats]
    hist, hist_rest = split_tiles(read(os.path.join(directory, "hist.log")), lambda x: x[0] == "1")
    enc, enc_rest = split_tiles(read(os.path.join(directory, "enc.log")), lambda x: x[0] == "1")
    olr = read(os.path.join(directory, "olr.log"))
    if rest or hist_rest or enc_rest:
        errors.append("unfinished tile in a stream")
    for name, stream in (("symbol", symbols), ("hist", hist), ("enc", enc)):
        if len(stream) != expected_tiles:
            errors.append("%s stream has %d tiles, expected %d" % (name, len(stream), expected_tiles))

    if sum(map(len, symbols)) != 6 * expected_beats:
        errors.append("%d symbols, expected %d" % (sum(map(len, symbols)), 6 * expected_beats))

    # records of each tile in stream order, three to a slot
    records = [[(int(b[2], 16) >> (21 * l)) & 0x1FFFFF for b in tile for l in range(6)
                if (int(b[1], 16) >> (8 * l)) & 255 == 255] for tile in beats]
    slots = []
    for tile in records:
        for first in range(0, len(tile), 3):
            value = sum(r << (21 * k) for k, r in enumerate(tile[first:first + 3]))
            slots.append((int(first + 3 >= len(tile)), value))
    got_slots = [(int(w[0]), int(w[1], 16)) for w in olr]
    if got_slots != slots:
        first = next((i for i, (a, b) in enumerate(zip(got_slots, slots)) if a != b), min(len(slots), len(got_slots)))
        errors.append("record slots differ from slot %d" % first)
    reported, opened = (int(x) for x in read(os.path.join(directory, "report.log"))[0])
    if reported != expected_beats:
        errors.append("%d beats reported, expected %d" % (reported, expected_beats))
    if opened != sum((len(tile) + 5) // 6 for tile in records):
        errors.append("%d record words opened, expected %d" % (opened, sum((len(tile) + 5) // 6 for tile in records)))

    olr_expected = 0
    for t, tile in enumerate(symbols):
        counts = [0] * 256
        for s in tile:
            counts[s] += 1
        olr_expected += (counts[255] + 2) // 3

        if t < len(hist):
            merged = [0] * 256
            indices = [int(w[1]) for w in hist[t]]
            if indices != sorted(set(indices)):
                errors.append("tile %d: hist indices not increasing" % t)
            for w in hist[t]:
                data = int(w[2], 16)
                for j in range(4):
                    merged[4 * int(w[1]) + j] += (data >> (16 * j)) & 0xFFFF
            if merged != counts:
                errors.append("tile %d: histogram differs from the symbols" % t)

        if t < len(enc):
            words = enc[t]
            bits = int(words[-1][1])
            total = sum(lengths[s] for s in tile)
            if bits != total:
                errors.append("tile %d: enc_bits %d, expected %d" % (t, bits, total))
            if len(words) != (total + 127) // 128:
                errors.append("tile %d: %d words for %d bits" % (t, len(words), total))
            stream = 0
            for i, w in enumerate(words):
                stream |= int(w[2], 16) << (128 * i)
            if stream >> total:
                errors.append("tile %d: bits beyond the chunk length" % t)
            decoded, position = [], 0
            while position < total and len(decoded) < len(tile):
                code, length = 0, 0
                while (length, code) not in decode and length < 12:
                    code = (code << 1) | ((stream >> position) & 1)
                    position += 1
                    length += 1
                if (length, code) not in decode:
                    break
                decoded.append(decode[(length, code)])
            if decoded != tile:
                first = next((i for i, (a, b) in enumerate(zip(decoded, tile)) if a != b), len(decoded))
                errors.append("tile %d: decoded symbols differ from symbol %d" % (t, first))

    olr_last = sum(1 for w in olr if w[0] == "1")
    if len(olr) != olr_expected:
        errors.append("%d record words, expected %d" % (len(olr), olr_expected))
    tiles_with_records = sum(1 for tile in symbols if 255 in tile)
    if olr_last != tiles_with_records:
        errors.append("%d olr_last, expected %d" % (olr_last, tiles_with_records))

    outliers = sum(tile.count(255) for tile in symbols)
    print("%d tiles, %d symbols, %d outliers, %d enc words, %d hist words, %d record words"
          % (len(symbols), sum(map(len, symbols)), outliers, sum(map(len, enc)),
             sum(map(len, hist)), len(olr)))
    for error in errors:
        print("ERROR", error)
    print("FAIL" if errors else "PASS streams")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
