#!/usr/bin/env python3
# ================================================================
# quant_vectors.py - exact reference vectors for bfc_quant
# ================================================================
"""Writes value, scale and the expected (q, raw) as hex lines.

Line layout (72 bits): [71:56] BF16 value, [55:24] FP32 scale,
[23:4] q sign-extended to 20 bits, [3:0] raw flag.
"""

import random
import sys
from fractions import Fraction


def bf16_value(bits):
    sign = (bits >> 15) & 1
    exponent = (bits >> 7) & 0xFF
    significand = ((exponent != 0) << 7) | (bits & 0x7F)
    value = Fraction(significand) * Fraction(2) ** (max(exponent, 1) - 134)
    return -value if sign else value


def fp32_value(bits):
    exponent = (bits >> 23) & 0xFF
    significand = (1 << 23) | (bits & 0x7FFFFF)
    return Fraction(significand) * Fraction(2) ** (exponent - 150)


def reference(value_bits, scale_bits):
    if (value_bits >> 7) & 0xFF == 0xFF:
        return 0, 1
    value = bf16_value(value_bits)
    product = abs(value) * fp32_value(scale_bits)
    if product >= Fraction(65535, 2):
        return 0, 1
    magnitude = int(product + Fraction(1, 2))
    if abs(product - magnitude) > Fraction(1, 2) - Fraction(magnitude, 1 << 24):
        return 0, 1
    return (-magnitude if value < 0 else magnitude), 0


def random_scale(rng, exponent=None):
    if exponent is None:
        exponent = rng.randint(1, 254)
    return (exponent << 23) | rng.getrandbits(23)


def boundary_cases(rng, count):
    """Products at, just below and just above the raw rounding limit."""
    cases = []
    while len(cases) < count:
        magnitude = rng.choice([1, 2, 3, 5, 100, 213, 4095, 32767, rng.randint(1, 32767)])
        up = rng.getrandbits(1)
        shift = rng.randint(24, 40)
        base = (2 * magnitude - 1) if up else (2 * magnitude + 1)
        target = (base << (shift - 1)) + (1 if up else -1) * (magnitude << (shift - 24))
        target += rng.choice([-1, 0, 0, 1])
        for value_significand in rng.sample(range(128, 256), 128):
            if target % value_significand:
                continue
            scale_significand = target // value_significand
            if not (1 << 23) <= scale_significand < (1 << 24):
                continue
            value_exponent = rng.randint(100, 150)
            scale_exponent = 284 - shift - value_exponent
            if not 1 <= scale_exponent <= 254:
                continue
            value_bits = (rng.getrandbits(1) << 15) | (value_exponent << 7) | (value_significand & 0x7F)
            scale_bits = (scale_exponent << 23) | (scale_significand & 0x7FFFFF)
            cases.append((value_bits, scale_bits))
            break
    return cases


def main():
    count = int(sys.argv[1]) if len(sys.argv) > 1 else 20000
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    cases = []

    # Fixed edges
    one = 0x3F800000
    for value_bits in [0x0000, 0x8000, 0x7F80, 0xFF80, 0x7FC0, 0xFFC1, 0x7F81, 0x0001, 0x8001,
                       0x007F, 0x0080, 0x3F00, 0x3FC0, 0x4020, 0x3F80, 0x4700, 0xC700, 0x46FF,
                       0xC6FF, 0x7F7F, 0xFF7F]:
        for scale_bits in [one, 0x00800000, 0x7F7FFFFF, 0x46FFFF00, 0x46FFFE00, 0x42C80000,
                           0x3F000000, 0x3F7FFFFF, 0x3F800001, 0x7F000000]:
            cases.append((value_bits, scale_bits))

    # Ties at R = 1 and R = 100, range edge around 32767.5
    for step in range(0, 400):
        cases.append((0x3F00 + step, one))
    cases.append((0x4008, 0x42C80000))
    for delta in range(-4, 5):
        cases.append((0x3F80, 0x46FFFF00 + delta))
        cases.append((0x4000, 0x467FFF00 + delta))
        cases.append((0xBF80, 0x46FFFF00 + delta))

    # Subnormal inputs at large R
    for _ in range(count // 20):
        value_bits = (rng.getrandbits(1) << 15) | rng.randint(1, 0x7F)
        cases.append((value_bits, random_scale(rng, rng.randint(200, 254))))

    # Exact boundary of the rounding limit
    cases += boundary_cases(rng, count // 10)

    # Scale near the useful range of each input exponent
    for _ in range(count // 2):
        value_bits = rng.getrandbits(16)
        value_exponent = max((value_bits >> 7) & 0xFF, 1)
        scale_exponent = min(max(284 - value_exponent + rng.randint(-45, 16), 1), 254)
        cases.append((value_bits, random_scale(rng, scale_exponent)))

    # Anything
    while len(cases) < count:
        cases.append((rng.getrandbits(16), random_scale(rng)))

    raw_count = 0
    for value_bits, scale_bits in cases:
        q, raw = reference(value_bits, scale_bits)
        raw_count += raw
        print("%04x%08x%05x%x" % (value_bits, scale_bits, q & 0xFFFFF, raw))
    print("cases %d raw %d" % (len(cases), raw_count), file=sys.stderr)


if __name__ == "__main__":
    main()
