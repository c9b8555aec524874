# FP32 FMA model checks
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
from model.fp32 import fma32, f32_from_fixed, neg32, to_float, from_float  # noqa: E402

failures = 0


def check(name, got, want):
    global failures
    if got != want:
        failures += 1
        print(f"FAIL {name}: got {got:08x} want {want:08x}")


def daz(x):
    return x & 0x80000000 if (x & 0x7F800000) == 0 else x


def reference(x, y, z):
    # Return the single-rounding result from float64, or None when float64 cannot hold the exact sum
    with np.errstate(all="ignore"):
        a = np.float64(np.uint32(daz(x)).view(np.float32))
        b = np.float64(np.uint32(daz(y)).view(np.float32))
        c = np.float64(np.uint32(daz(z)).view(np.float32))
        product = a * b
        total = product + c
        if np.isnan(total):
            return 0x7FC00000
        if np.isinf(product) or np.isinf(c):
            return int(np.float32(total).view(np.uint32))
        back = total - c
        error = (product - (total - back)) + (c - back)
        if error != 0 or abs(total) < 2.0 ** -125 and total != 0:
            return None
        return int(np.float32(total).view(np.uint32))


def random_operand(rng, low, high, mantissa_bits=23):
    exponent = rng.randint(low, high)
    mantissa = rng.getrandbits(mantissa_bits) << (23 - mantissa_bits)
    return (rng.getrandbits(1) << 31) | (exponent << 23) | mantissa


# Corner cases
MAX = 0x7F7FFFFF
MIN = 0x00800000
check("cancel", fma32(0x3F800000, 0x3F800000, 0xBF800000), 0)
check("neg zero sum", fma32(0x80000000, 0x3F800000, 0x80000000), 0x80000000)
check("neg zero product", fma32(0x00000000, 0xBF800000, 0x80000000), 0x80000000)
check("mixed zeros", fma32(0x80000000, 0x3F800000, 0x00000000), 0)
check("subnormal as zero", fma32(0x00000001, 0x3F800000, 0), 0)
check("negative subnormal", fma32(0x80000001, 0x3F800000, 0x80000000), 0x80000000)
check("subnormal addend", fma32(0x3F800000, 0x3F800000, 0x007FFFFF), 0x3F800000)
check("inf times zero", fma32(0x7F800000, 0, 0x3F800000), 0x7FC00000)
check("inf times subnormal", fma32(0x7F800000, 0x00000003, 0), 0x7FC00000)
check("inf minus inf", fma32(0x7F800000, 0x3F800000, 0xFF800000), 0x7FC00000)
check("inf plus inf", fma32(0x7F800000, 0x3F800000, 0x7F800000), 0x7F800000)
check("neg inf product", fma32(0x7F800000, 0xBF800000, 0x3F800000), 0xFF800000)
check("inf addend", fma32(MAX, MAX, 0xFF800000), 0xFF800000)
check("quiet nan", fma32(0x7FC00001, 0x3F800000, 0), 0x7FC00000)
check("signalling nan", fma32(0x3F800000, 0x3F800000, 0x7F800001), 0x7FC00000)
check("negative nan", fma32(0x3F800000, 0xFFC00000, 0), 0x7FC00000)
check("nan times zero", fma32(0x7FC00000, 0, 0), 0x7FC00000)
check("overflow", fma32(MAX, 0x40000000, 0), 0x7F800000)
check("negative overflow", fma32(MAX, 0xC0000000, 0), 0xFF800000)
check("overflow tie", fma32(MAX, 0x3F800000, 0x73000000), 0x7F800000)
check("below overflow tie", fma32(MAX, 0x3F800000, 0x72FFFFFF), MAX)
check("min normal", fma32(MIN, 0x3F800000, 0), MIN)
check("half min normal", fma32(MIN, 0x3F000000, 0), 0)
check("negative flush", fma32(MIN, 0xBF000000, 0), 0x80000000)
check("just below min normal", fma32(MIN, 0x3F7FFFFF, 0), 0)
check("rounds up to min normal", fma32(0x20000001, 0x1FFFFFFE, 0), MIN)
check("flush difference", fma32(0x00C00000, 0x3F800000, 0x80A00000), 0)
check("min normal difference", fma32(0x01000000, 0x3F800000, 0x80800000), MIN)
check("tie to even down", fma32(0x3F800000, 0x3F800000, 0x33800000), 0x3F800000)
check("tie to even up", fma32(0x3F800001, 0x3F800000, 0x33800000), 0x3F800002)
check("sticky beyond tie", fma32(0x3F800000, 0x3F800000, 0x33800001), 0x3F800001)
check("far addend", fma32(0x3F800000, 0x3F800000, 0x00800000), 0x3F800000)
check("far negative addend", fma32(0x3F800000, 0x3F800000, 0x80800000), 0x3F800000)
check("below one", fma32(0x3F800000, 0x3F800000, 0xB3800001), 0x3F7FFFFF)
check("fixed one", f32_from_fixed(0x8000), 0x3F800000)
check("fixed half", f32_from_fixed(0x4000), 0x3F000000)
check("fixed lsb", f32_from_fixed(1), 0x38000000)
check("fixed zero", f32_from_fixed(0), 0)
check("fixed odd", from_float(to_float(f32_from_fixed(0x1235))), from_float(0x1235 / 32768))
check("negate", neg32(0x3F800000), 0xBF800000)
print(f"corner cases done, {failures} failures")

# Random operands against float64
rng = random.Random(1)
compared = 0
skipped = 0
for n in range(200000):
    kind = n % 5
    if kind == 0:
        x = random_operand(rng, 100, 154, 11)
        y = random_operand(rng, 100, 154, 11)
        z = random_operand(rng, 90, 164)
    elif kind == 1:
        x = random_operand(rng, 1, 254)
        y = random_operand(rng, 1, 254)
        z = random_operand(rng, 0, 255)
    elif kind == 2:
        x = random_operand(rng, 120, 134)
        y = random_operand(rng, 120, 134)
        product = fma32(x, y, 0)
        z = neg32(product) ^ rng.getrandbits(rng.choice([1, 2, 4, 8]))
    elif kind == 3:
        x = random_operand(rng, 1, 70)
        y = random_operand(rng, 1, 70)
        z = random_operand(rng, 0, 10)
    else:
        x = random_operand(rng, 180, 254)
        y = random_operand(rng, 180, 254)
        z = random_operand(rng, 200, 255)
    want = reference(x, y, z)
    if want is None:
        skipped += 1
        continue
    compared += 1
    check(f"random {x:08x} {y:08x} {z:08x}", fma32(x, y, z), want)
    if failures > 20:
        break
print(f"random: {compared} compared with float64, {skipped} skipped (inexact in float64 or tiny)")

if failures:
    print(f"FAILED: {failures}")
    sys.exit(1)
print("PASS")
