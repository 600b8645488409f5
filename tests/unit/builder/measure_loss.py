#!/usr/bin/env python3
# ================================================================
# measure_loss.py - builder code size against exact Huffman
# ================================================================

import heapq
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from bfc import huffman  # noqa: E402

rng = random.Random(7)


def exact_lengths(counts):
    """Huffman code lengths on exact counts, no length limit."""
    used = [s for s in range(256) if counts[s]]
    lengths = [0] * 256
    if len(used) == 1:
        lengths[used[0]] = 1
        return lengths
    heap = [(counts[s], s, [s]) for s in used]
    heapq.heapify(heap)
    order = 256
    while len(heap) > 1:
        a = heapq.heappop(heap)
        b = heapq.heappop(heap)
        for s in a[2] + b[2]:
            lengths[s] += 1
        heapq.heappush(heap, (a[0] + b[0], order, a[2] + b[2]))
        order += 1
    return lengths


def exact_limited_lengths(counts):
    """Exact counts, then the builder's own 12-bit limit and rank assignment."""
    lengths = exact_lengths(counts)
    per_length = [0] * 13
    for length in lengths:
        if length:
            per_length[min(length, 12)] += 1
    per_length = huffman.limit_length_counts(per_length)
    order = sorted((s for s in range(256) if counts[s]), key=lambda s: (counts[s], s))
    result = [0] * 256
    rank = 0
    for length in range(12, 0, -1):
        for _ in range(per_length[length]):
            result[order[rank]] = length
            rank += 1
    return result


def workload_histogram(sigma=4.0, spikes=0.005):
    rows, columns = 8, 1536
    phase = [rng.uniform(0, 6.28) for _ in range(3)]
    q = [[round(2000 * math.sin(x / 300 + phase[0]) * math.cos(y / 40 + phase[1])
                + 500 * math.sin(x / 77 + phase[2]) + rng.gauss(0, sigma))
          + (rng.randint(-5000, 5000) if rng.random() < spikes else 0)
          for x in range(columns)] for y in range(rows)]
    counts = [0] * 256
    for p in range(4):
        def at(x, y):
            return 0 if x < 0 or y < 0 else q[y][384 * p + x]
        for y in range(rows):
            for x in range(384):
                r = at(x, y) - at(x - 1, y) - at(x, y - 1) + at(x - 1, y - 1)
                counts[255 if abs(r) > 127 else (2 * r if r >= 0 else -2 * r - 1)] += 1
    return counts


def bits(counts, lengths):
    return sum(c * l for c, l in zip(counts, lengths))


def main():
    cases = {
        "workload, noise 4 steps": [workload_histogram() for _ in range(20)],
        "workload, noise 2 steps": [workload_histogram(sigma=2.0) for _ in range(10)],
        "flat, 48 each": [[48] * 256],
        "flat, multinomial": [[0] * 256 for _ in range(10)],
    }
    for counts in cases["flat, multinomial"]:
        for _ in range(12288):
            counts[rng.randrange(256)] += 1

    print(f"{'histograms':26s} {'tiles':>5s} {'bits/value':>10s} {'vs exact':>9s} {'vs exact, 12-bit':>16s}")
    for name, histograms in cases.items():
        builder = sum(bits(h, huffman.code_lengths(h)) for h in histograms)
        exact = sum(bits(h, exact_lengths(h)) for h in histograms)
        limited = sum(bits(h, exact_limited_lengths(h)) for h in histograms)
        values = sum(sum(h) for h in histograms)
        print(f"{name:26s} {len(histograms):5d} {builder / values:10.3f} "
              f"{100 * (builder / exact - 1):8.3f}% {100 * (builder / limited - 1):15.3f}%")


if __name__ == "__main__":
    main()
