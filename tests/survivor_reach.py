#!/usr/bin/env python3
# ============================================================================
# survivor_reach.py : inputs that reach two arithmetic mutant survivors
# ============================================================================

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import spp_model  # noqa: E402

FFT_POINTS = 32


# ============================================================================
# Twiddle rounding of the first radix-2^2 pair
# ============================================================================

# u_fft.g_stage[1].g_twiddle: 18-bit operands, 35-bit products, 21 kept bits
TWIDDLE_WIDTH = 18
KEPT_BITS     = 21
FORCED_BIT    = 18
LIMIT_LOW     = -(1 << (TWIDDLE_WIDTH - 1))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def largest_rounded_product():
    corners = (-(1 << (TWIDDLE_WIDTH - 1)), (1 << (TWIDDLE_WIDTH - 1)) - 1)
    largest = 0
    for e in range(FFT_POINTS):
        wr, wi = spp_model.twiddle(FFT_POINTS, e)
        for ar in corners:
            for ai in corners:
                for exact in (ar * wr - ai * wi, ar * wi + ai * wr):
                    largest = max(largest, abs(spp_model.rne(exact, 14)))
    return largest


def twiddle_compare_changes(largest):
    changed = 0
    for rounded in range(-largest, largest + 1):
        pattern = rounded & ((1 << KEPT_BITS) - 1)
        forced = to_signed(pattern | (1 << FORCED_BIT), KEPT_BITS)
        if (rounded < LIMIT_LOW) != (forced < LIMIT_LOW):
            changed += 1
    return changed


# ============================================================================
# High rows of the correlation squares
# ============================================================================

ROW_BITS  = 34
KEPT_LOW  = 22
STUCK_BIT = 4
HIGH_ROWS = range(11, 17)


def square_row(x, i):
    if not (x >> i) & 1:
        return 0
    return (((x >> (i + 1)) << (2 * i + 2)) | (1 << (2 * i))) & ((1 << ROW_BITS) - 1)


def rows_with_low_bits():
    bad = 0
    for i in HIGH_ROWS:
        for x in range(1 << 17):
            if square_row(x, i) & ((1 << KEPT_LOW) - 1):
                bad += 1
    return bad


# The chain adds the real row, then the imaginary row, for i = 11 to 16. The
# stuck bit is forced on pin B of one of its twelve adders.
def high_sum(real, imag, stuck_adder):
    mask = (1 << ROW_BITS) - 1
    total = 0
    adder = 0
    for i in HIGH_ROWS:
        for operand in (real, imag):
            row = square_row(operand, i)
            if adder == stuck_adder:
                row |= 1 << STUCK_BIT
            total = (total + row) & mask
            adder += 1
    return total >> KEPT_LOW


def square_operands():
    values = {0, 1, 2, 0x7FFF, 0x8000, 0xFFFF, 0x10000, 0x1FFFF, 0x15555, 0xAAAA,
              0x1F800, 0x0FFF0, 0x10001, 0xFFFE}
    values |= {(1 << k) - 1 for k in range(1, 18)}
    values |= {1 << k for k in range(17)}
    rng = random.Random(26)
    values |= {rng.randrange(1 << 17) for _ in range(200)}
    return sorted(values)


def square_changes():
    operands = square_operands()
    changed = 0
    pairs = 0
    for real in operands:
        for imag in operands:
            reference = high_sum(real, imag, -1)
            for adder in range(2 * len(HIGH_ROWS)):
                pairs += 1
                if high_sum(real, imag, adder) != reference:
                    changed += 1
    return changed, pairs


# ============================================================================
# Report
# ============================================================================

def main():
    failed = False

    largest = largest_rounded_product()
    changed = twiddle_compare_changes(largest)
    print(f"twiddle: largest rounded product {largest} against {1 << FORCED_BIT} for bit {FORCED_BIT}, "
          f"compare changed for {changed} of {2 * largest + 1} values")
    if largest >= 1 << FORCED_BIT:
        print("twiddle: a product reaches the forced bit")
        failed = True
    failed |= changed != 0

    bad = rows_with_low_bits()
    print(f"squares: {bad} operand and row pairs with a bit below {KEPT_LOW} "
          f"in rows {HIGH_ROWS.start} to {HIGH_ROWS.stop - 1}")
    changed, pairs = square_changes()
    print(f"squares: kept bits changed in {changed} of {pairs} operand pairs and adders")
    failed |= bad != 0 or changed != 0

    print("reachable" if failed else "unreachable: no input changes either result")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
