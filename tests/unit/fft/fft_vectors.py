#!/usr/bin/env python3
# ============================================================================
# fft_vectors.py : stimulus and expected bins for the FFT testbench
# ============================================================================

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import spp_model  # noqa: E402


# ============================================================================
# Coverage counts
# ============================================================================

# The model rounds and clamps twiddle products through its module-level rne
# and sat, so wrappers on them count ties and clamps.
clamp_count = 0
tie_count = 0
model_sat = spp_model.sat
model_rne = spp_model.rne


def counting_sat(value, lo, hi):
    global clamp_count
    if value < lo or value > hi:
        clamp_count += 1
    return model_sat(value, lo, hi)


def counting_rne(value, n):
    global tie_count
    if n == 14 and value % (1 << n) == 1 << (n - 1):
        tie_count += 1
    return model_rne(value, n)


spp_model.sat = counting_sat
spp_model.rne = counting_rne


# ============================================================================
# Frame contents
# ============================================================================

def full_scale(rng):
    return rng.randint(-32768, 32767)


def windowed_frame(rng, n):
    samples = []
    for p in range(n):
        cr, ci = spp_model.phasor(p, rng.randrange(1 << 24), n)
        samples.append(spp_model.rotate(full_scale(rng), full_scale(rng), cr, ci))
    return samples


def tone_frame(rng, n):
    frequency = rng.randrange(n) + rng.choice([0.0, 0.5, rng.random()])
    phase = rng.random() * 2 * math.pi
    samples = []
    for p in range(n):
        angle = 2 * math.pi * frequency * p / n + phase
        xr = min(32767, round(32767 * math.cos(angle)))
        xi = min(32767, round(32767 * math.sin(angle)))
        cr, ci = spp_model.phasor(p, 0, n)
        samples.append(spp_model.rotate(xr, xi, cr, ci))
    return samples


def raw_frame(rng, n):
    return [(full_scale(rng), full_scale(rng)) for _ in range(n)]


def extreme_frame(rng, n):
    return [(rng.choice([-32768, 32767]), rng.choice([-32768, 32767])) for _ in range(n)]


def small_frame(rng, n):
    return [(rng.randint(-4, 4), rng.randint(-4, 4)) for _ in range(n)]


def impulse_frame(rng, n):
    samples = [(0, 0)] * n
    samples[rng.randrange(n)] = (full_scale(rng), full_scale(rng))
    return samples


# An impulse of 8192 at n3 < N/4 reaches the first twiddle multiplier
# unchanged, and 8192 times an odd twiddle part is an exact tie.
def tie_frame(rng, n):
    samples = [(0, 0)] * n
    value = rng.choice([8192, -8192, 24576])
    samples[rng.randrange(1, n // 4)] = rng.choice([(value, 0), (0, value), (value, value)])
    return samples


def constant_frame(rng, n):
    value = (rng.choice([-32768, 32767, 0]), rng.choice([-32768, 32767, 0]))
    return [value] * n


FRAME_KINDS = [
    (windowed_frame, 40),
    (tone_frame, 15),
    (raw_frame, 15),
    (extreme_frame, 15),
    (small_frame, 5),
    (impulse_frame, 5),
    (tie_frame, 5),
    (constant_frame, 5),
]


def random_frame(rng, n):
    kinds = [kind for kind, _ in FRAME_KINDS]
    weights = [weight for _, weight in FRAME_KINDS]
    return rng.choices(kinds, weights)[0](rng, n)


# ============================================================================
# Stream
# ============================================================================

def step_word(valid, pol, gate, first, last, blocks, scale, pulse, sample):
    re, im = sample
    word = (re & 0xFFFF) | ((im & 0xFFFF) << 16)
    word |= pulse << 32
    word |= gate << 40
    word |= valid << 48
    word |= pol << 49
    word |= first << 50
    word |= last << 51
    word |= blocks << 52
    word |= scale << 57
    return word


def bin_word(frame, position, value, pol, gate, first, last, blocks, scale):
    re, im = value
    word = (re & 0xFFFFFFFF) | ((im & 0xFFFFFFFF) << 32)
    word |= position << 64
    word |= gate << 72
    word |= pol << 80
    word |= first << 81
    word |= last << 82
    word |= blocks << 83
    word |= scale << 88
    word |= frame << 96
    return word


def build(n, tiles, seed):
    rng = random.Random(seed)
    gates = 1024 // n
    steps = []
    bins = []

    def add_frame(valid, pol, gate, first, last, blocks, scale, samples):
        frame = len(steps) // n
        for p in range(n):
            steps.append(step_word(valid, pol, gate, first, last, blocks, scale, p, samples[p]))
        if valid:
            for s, value in enumerate(spp_model.fft(samples, n)):
                bins.append(bin_word(frame, s, value, pol, gate, first, last, blocks, scale))

    def add_empty_slot():
        for pol in (0, 1):
            junk = [(full_scale(rng), full_scale(rng)) for _ in range(n)]
            add_frame(0, pol, rng.randrange(gates), rng.randint(0, 1), rng.randint(0, 1),
                      rng.randrange(32), rng.randrange(32), junk)

    block = 0
    blocks = rng.randint(1, 16)
    scale = rng.randint(0, 16)
    for tile in range(tiles):
        first = int(block == 0)
        last = int(block == blocks - 1)
        for gate in range(gates):
            if rng.random() < 0.01:
                add_empty_slot()
            for pol in (0, 1):
                add_frame(1, pol, gate, first, last, blocks, scale, random_frame(rng, n))
        block += 1
        if last:
            block = 0
            blocks = rng.randint(1, 16)
            scale = rng.randint(0, 16)
        if rng.random() < 0.5:
            add_empty_slot()

    add_empty_slot()
    add_empty_slot()
    return steps, bins


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--points", type=int, default=64)
    parser.add_argument("--tiles", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    steps, bins = build(args.points, args.tiles, args.seed)
    os.makedirs(args.out, exist_ok=True)

    with open(os.path.join(args.out, "stimulus.hex"), "w") as handle:
        for word in steps:
            handle.write(f"{word:016x}\n")
    with open(os.path.join(args.out, "expected.hex"), "w") as handle:
        for word in bins:
            handle.write(f"{word:032x}\n")
    with open(os.path.join(args.out, "counts.txt"), "w") as handle:
        handle.write(f"{len(steps)} {len(bins)}\n")

    peak = 0
    for word in bins:
        for shift in (0, 32):
            value = (word >> shift) & 0xFFFFFFFF
            value -= (value >> 31) << 32
            peak = max(peak, abs(value))
    print(f"points {args.points} seed {args.seed}: {len(steps)} steps, "
          f"{len(bins) // args.points} valid frames, {len(bins)} bins, "
          f"{clamp_count} twiddle clamps, {tie_count} ties, peak |bin| {peak}")


if __name__ == "__main__":
    main()
