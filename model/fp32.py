# FP32 fused multiply-add

import struct

CANONICAL_NAN = 0x7FC00000
POSITIVE_INF = 0x7F800000
SIGN = 0x80000000
ONE = 0x3F800000
MINUS_ONE = 0xBF800000


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def neg32(x):
    return x ^ SIGN


def is_nan(x):
    return (x & 0x7F800000) == 0x7F800000 and (x & 0x7FFFFF) != 0


def is_inf(x):
    return (x & 0x7FFFFFFF) == POSITIVE_INF


def _decode(x):
    # Return (sign, significand, exponent) with value = significand * 2^exponent.
    # Subnormals read as zero of the same sign.
    sign = x >> 31
    biased = (x >> 23) & 0xFF
    if biased == 0:
        return sign, 0, 0
    return sign, (1 << 23) | (x & 0x7FFFFF), biased - 150


def _round_pack(sign, magnitude, exponent):
    # Round magnitude * 2^exponent to 24 bits, nearest even, unbounded exponent
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        magnitude = kept
        exponent += shift
    else:
        magnitude <<= 24 - length
        exponent -= 24 - length

    # Pack, flushing results below 2^-126 and saturating to infinity
    biased = exponent + 150
    if biased >= 255:
        return (sign << 31) | POSITIVE_INF
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (magnitude & 0x7FFFFF)


def fma32(x, y, z):
    """Return x * y + z on FP32 bit patterns with a single rounding."""
    if is_nan(x) or is_nan(y) or is_nan(z):
        return CANONICAL_NAN

    sign_x, mant_x, exp_x = _decode(x)
    sign_y, mant_y, exp_y = _decode(y)
    sign_z, mant_z, exp_z = _decode(z)
    sign_p = sign_x ^ sign_y

    # Infinite operands
    inf_x = is_inf(x)
    inf_y = is_inf(y)
    inf_z = is_inf(z)
    if inf_x or inf_y:
        if (not inf_x and mant_x == 0) or (not inf_y and mant_y == 0):
            return CANONICAL_NAN
        if inf_z and sign_z != sign_p:
            return CANONICAL_NAN
        return (sign_p << 31) | POSITIVE_INF
    if inf_z:
        return z

    # Exact sum on a common exponent
    product = mant_x * mant_y
    exp_p = exp_x + exp_y
    if product == 0 and mant_z == 0:
        return SIGN if (sign_p and sign_z) else 0
    if product == 0:
        return _round_pack(sign_z, mant_z, exp_z)
    if mant_z == 0:
        return _round_pack(sign_p, product, exp_p)
    exponent = min(exp_p, exp_z)
    signed_p = (product << (exp_p - exponent)) * (-1 if sign_p else 1)
    signed_z = (mant_z << (exp_z - exponent)) * (-1 if sign_z else 1)
    total = signed_p + signed_z
    if total == 0:
        return 0
    return _round_pack(1 if total < 0 else 0, abs(total), exponent)


def f32_from_fixed(value):
    """FP32 of a 1.15 fixed-point value (0x8000 = 1.0), exact."""
    if value == 0:
        return 0
    return _round_pack(0, value, -15)
