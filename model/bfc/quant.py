# ================================================================
# quant.py - prequantization, reconstruction and error bound
# ================================================================

from fractions import Fraction

from .floats import (bf16_fields, bf16_value, fp32_fields, fp32_is_special, fp32_nearest, fp32_value,
                     scale_value)

Q_LIMIT = 32767


def quantize(bf16_bits, scale_bits):
    """Return (q, raw) for one BF16 input at scale R, integer arithmetic only."""
    sign, exponent, mantissa = bf16_fields(bf16_bits)
    if exponent == 0xFF:
        return 0, True

    _, scale_exponent, scale_mantissa = fp32_fields(scale_bits)
    product = (((exponent != 0) << 7) | mantissa) * ((1 << 23) | scale_mantissa)
    if product == 0:
        return 0, False
    shift = max(exponent, 1) + scale_exponent - 127 - 127 - 7 - 23

    # |v R| = product * 2^shift
    if shift >= 0:
        magnitude = product << shift
        if magnitude >= Q_LIMIT + 1:
            return 0, True
        q = -magnitude if sign else magnitude
        return q, False

    unit = 1 << -shift
    if 2 * product >= (2 * Q_LIMIT + 1) * unit:
        return 0, True
    magnitude = (2 * product + unit) // (2 * unit)

    # keep raw when |X - q| > 0.5 - q 2^-24, scaled by 2^24 * unit
    if abs(product - magnitude * unit) << 24 > ((1 << 23) - magnitude) * unit:
        return 0, True
    q = -magnitude if sign else magnitude
    return q, False


def quantize_exact(bf16_bits, scale_bits):
    """Same rule as quantize, written on rationals, used to check it."""
    _, exponent, _ = bf16_fields(bf16_bits)
    if exponent == 0xFF:
        return 0, True
    value = bf16_value(bf16_bits)
    product = abs(value) * scale_value(scale_bits)
    if product >= Fraction(65535, 2):
        return 0, True
    magnitude = int(product + Fraction(1, 2))
    if value != 0 and abs(product - magnitude) > Fraction(1, 2) - Fraction(magnitude, 1 << 24):
        return 0, True
    return (-magnitude if value < 0 else magnitude), False


def reconstruct(q, scale_bits):
    """FP32 bits nearest to q / R, ties to even; q = 0 gives +0.0."""
    if q == 0:
        return 0
    _, scale_exponent, scale_mantissa = fp32_fields(scale_bits)
    divisor = (1 << 23) | scale_mantissa

    # q / R = |q| 2^(150 - exponent) / divisor
    power = 150 - scale_exponent
    numerator = abs(q)
    denominator = divisor
    if power >= 0:
        numerator <<= power
    else:
        denominator <<= -power
    return fp32_nearest(numerator, denominator, q < 0)


def within_bound(bf16_bits, fp32_bits, scale_bits):
    """|x - v| <= 1/(2R) on exact rationals."""
    if fp32_is_special(fp32_bits):
        return False
    error = abs(fp32_value(fp32_bits) - bf16_value(bf16_bits))
    return error <= 1 / (2 * scale_value(scale_bits))
