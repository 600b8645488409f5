# ================================================================
# floats.py - BF16 and FP32 fields, exact values, rounding
# ================================================================

from fractions import Fraction

FP32_INF = 0x7F800000


def bf16_fields(bits):
    return (bits >> 15) & 1, (bits >> 7) & 0xFF, bits & 0x7F


def fp32_fields(bits):
    return (bits >> 31) & 1, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def bf16_is_special(bits):
    return (bits >> 7) & 0xFF == 0xFF


def fp32_is_special(bits):
    return (bits >> 23) & 0xFF == 0xFF


def bf16_value(bits):
    """Exact value of a finite BF16 number as a Fraction."""
    sign, exponent, mantissa = bf16_fields(bits)
    assert exponent != 0xFF
    significand = ((exponent != 0) << 7) | mantissa
    value = Fraction(significand) * Fraction(2) ** (max(exponent, 1) - 127 - 7)
    return -value if sign else value


def fp32_value(bits):
    """Exact value of a finite FP32 number as a Fraction."""
    sign, exponent, mantissa = fp32_fields(bits)
    assert exponent != 0xFF
    significand = ((exponent != 0) << 23) | mantissa
    value = Fraction(significand) * Fraction(2) ** (max(exponent, 1) - 127 - 23)
    return -value if sign else value


def scale_value(scale_bits):
    return fp32_value(scale_bits)


def scale_is_valid(scale_bits):
    sign, exponent, _ = fp32_fields(scale_bits)
    return sign == 0 and 1 <= exponent <= 254


def divide_even(numerator, denominator):
    """numerator / denominator rounded to the nearest integer, ties to even."""
    quotient, remainder = divmod(numerator, denominator)
    if 2 * remainder > denominator or (2 * remainder == denominator and quotient & 1):
        quotient += 1
    return quotient


def fp32_nearest(numerator, denominator, negative=False):
    """Bits of the FP32 value nearest to numerator / denominator (both > 0), ties to even."""
    assert numerator > 0 and denominator > 0
    exponent = numerator.bit_length() - denominator.bit_length()
    if exponent >= 0:
        below = numerator < denominator << exponent
    else:
        below = numerator << -exponent < denominator
    if below:
        exponent -= 1

    # subnormal range: the significand field is the multiple of 2^-149
    if exponent < -126:
        significand = divide_even(numerator << 149, denominator)
        bits = significand
    else:
        shift = 23 - exponent
        if shift >= 0:
            significand = divide_even(numerator << shift, denominator)
        else:
            significand = divide_even(numerator, denominator << -shift)
        if significand == 1 << 24:
            significand = 1 << 23
            exponent += 1
        if exponent > 127:
            bits = FP32_INF
        else:
            bits = ((exponent + 127) << 23) | (significand - (1 << 23))
    return bits | (0x80000000 if negative else 0)
