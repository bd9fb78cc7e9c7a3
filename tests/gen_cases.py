#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : vectors of the kokomo_spp top-level testbench
# ============================================================================

import argparse
import cmath
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import spp_model  # noqa: E402

FFT_POINTS     = 32
GATES          = 1024 // FFT_POINTS
ROW_BEATS      = GATES + 1
TILE_BEATS     = FFT_POINTS * ROW_BEATS
TURN           = 1 << 24
QUADRANT       = TURN // 4
OCTANT         = TURN // 8
HALF_INDEX     = 1 << 13

LAYOUT_MAGIC   = 0x53505043
DEFAULT_BLOCKS = 1
DEFAULT_SCALE  = 8
SEED           = 5350
RESET_ROUNDS   = 8
TAIL_GAPS      = 21


# ============================================================================
# Sample synthesis
# ============================================================================

def clip16(value):
    return max(-32768, min(32767, int(round(value))))


def complex_noise(rng, sigma):
    return complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma))


class Echo:
    """One range gate: a Doppler tone in H and V plus receiver noise."""

    def __init__(self, amplitude=0.0, doppler=0.0, zdr_db=0.0, rho=1.0,
                 phidp=0.0, width=0.0, noise=0.0, h_on=True, v_on=True,
                 constant=None):
        self.amplitude = amplitude
        self.doppler = doppler
        self.zdr_db = zdr_db
        self.rho = rho
        self.phidp = phidp
        self.width = width
        self.noise = noise
        self.h_on = h_on
        self.v_on = v_on
        self.constant = constant

    def pulses(self, rng):
        if self.constant is not None:
            h_value, v_value = self.constant
            return [h_value] * FFT_POINTS, [v_value] * FFT_POINTS

        v_amplitude = self.amplitude * 10.0 ** (-self.zdr_db / 20.0)
        start = rng.uniform(0.0, 2.0 * math.pi)
        jitter = 0.0
        h_pulses = []
        v_pulses = []
        for p in range(FFT_POINTS):
            jitter += rng.gauss(0.0, self.width)
            unit = cmath.exp(1j * (2.0 * math.pi * self.doppler * p / FFT_POINTS + start + jitter))
            spread = complex_noise(rng, math.sqrt(0.5))
            coherent = self.rho * cmath.exp(1j * self.phidp) * unit
            incoherent = math.sqrt(max(0.0, 1.0 - self.rho ** 2)) * spread
            h = self.amplitude * unit + complex_noise(rng, self.noise)
            v = v_amplitude * (coherent + incoherent) + complex_noise(rng, self.noise)
            h_pulses.append(h if self.h_on else 0j)
            v_pulses.append(v if self.v_on else 0j)
        return h_pulses, v_pulses


def random_echo(rng, low=30.0, high=8000.0, noise=(2.0, 30.0)):
    return Echo(amplitude=math.exp(rng.uniform(math.log(low), math.log(high))),
                doppler=rng.uniform(-FFT_POINTS / 2, FFT_POINTS / 2),
                zdr_db=rng.uniform(-3.0, 6.0),
                rho=rng.uniform(0.7, 0.999),
                phidp=rng.uniform(-math.pi, math.pi),
                width=rng.uniform(0.0, 0.3),
                noise=rng.uniform(*noise))


def random_headers(rng, step_range=1 << 16):
    return [(rng.randrange(TURN), rng.randrange(-step_range, step_range))
            for _ in range(FFT_POINTS)]


def signed24(value):
    value %= TURN
    return value - TURN if value >= TURN // 2 else value


# ============================================================================
# Tile assembly
# ============================================================================

class TileBeats:
    """Beats of one tile in acceptance order, and whether a pad follows."""

    def __init__(self, beats, padded=False):
        self.beats = beats
        self.padded = padded


def tile_from_echoes(rng, echoes, headers, rotate=True):
    # Apply the transmit phase that recoherence removes again
    samples = [[None] * GATES for _ in range(FFT_POINTS)]
    for g, echo in enumerate(echoes):
        h_pulses, v_pulses = echo.pulses(rng)
        for p in range(FFT_POINTS):
            phase0, step = headers[p]
            phase = (phase0 + g * step) % TURN
            turn = cmath.exp(2j * math.pi * phase / TURN) if rotate else 1.0
            h = h_pulses[p] * turn
            v = v_pulses[p] * turn
            samples[p][g] = (clip16(h.real), clip16(h.imag), clip16(v.real), clip16(v.imag))

    beats = spp_model.tile_beats(headers, samples, FFT_POINTS)

    # Header bits [63:48] are unused and carry noise
    for p in range(FFT_POINTS):
        tdata, tuser, tlast = beats[p * ROW_BEATS]
        beats[p * ROW_BEATS] = (tdata | (rng.randrange(1 << 16) << 48), tuser, tlast)
    return TileBeats(beats)


def weather_tile(rng, low=30.0, high=8000.0, noise=(2.0, 30.0)):
    echoes = [random_echo(rng, low, high, noise) for _ in range(GATES)]
    quiet = rng.randrange(GATES)
    echoes[quiet] = Echo(noise=rng.uniform(1.0, 6.0))
    return tile_from_echoes(rng, echoes, random_headers(rng))


# ============================================================================
# Special tiles
# ============================================================================

def noise_tile(rng):
    echoes = []
    for g in range(GATES):
        sigma = [0.0, 0.4, 1.0, 2.0, 4.0, 8.0, 30.0, 120.0][g % 8]
        echoes.append(Echo(noise=sigma, h_on=g % 3 != 1, v_on=g % 3 != 2))
    return tile_from_echoes(rng, echoes, random_headers(rng, TURN // 2))


def faint_tile(rng):
    echoes = [Echo(noise=rng.uniform(0.3, 2.5)) for _ in range(GATES)]
    return tile_from_echoes(rng, echoes, random_headers(rng))


def full_scale_tile(rng):
    # Every pulse steps one octant, so every gate meets all eight of them
    corners = [(-32768, -32768), (32767, 32767), (32767, -32768), (-32768, 32767),
               (-32768, 0), (0, 32767), (32767, 0), (0, -32768)]
    echoes = []
    for g in range(8):
        h_i, h_q = corners[g]
        v_i, v_q = corners[(g + 3) % 8]
        echoes.append(Echo(constant=(complex(h_i, h_q), complex(v_i, v_q))))
    for g in range(8, GATES):
        echoes.append(Echo(amplitude=rng.choice([24000.0, 32767.0, 45000.0]),
                           doppler=rng.choice([0.0, 5.0, -11.5, 31.0, -32.0]),
                           zdr_db=rng.uniform(-1.0, 1.0), rho=0.999,
                           noise=rng.uniform(0.0, 40.0)))
    headers = [((p % 8) * OCTANT, OCTANT) for p in range(FFT_POINTS)]
    return tile_from_echoes(rng, echoes, headers, rotate=False)


def phase_edge_tile(rng):
    # Phases sit on or next to quadrant edges, index ties and the wrap at one turn
    offsets = [-HALF_INDEX - 1, -HALF_INDEX, -HALF_INDEX + 1, -1, 0, 1,
               HALF_INDEX - 1, HALF_INDEX, HALF_INDEX + 1]
    edges = [(q * QUADRANT + offset) % TURN for q in range(4) for offset in offsets]
    edges += [TURN - 1, TURN - HALF_INDEX, TURN - HALF_INDEX - 1, TURN - HALF_INDEX + 1,
              TURN - 3 * HALF_INDEX, 3 * HALF_INDEX]
    steps = [0, QUADRANT, -QUADRANT, -TURN // 2, TURN // 2 - 1, -1, 1,
             2 * HALF_INDEX, -2 * HALF_INDEX, HALF_INDEX]
    headers = []
    for p in range(FFT_POINTS):
        headers.append((edges[p % len(edges)], signed24(steps[p % len(steps)])))
    echoes = [Echo(amplitude=rng.choice([3000.0, 12000.0, 30000.0]),
                   doppler=rng.uniform(-20.0, 20.0), zdr_db=rng.uniform(-2.0, 2.0),
                   rho=rng.uniform(0.95, 0.999), noise=rng.uniform(0.5, 4.0))
              for _ in range(GATES)]
    return tile_from_echoes(rng, echoes, headers)


def correlated_tile(rng):
    # Amplitudes span the whole range and the phase of V turns once over the gates
    amplitudes = [2.0 * 1.33 ** g for g in range(GATES)]
    rng.shuffle(amplitudes)
    echoes = []
    for g in range(GATES):
        echoes.append(Echo(amplitude=amplitudes[g],
                           doppler=rng.uniform(-FFT_POINTS / 2, FFT_POINTS / 2),
                           zdr_db=rng.uniform(-8.0, 8.0), rho=rng.choice([0.6, 0.9, 0.99, 1.0]),
                           phidp=2.0 * math.pi * (g + rng.random()) / GATES,
                           noise=rng.choice([0.0, 0.5, 2.0])))
    return tile_from_echoes(rng, echoes, random_headers(rng))


def dwell_tiles(rng, count, clip_block):
    """Tiles of one dwell: fixed weather per gate, new pulses in every block."""
    echoes = [random_echo(rng, 300.0, 12000.0) for _ in range(GATES)]
    echoes[5] = Echo(amplitude=20000.0, doppler=7.0, zdr_db=6.0, rho=0.99, noise=2.0)
    echoes[9] = Echo()
    echoes[10] = Echo(amplitude=900.0, doppler=-3.0, noise=4.0, v_on=False)
    echoes[11] = Echo(amplitude=900.0, doppler=12.0, noise=4.0, h_on=False)
    echoes[12] = Echo(noise=20.0)
    tiles = []
    for block in range(count):
        block_echoes = list(echoes)
        if block == clip_block:
            block_echoes[3] = Echo(amplitude=40000.0, doppler=-9.0, noise=10.0)
        tiles.append(tile_from_echoes(rng, block_echoes, random_headers(rng)))
    return tiles


# ============================================================================
# Malformed tiles
# ============================================================================

def flip_tuser(beats, index):
    tdata, tuser, tlast = beats[index]
    beats[index] = (tdata, tuser ^ 1, tlast)


def cut_tile(tile, length):
    beats = tile.beats[:length]
    tdata, tuser, _ = beats[-1]
    beats[-1] = (tdata, tuser, 1)
    return TileBeats(beats, padded=True)


def overlong_tile(rng, tile, extra):
    beats = list(tile.beats)
    tdata, tuser, _ = beats[-1]
    beats[-1] = (tdata, tuser, 0)
    for k in range(extra):
        beats.append((rng.getrandbits(64), rng.randrange(2), int(k == extra - 1)))
    return TileBeats(beats)


def mistagged_tile(tile, indices):
    beats = list(tile.beats)
    for index in indices:
        flip_tuser(beats, index)
    return TileBeats(beats)


# ============================================================================
# Case files
# ============================================================================

class Case:
    """Beats, expected words and the segment table of one bench run."""

    def __init__(self, name):
        self.name = name
        self.beats = []
        self.words = []
        self.segments = []
        self.latency = []
        self.malformed = 0

    def add_tiles(self, processor, tiles):
        beat_first = len(self.beats)
        word_first = len(self.words)
        for tile in tiles:
            before = len(processor.results)
            self.beats.extend(tile.beats)
            processor.push_beats(tile.beats)
            fresh = processor.results[before:]
            self.words.extend(fresh)

            # The reader starts a padded tile only after the pad, so no bound applies
            if fresh and not tile.padded:
                self.latency.append((len(self.words) - 1, len(self.beats) - 1))
        return (beat_first, len(self.beats) - beat_first,
                word_first, len(self.words) - word_first)

    def segment(self, span, blocks, scale):
        self.segments.append(tuple(span) + (blocks, scale))

    def write(self, folder):
        header = "// generated by tests/gen_cases.py, do not edit\n"
        with open(folder / f"{self.name}_beats.hex", "w") as handle:
            handle.write(header)
            for tdata, tuser, tlast in self.beats:
                handle.write(f"{(tlast << 1) | tuser:x}{tdata:016x}\n")
        with open(folder / f"{self.name}_words.hex", "w") as handle:
            handle.write(header)
            for word, last in self.words:
                handle.write(f"{int(last):x}{word:08x}\n")
        table = [LAYOUT_MAGIC, len(self.segments), len(self.latency), self.malformed]
        for segment in self.segments:
            table.extend(segment)
        for word_index, beat_index in self.latency:
            table.extend((word_index, beat_index))
        with open(folder / f"{self.name}_layout.hex", "w") as handle:
            handle.write(header)
            for value in table:
                handle.write(f"{value & 0xFFFFFFFF:08x}\n")


def processor(blocks=DEFAULT_BLOCKS, scale=DEFAULT_SCALE):
    return spp_model.Processor(FFT_POINTS, blocks, scale)


# ============================================================================
# Scenarios
# ============================================================================

def case_sustained(rng):
    case = Case("sustained")
    model = processor()
    tiles = [weather_tile(rng) for _ in range(6)]
    case.segment(case.add_tiles(model, tiles), DEFAULT_BLOCKS, DEFAULT_SCALE)
    return case


def case_half(rng):
    # No product shift, so the weak echoes keep every bit of their powers
    case = Case("half")
    model = processor(2, 0)
    tiles = [weather_tile(rng, 20.0, 600.0, (1.0, 12.0)) for _ in range(4)]
    case.segment(case.add_tiles(model, tiles), 2, 0)

    # Faint noise at a small shift leaves cross sums of a few LSB, where every
    # bit of the correlation magnitude's squares reaches the result
    model.set_config(4, 2)
    tiles = [faint_tile(rng) for _ in range(4)]
    case.segment(case.add_tiles(model, tiles), 4, 2)
    return case


def case_accum16(rng):
    case = Case("accum16")
    model = processor(16, 10)
    case.segment(case.add_tiles(model, dwell_tiles(rng, 16, 7)), 16, 10)
    model.set_config(2, 10)
    case.segment(case.add_tiles(model, dwell_tiles(rng, 2, -1)), 2, 10)
    return case


def case_backpressure(rng):
    case = Case("backpressure")
    model = processor()
    tiles = [weather_tile(rng) for _ in range(3)]
    case.segment(case.add_tiles(model, tiles), DEFAULT_BLOCKS, DEFAULT_SCALE)

    # Full-rate burst against a stalled result stream
    tiles = [weather_tile(rng) for _ in range(4)]
    case.segment(case.add_tiles(model, tiles), DEFAULT_BLOCKS, DEFAULT_SCALE)
    return case


def case_malformed(rng):
    # BLOCKS 0 counts as 1 and SCALE 17 as 16
    case = Case("malformed")
    model = processor(0, 17)
    strong = dict(low=2000.0, high=20000.0)
    tiles = [
        weather_tile(rng, **strong),
        cut_tile(weather_tile(rng, **strong), TILE_BEATS - ROW_BEATS),
        weather_tile(rng, **strong),
        overlong_tile(rng, weather_tile(rng, **strong), 6),
        mistagged_tile(weather_tile(rng, **strong), [10 * ROW_BEATS + 6, 20 * ROW_BEATS]),
        weather_tile(rng, **strong),
        cut_tile(mistagged_tile(weather_tile(rng, **strong), [100]), 601),
        cut_tile(weather_tile(rng, **strong), 1),
        weather_tile(rng, **strong),
    ]
    case.segment(case.add_tiles(model, tiles), 0, 17)
    case.malformed = model.malformed_count
    return case


def case_reset_core(rng):
    case = Case("reset_core")
    model = processor(2, 6)
    case.segment(case.add_tiles(model, [weather_tile(rng) for _ in range(2)]), 2, 6)

    # The third tile is cut by the core reset, so the model never sees it
    interrupted = weather_tile(rng)
    first = len(case.beats)
    case.beats.extend(interrupted.beats)
    case.segment((first, TILE_BEATS, len(case.words), 0), 2, 6)

    model.reset_core()
    case.segment(case.add_tiles(model, [weather_tile(rng) for _ in range(2)]), 2, 6)

    # Dwells cut by resets while their words leave, and one that completes
    for _ in range(RESET_ROUNDS + 1):
        model.reset_core()
        case.segment(case.add_tiles(model, [weather_tile(rng) for _ in range(2)]), 2, 6)
    return case


def case_reset_ring(rng):
    case = Case("reset_ring")
    model = processor(3, DEFAULT_SCALE)
    case.segment(case.add_tiles(model, [weather_tile(rng) for _ in range(3)]), 3, DEFAULT_SCALE)
    model.set_config(DEFAULT_BLOCKS, DEFAULT_SCALE)
    case.segment(case.add_tiles(model, [weather_tile(rng)]), DEFAULT_BLOCKS, DEFAULT_SCALE)
    model.set_config(2, 5)
    case.segment(case.add_tiles(model, [weather_tile(rng) for _ in range(2)]), 2, 5)
    model.set_config(DEFAULT_BLOCKS, DEFAULT_SCALE)
    case.segment(case.add_tiles(model, [weather_tile(rng)]), DEFAULT_BLOCKS, DEFAULT_SCALE)
    return case


def case_reset_min(rng):
    # One tile serves every check, with its words under three scales
    case = Case("reset_min")
    tile = weather_tile(rng)
    case.beats.extend(tile.beats)
    spans = {}
    for scale in (DEFAULT_SCALE, 5, 9):
        model = processor(DEFAULT_BLOCKS, scale)
        model.push_beats(tile.beats)
        spans[scale] = (0, TILE_BEATS, len(case.words), len(model.results))
        case.words.extend(model.results)
        case.latency.append((len(case.words) - 1, TILE_BEATS - 1))

    sweep = 6
    order = [DEFAULT_SCALE, 5, DEFAULT_SCALE, DEFAULT_SCALE]
    order += [DEFAULT_SCALE] * sweep
    order += [5 if k % 2 == 0 else 9 for k in range(sweep)]
    for scale in order:
        case.segment(spans[scale], DEFAULT_BLOCKS, scale)
    return case


def case_tail(rng):
    case = Case("tail")
    tiles = [weather_tile(rng), noise_tile(rng), full_scale_tile(rng), phase_edge_tile(rng)]
    for tile in tiles:
        case.segment(case.add_tiles(processor(), [tile]), DEFAULT_BLOCKS, DEFAULT_SCALE)

    # Correlated tones under the largest product shift, alone and over 16 blocks
    for blocks, scale, count in ((1, 16, 1), (1, 12, 1), (16, 16, 16)):
        tiles = [correlated_tile(rng) for _ in range(count)]
        case.segment(case.add_tiles(processor(blocks, scale), tiles), blocks, scale)

    # Tile pairs for the gap sweep of the bench
    for _ in range(TAIL_GAPS):
        tiles = [weather_tile(rng) for _ in range(2)]
        case.segment(case.add_tiles(processor(), tiles), DEFAULT_BLOCKS, DEFAULT_SCALE)
    return case


CASES = {
    "sustained": case_sustained,
    "half": case_half,
    "accum16": case_accum16,
    "backpressure": case_backpressure,
    "malformed": case_malformed,
    "reset_core": case_reset_core,
    "reset_ring": case_reset_ring,
    "reset_min": case_reset_min,
    "tail": case_tail,
}


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--seed", type=int, default=SEED)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name in arguments.names or CASES:
        rng = random.Random(f"{arguments.seed}-{name}")
        case = CASES[name](rng)
        case.write(arguments.out)
        print(f"{name:14s} {len(case.beats):6d} beats {len(case.words):6d} words "
              f"{len(case.segments):3d} segments  malformed {case.malformed}")


if __name__ == "__main__":
    main()
