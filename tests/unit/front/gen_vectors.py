#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : tile beats and expected corner-turn samples
# ============================================================================

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import spp_model  # noqa: E402

FULL_SCALE = (-32768, -32767, 32767)


def random_sample(rng):
    if rng.random() < 0.1:
        return rng.choice(FULL_SCALE)
    return rng.randint(-32768, 32767)


def random_tile(rng, n):
    gates = spp_model.TILE_PAIRS // n
    headers = []
    for _ in range(n):
        phase0 = rng.randrange(1 << 24)
        step = rng.randint(-(1 << 23), (1 << 23) - 1)
        if rng.random() < 0.2:
            # Phases on rounding ties and quadrant edges
            phase0 = (rng.randrange(1024) << 14) | rng.choice((0, 1 << 13, (1 << 13) - 1))
            step = rng.choice((0, 1 << 14, 1 << 13, -(1 << 13)))
        headers.append((phase0, step))
    samples = [[tuple(random_sample(rng) for _ in range(4)) for _ in range(gates)]
               for _ in range(n)]
    return spp_model.tile_beats(headers, samples, n)


# ----------------------------------------------------------------------------
# Framing errors
# ----------------------------------------------------------------------------

def short_tile(beats, n, rng):
    # tlast one row early, or anywhere in the tile
    gates = spp_model.TILE_PAIRS // n
    if rng.random() < 0.5:
        cut = len(beats) - (gates + 1)
    else:
        cut = rng.choice((1, 2, rng.randrange(1, len(beats))))
    tdata, tuser, _ = beats[cut - 1]
    return beats[:cut - 1] + [(tdata, tuser, 1)]


def long_tile(beats, rng):
    tdata, tuser, _ = beats[-1]
    extra = [(rng.getrandbits(64), rng.randint(0, 1), 0) for _ in range(rng.randint(1, 5))]
    extra.append((rng.getrandbits(64), 0, 1))
    return beats[:-1] + [(tdata, tuser, 0)] + extra


def wrong_kind_tile(beats, rng):
    position = rng.randrange(len(beats))
    tdata, tuser, tlast = beats[position]
    beats = list(beats)
    beats[position] = (tdata, 1 - tuser, tlast)
    return beats


# ----------------------------------------------------------------------------
# Beat timing
# ----------------------------------------------------------------------------

def gaps(beats, mode, rng):
    # Cycles from one accepted beat to the next offer
    result = []
    previous_user = 1
    for tdata, tuser, tlast in beats:
        if mode == "sustained":
            gap = 1 if (tuser or previous_user) else 2
        elif mode == "half":
            gap = 1 if previous_user else (3 if tuser else 4)
        elif mode == "burst":
            gap = 1
        else:
            choice = rng.random()
            if choice < 0.4:
                gap = 1
            elif choice < 0.995:
                gap = rng.randint(2, 6)
            else:
                gap = rng.randint(100, 255)
        result.append(gap)
        previous_user = tuser
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", default="sustained")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--points", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    n = arguments.points
    gates = spp_model.TILE_PAIRS // n

    beats = []
    for index in range(arguments.tiles):
        tile = random_tile(rng, n)
        if arguments.mode == "malformed":
            kind = index % 5
            if kind == 1:
                tile = short_tile(tile, n, rng)
            elif kind == 2:
                tile = long_tile(tile, rng)
            elif kind == 3:
                tile = wrong_kind_tile(tile, rng)
            elif kind == 4:
                tile = short_tile(wrong_kind_tile(tile, rng), n, rng)
        beats.extend(tile)

    timing = "random" if arguments.mode == "malformed" else arguments.mode
    beat_gaps = gaps(beats, timing, rng)

    tiles = spp_model.split_tiles(beats, n)
    expected = []
    for tile in tiles:
        h, v = spp_model.recohere_tile(tile, n)
        for g in range(gates):
            for bank in (h, v):
                for p in range(n):
                    i, q = bank[p][g]
                    expected.append(((q & 0xFFFF) << 16) | (i & 0xFFFF))

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "beats.hex"), "w") as handle:
        for (tdata, tuser, tlast), gap in zip(beats, beat_gaps):
            handle.write(f"{gap:02x}{tlast:x}{tuser:x}{tdata:016x}\n")
    with open(os.path.join(arguments.out, "expected.hex"), "w") as handle:
        for word in expected:
            handle.write(f"{word:08x}\n")

    malformed = sum(1 for tile in tiles if tile.malformed)
    print(f"+beats={len(beats)} +samples={len(expected)} +tiles={len(tiles)} +malformed={malformed}")


if __name__ == "__main__":
    main()
