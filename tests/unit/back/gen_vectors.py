#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : back-end stimulus and expected sums
# ============================================================================

import argparse
import math
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import spp_model  # noqa: E402

N = 64
GATES = 1024 // N
BITS = N.bit_length() - 1
DATA_BITS = 16 + BITS
FULL_SCALE = 1 << (DATA_BITS - 1)


# ----------------------------------------------------------------------------
# Spectra
# ----------------------------------------------------------------------------

def windowed_pulses(rng, kind):
    window = spp_model.window_table(N)
    tone = rng.randrange(N)
    amplitude = {"noise": 600, "mixed": 3000, "tone": 30000}[kind]
    samples = []
    for p in range(N):
        if kind == "tone":
            angle = 2 * math.pi * tone * p / N
            i = amplitude * math.cos(angle) + rng.gauss(0, 200)
            q = amplitude * math.sin(angle) + rng.gauss(0, 200)
        else:
            i = rng.gauss(0, amplitude)
            q = rng.gauss(0, amplitude)
        i = max(-32768, min(32767, round(i)))
        q = max(-32768, min(32767, round(q)))
        samples.append((spp_model.rne(i * window[p], 15), spp_model.rne(q * window[p], 15)))
    return samples


def square_pair(rng, target):
    # Not every integer is a sum of two squares, so None is returned then.
    start = math.isqrt(target)
    for a in range(start, max(start - 20000, 0), -1):
        b = math.isqrt(target - a * a)
        if a * a + b * b == target and a < FULL_SCALE:
            return rng.choice((a, -a)), rng.choice((b, -b))
    return None


def edge_cases(rng, scale):
    half = (1 << scale) >> 1
    remainders = sorted({r for r in (0, half - 1, half, half + 1, (1 << scale) - 1) if 0 <= r < (1 << scale)})
    cases = []

    # cross products on both sides of the clamp
    for rounded in ((1 << 27) - 2, (1 << 27) - 1, 1 << 27, (1 << 27) + 1,
                    -(1 << 27) + 2, -(1 << 27) + 1, -(1 << 27), -(1 << 27) - 1):
        for remainder in remainders:
            target = (rounded << scale) + remainder
            factor = rng.randrange(1 << 13, 1 << 14)
            quotient, rest = divmod(target, factor)
            cases.append(((factor, 1), (quotient, rest)))
            cases.append(((1, factor), (quotient, -rest)))

    # powers at the clamp, with every remainder that rounds up because few
    # of these targets are sums of two squares
    for rounded in ((1 << 28) - 2, (1 << 28) - 1, 1 << 28):
        for remainder in sorted(set(remainders) | set(range(half, 1 << scale))):
            target = (rounded << scale) + remainder
            pair = square_pair(rng, target)
            if pair is None:
                continue
            other = (rng.randrange(-4096, 4096), rng.randrange(-4096, 4096))
            cases.append((pair, other))
            cases.append((other, pair))
    return cases


def spectrum(rng, kind):
    if kind == "extreme":
        edges = [-FULL_SCALE, FULL_SCALE - 1, -FULL_SCALE + 1, 0, 1, -1]
        result = []
        for _ in range(N):
            parts = [rng.choice(edges) if rng.random() < 0.3 else rng.randrange(-FULL_SCALE, FULL_SCALE)
                     for _ in range(2)]
            result.append(tuple(parts))
        return result
    return spp_model.fft(windowed_pulses(rng, kind), N)


# ----------------------------------------------------------------------------
# Accumulations
# ----------------------------------------------------------------------------

# Each entry is (blocks, scale, kind of each block)
ACCUMULATIONS = [
    (1, 8, ["tone"]),
    (2, 1, ["mixed", "noise"]),
    (16, 6, ["noise"] * 3 + ["tone"] + ["noise"] * 7 + ["mixed"] * 4 + ["tone"]),
    (1, 16, ["extreme"]),
    (2, 0, ["noise", "mixed"]),
    (1, 0, ["edge"]),
    (1, 1, ["edge"]),
    (1, 3, ["edge"]),
    (1, 5, ["edge"]),
]


def pack(fields):
    value = 0
    for width, field in fields:
        value = (value << width) | (field & ((1 << width) - 1))
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    steps = []
    products_expected = []
    sums_expected = []
    saturated_count = 0

    def empty_slot():
        for step in range(2 * N):
            steps.append(pack([(1, 0), (1, 0), (1, 0), (1, 0), (5, 0), (5, 0),
                               (GATES.bit_length() - 1, 0), (BITS, step % N),
                               (DATA_BITS, 0), (DATA_BITS, 0)]))

    for number, (blocks, scale, kinds) in enumerate(ACCUMULATIONS):
        sums = [[None] * N for _ in range(GATES)]
        edges = edge_cases(rng, scale) if "edge" in kinds else []
        for block in range(blocks):
            first = int(block == 0)
            last = int(block == blocks - 1)
            for gate in range(GATES):
                kind = kinds[block] if rng.random() < 0.5 or kinds[block] in ("extreme", "edge") else "noise"
                if kind == "edge":
                    pairs = [rng.choice(edges) for _ in range(N)]
                    h_bins = [pair[0] for pair in pairs]
                    v_bins = [pair[1] for pair in pairs]
                else:
                    h_bins = spectrum(rng, kind)
                    v_bins = spectrum(rng, kind)
                for pol, bins in ((0, h_bins), (1, v_bins)):
                    for s in range(N):
                        re, im = bins[s]
                        steps.append(pack([(1, 1), (1, pol), (1, first), (1, last), (5, blocks),
                                           (5, scale), (GATES.bit_length() - 1, gate), (BITS, s),
                                           (DATA_BITS, re), (DATA_BITS, im)]))
                for s in range(N):
                    values = spp_model.products(h_bins[s], v_bins[s], scale)
                    saturated_count += int(values[4] != 0)
                    products_expected.append(pack([(28, values[0]), (28, values[1]), (28, values[2]),
                                                   (28, values[3]), (4, values[4]), (BITS, s),
                                                   (GATES.bit_length() - 1, gate), (1, first), (1, last),
                                                   (5, blocks), (20, len(steps) - N + s)]))
                    sums[gate][s] = spp_model.accumulate(sums[gate][s], values, first)
        for gate in range(GATES):
            for k in range(N):
                sh, sv, cr, ci = sums[gate][spp_model.bitrev(k, BITS)]
                sums_expected.append(pack([(32, sh), (32, sv), (32, cr), (32, ci), (5, blocks),
                                           (1, int(gate == GATES - 1 and k == N - 1))]))
        if number == 2:
            empty_slot()

    empty_slot()
    empty_slot()

    for name, rows, digits in (("steps.hex", steps, 17), ("products.hex", products_expected, 40),
                               ("sums.hex", sums_expected, 34)):
        with open(os.path.join(args.out, name), "w") as handle:
            for row in rows:
                handle.write(f"{row:0{digits}x}\n")

    def at_sentinel(row):
        sh = (row >> 102) & 0xFFFFFFFF
        sv = (row >> 70) & 0xFFFFFFFF
        cr = (row >> 38) & 0xFFFFFFFF
        ci = (row >> 6) & 0xFFFFFFFF
        return 0xFFFFFFFF in (sh, sv) or 0x80000000 in (cr, ci)

    sentinels = sum(1 for row in sums_expected if at_sentinel(row))
    print(f"steps {len(steps)}  products {len(products_expected)}  saturated products {saturated_count}  "
          f"sums {len(sums_expected)}  sums at a sentinel {sentinels}")


if __name__ == "__main__":
    main()
