#!/usr/bin/env python3
# ============================================================================
# test_model.py : reference model against floating-point math
# ============================================================================

import argparse
import fractions
import importlib
import math
import os
import pathlib
import random
import sys
import time

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

REPO = pathlib.Path(__file__).resolve().parent.parent
TURN = 1 << 24
GAMMA = 0.5772156649015329


def load_model(directory):
    sys.path.insert(0, str(directory))
    sys.modules.pop("spp_model", None)
    return importlib.import_module("spp_model")


model = load_model(REPO / "model")


class Failure(Exception):
    pass


def check(condition, message):
    if not condition:
        raise Failure(message)


def note(text):
    print(f"    {text}")


# ============================================================================
# Float references
# ============================================================================

def exact_round(value):
    return round(fractions.Fraction(value))


def ideal_window(n):
    p = np.arange(n)
    return np.sin(np.pi * p / n) ** 2 / np.sqrt(2)


def quantized_angle(phase):
    index = np.round(np.asarray(phase, dtype=np.float64) / 16384) % 1024
    return 2 * np.pi * index / 1024


def rne_array(values, shift):
    values = np.asarray(values, dtype=np.int64)
    return (values + (1 << (shift - 1)) - 1 + ((values >> shift) & 1)) >> shift


def recohere_array(headers, samples, n):
    # The recoherence formulas again, vectorized and with numpy's own tables
    headers, samples = tile_arrays(headers, samples)
    samples = samples.astype(np.int64)
    g = np.arange(1024 // n)
    phase = (headers[:, 0:1] + g[None, :] * headers[:, 1:2]) % TURN
    index = rne_array(phase, 14) % 1024
    angle = np.pi / 2 * np.arange(257) / 256
    quarter = np.round(32767 * np.sin(angle)).astype(np.int64)
    quadrant = index >> 8
    k = index & 255
    table = np.stack([quarter[k], quarter[256 - k], -quarter[k], -quarter[256 - k]])
    sine = np.choose(quadrant, [table[0], table[1], table[2], table[3]])
    cosine = np.choose(quadrant, [table[1], table[2], table[3], table[0]])
    window = np.round(32768 * ideal_window(n)).astype(np.int64)[:, None]
    cr = np.clip(rne_array(window * cosine, 15), -32768, 32767)
    ci = np.clip(rne_array(-window * sine, 15), -32768, 32767)
    rotated = []
    for xr, xi in ((samples[:, :, 0], samples[:, :, 1]), (samples[:, :, 2], samples[:, :, 3])):
        yr = np.clip(rne_array(xr * cr - xi * ci, 15), -32768, 32767)
        yi = np.clip(rne_array(xr * ci + xi * cr, 15), -32768, 32767)
        rotated.append(np.stack([yr, yi], axis=2))
    return rotated


def fft_array(values, n):
    # In-place radix-2^2 decimation in frequency over the whole vector. Block
    # position (L/2)*k1 + (L/4)*k2 + n3 leaves bin bitrev(s) at position s.
    data = np.asarray(values, dtype=np.int64).copy()
    width = 16
    length = n
    while length >= 4:
        quarter = length // 4
        width += 2
        lo = -(1 << (width - 1))
        hi = (1 << (width - 1)) - 1
        result = np.empty_like(data)
        for start in range(0, n, length):
            block = data[start:start + length]
            a, b, c, d = (block[j * quarter:(j + 1) * quarter] for j in range(4))
            n3 = np.arange(quarter)
            for k1 in (0, 1):
                sign = 1 - 2 * k1
                upper = a + sign * c
                lower = b + sign * d
                for k2 in (0, 1):
                    power = k1 + 2 * k2
                    turned = lower
                    for _ in range(power):
                        turned = np.stack([turned[:, 1], -turned[:, 0]], axis=1)
                    value = upper + turned
                    if length > 4:
                        angle = -2 * np.pi * n3 * power / length
                        wr = np.round(16384 * np.cos(angle)).astype(np.int64)
                        wi = np.round(16384 * np.sin(angle)).astype(np.int64)
                        re = np.clip(rne_array(value[:, 0] * wr - value[:, 1] * wi, 14), lo, hi)
                        im = np.clip(rne_array(value[:, 0] * wi + value[:, 1] * wr, 14), lo, hi)
                        value = np.stack([re, im], axis=1)
                    offset = start + (length // 2) * k1 + quarter * k2
                    result[offset:offset + quarter] = value
        data = result
        length = quarter
    if length == 2:
        pairs = data.reshape(-1, 2, 2)
        data = np.concatenate([pairs[:, 0] + pairs[:, 1], pairs[:, 0] - pairs[:, 1]], axis=1).reshape(-1, 2)
    return data


def twiddle_error():
    worst = 0.0
    for length in (8, 16, 32, 64, 128):
        for e in range(length):
            wr, wi = model.twiddle(length, e)
            ideal = 16384 * np.exp(-2j * np.pi * e / length)
            worst = max(worst, abs(complex(wr, wi) - ideal) / 16384)
    return worst


def twiddle_levels(n):
    return math.ceil(math.log2(n) / 2) - 1


def fft_error_bound(n, norm, delta):
    # Each twiddle level t adds delta*|A_t| + 0.5*sqrt(2) per element and the
    # remaining levels grow it by sqrt(N)/2**t. A 1% margin covers the
    # second-order terms of rounding already present at the level's input.
    levels = twiddle_levels(n)
    bound = levels * delta * math.sqrt(n) * norm + 0.5 * math.sqrt(2) * n * (1 - 2.0 ** -levels)
    return 1.01 * bound


def tile_arrays(headers, samples):
    headers = np.array(headers, dtype=np.int64)
    samples = np.array(samples, dtype=np.float64)
    return headers, samples


def reference_spectra(headers, samples, n):
    headers, samples = tile_arrays(headers, samples)
    gates = 1024 // n
    g = np.arange(gates)
    phase = (headers[:, 0:1] + g[None, :] * headers[:, 1:2]) % TURN
    phasor = ideal_window(n)[:, None] * np.exp(-1j * quantized_angle(phase))
    h_in = samples[:, :, 0] + 1j * samples[:, :, 1]
    v_in = samples[:, :, 2] + 1j * samples[:, :, 3]
    h = h_in * phasor
    v = v_in * phasor

    # Per-bin error bound of the integer path, from the rotation bound (2 LSB
    # per part), the window table against the ideal window and the FFT bound.
    table = np.array(model.window_table(n)) * 32767 / 32768 / 32768
    window_slip = np.abs(table - ideal_window(n))[:, None]
    sample_error_h = 2 * math.sqrt(2) + np.abs(h_in) * window_slip
    sample_error_v = 2 * math.sqrt(2) + np.abs(v_in) * window_slip
    delta = twiddle_error()
    error_h = np.empty(gates)
    error_v = np.empty(gates)
    for gate in range(gates):
        norm_h = np.linalg.norm(h[:, gate]) + np.linalg.norm(sample_error_h[:, gate])
        norm_v = np.linalg.norm(v[:, gate]) + np.linalg.norm(sample_error_v[:, gate])
        error_h[gate] = sample_error_h[:, gate].sum() + fft_error_bound(n, norm_h, delta)
        error_v[gate] = sample_error_v[:, gate].sum() + fft_error_bound(n, norm_v, delta)

    return (np.fft.fft(h, axis=0).T, np.fft.fft(v, axis=0).T,
            error_h[:, None] * np.ones(n), error_v[:, None] * np.ones(n))


class ReferenceSums:

    def __init__(self, n, scale):
        self.n = n
        self.gain = 2.0 ** -min(scale, 16)
        gates = 1024 // n
        self.sh = np.zeros((gates, n))
        self.sv = np.zeros((gates, n))
        self.cross = np.zeros((gates, n), dtype=complex)
        self.error_sh = np.zeros((gates, n))
        self.error_sv = np.zeros((gates, n))
        self.error_cross = np.zeros((gates, n))
        self.blocks = 0

    def add(self, headers, samples):
        h, v, error_h, error_v = reference_spectra(headers, samples, self.n)
        self.sh += np.abs(h) ** 2 * self.gain
        self.sv += np.abs(v) ** 2 * self.gain
        self.cross += h * np.conj(v) * self.gain
        self.error_sh += (2 * np.abs(h) * error_h + error_h ** 2) * self.gain + 0.5
        self.error_sv += (2 * np.abs(v) * error_v + error_v ** 2) * self.gain + 0.5
        self.error_cross += (np.abs(h) * error_v + np.abs(v) * error_h + error_h * error_v) * self.gain + 1.0
        self.blocks += 1


def log_error_db(value, error):
    # Worst change of 10*log10(value) for a change of at most error
    if error >= value:
        return math.inf
    return 10 * math.log10(value / (value - error))


# ============================================================================
# Tile builders
# ============================================================================

def random_headers(rng, n):
    return [(int(rng.integers(0, TURN)), int(rng.integers(-(1 << 23), 1 << 23))) for _ in range(n)]


def received(headers, coherent_h, coherent_v):
    header_array = np.array(headers, dtype=np.int64)
    n, gates = coherent_h.shape
    g = np.arange(gates)
    phase = (header_array[:, 0:1] + g[None, :] * header_array[:, 1:2]) % TURN
    transmit = np.exp(2j * np.pi * phase / TURN)
    h = coherent_h * transmit
    v = coherent_v * transmit

    def to_int(values):
        return np.clip(np.round(values), -32768, 32767).astype(int)

    parts = [to_int(h.real), to_int(h.imag), to_int(v.real), to_int(v.imag)]
    return [[tuple(int(part[p, gate]) for part in parts) for gate in range(gates)] for p in range(n)]


def noise(rng, shape, sigma):
    return sigma * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))


def tone(n, gates, amplitude, bins, offset=0.0):
    p = np.arange(n)[:, None]
    return amplitude * np.exp(1j * (2 * np.pi * np.asarray(bins)[None, :] * p / n + offset)) * np.ones((n, gates))


def words_of(results):
    return [model.unpack_word(word) for word, _ in results]


# ============================================================================
# Number formats
# ============================================================================

def test_rounding():
    rng = random.Random(11)
    cases = 0
    for _ in range(20000):
        shift = rng.randint(1, 24)
        value = rng.randint(-(1 << 40), 1 << 40)
        if rng.random() < 0.3:
            value = (value >> shift << shift) + (1 << (shift - 1))
        check(model.rne(value, shift) == exact_round(fractions.Fraction(value, 1 << shift)),
              f"rne({value}, {shift})")
        cases += 1
    ties = [(-5, 1, -2), (-3, 1, -2), (-1, 1, 0), (1, 1, 0), (3, 1, 2), (5, 1, 2), (6, 2, 2), (-6, 2, -2)]
    for value, shift, expected in ties:
        check(model.rne(value, shift) == expected, f"tie rne({value}, {shift}) = {model.rne(value, shift)}")
    check(model.rne(12345, 0) == 12345, "rne with n = 0")
    check(model.sat(5, -2, 3) == 3 and model.sat(-5, -2, 3) == -2 and model.sat(1, -2, 3) == 1, "sat")
    note(f"rne against exact half-even rounding of Fraction: {cases} random values (30% ties), "
         f"{len(ties)} hand ties, n = 0, sat")


def test_tables():
    sine = model.sine_table()
    check(len(sine) == 257 and sine[0] == 0 and sine[256] == 32767, "sine table ends")
    check(max(abs(s - 32767 * math.sin(math.pi / 2 * k / 256)) for k, s in enumerate(sine)) <= 0.5, "sine")
    for n in (32, 64, 128):
        window = model.window_table(n)
        check(len(window) == n and window[0] == 0 and window[n // 2] == 23170, f"window{n} shape")
        check(max(abs(w - 32768 * i) for w, i in zip(window, ideal_window(n))) <= 0.5, f"window{n}")
    log = model.log_table()
    exp = model.exp_table()
    ln = model.ln_table()
    check(len(log) == 256 and log[0] == 0 and log[255] == 255, "log table")
    check(len(exp) == 256 and exp[0] == 1024 and exp[255] == 513, "exp table")
    check([ln[b] for b in (1, 2, 4, 8, 16)] == [0, 256, 512, 768, 1024], "ln table")
    delta = twiddle_error()
    check(delta <= math.sqrt(2) * 0.5 / 16384, "twiddle rounding")

    sys.path.insert(0, str(REPO / "model"))
    gen_tables = importlib.import_module("gen_tables")
    generated = gen_tables.package_text()
    on_disk = (REPO / "rtl" / "spp_tables_pkg.sv").read_text()
    check(generated == on_disk, "rtl/spp_tables_pkg.sv differs from the generator output")
    note(f"tables against their formulas (S[256] = {sine[256]}, W peak = 23170, EXP[0] = {exp[0]}, "
         f"LN[16] = {ln[16]}), twiddle error {delta * 16384:.3f} LSB, "
         f"package on disk matches generator ({len(on_disk.splitlines())} lines)")


# ============================================================================
# Recoherence
# ============================================================================

def rotation_reference(xr, xi, p, index, n):
    gain = model.window_table(n)[p] / 32768 * 32767 / 32768
    angle = 2 * math.pi * index / 1024
    return complex(xr, xi) * gain * complex(math.cos(angle), -math.sin(angle))


def clipped_error(y, reference):
    real = min(max(reference.real, -32768), 32767)
    imag = min(max(reference.imag, -32768), 32767)
    return max(abs(y[0] - real), abs(y[1] - imag))


def test_phase_index():
    edges = 0
    for quadrant in range(5):
        for offset in list(range(-(1 << 14) - 2, -(1 << 14) + 3)) + list(range(-(1 << 13) - 2, (1 << 13) + 3)):
            phase = (quadrant * (1 << 22) + offset) % TURN
            expected = exact_round(fractions.Fraction(phase, 1 << 14)) % 1024
            index = model.phase_index(phase)
            check(index == expected, f"phase_index({phase}) = {index}, expected {expected}")
            slip = (phase / TURN - index / 1024 + 0.5) % 1 - 0.5
            check(abs(slip) <= 1 / 2048 + 1e-12, f"phase_index({phase}) off by {slip} turn")
            edges += 1
    check(model.phase_index(TURN - 1) == 0 and model.phase_index(TURN - (1 << 13)) == 0, "one full turn")
    check(model.phase_index(TURN - (1 << 13) - 1) == 1023, "just under one turn")
    check(model.sin_cos(0) == (0, 32767) and model.sin_cos(256) == (32767, 0), "quadrant edges")
    check(model.sin_cos(512) == (0, -32767) and model.sin_cos(768) == (-32767, 0), "quadrant edges")
    note(f"phase_index against half-even rounding mod 1024 at {edges} phases around every quadrant edge "
         f"and one full turn, all within 1/2048 turn, 2**24 - 1 -> 0")


def test_rotation_random():
    rng = random.Random(21)
    worst = 0.0
    count = 0
    for n in (32, 64, 128):
        for _ in range(6000):
            if rng.random() < 0.5:
                phase = rng.randrange(TURN)
            else:
                phase = (rng.randrange(5) * (1 << 22) + rng.randint(-40000, 40000)) % TURN
            p = rng.randrange(n)
            xr = rng.randint(-32768, 32767)
            xi = rng.randint(-32768, 32767)
            cr, ci = model.phasor(p, phase, n)
            y = model.rotate(xr, xi, cr, ci)
            error = clipped_error(y, rotation_reference(xr, xi, p, model.phase_index(phase), n))
            worst = max(worst, error)
            count += 1
    check(worst <= 2.0, f"rotation error {worst:.3f} LSB")

    # Worst case from the phasor alone: |xr*dcr| + |xi*dci| over 2**15, plus
    # half an LSB of output rounding
    slope = 0.0
    for n in (32, 64, 128):
        window = model.window_table(n)
        for index in range(1024):
            angle = 2 * math.pi * index / 1024
            for p in range(n):
                cr, ci = model.phasor(p, index << 14, n)
                gain = window[p] * 32767 / 32768
                slope = max(slope, abs(cr - gain * math.cos(angle)) + abs(ci + gain * math.sin(angle)))
    bound = slope + 0.5
    check(bound <= 2.0, f"derived rotation bound {bound:.3f} LSB")
    note(f"rotate against complex math (table window x 32767/32768 unit phasor at the index angle): "
         f"{count} random cases, worst {worst:.3f} LSB, derived worst case over every N, index and p "
         f"{bound:.3f} LSB, limit 2 LSB")


def test_rotation_full_scale():
    corners = [(32767, 32767), (-32768, -32768), (32767, -32768), (-32768, 32767)]
    excess = 0
    worst = 0.0
    cases = 0
    for n in (32, 64, 128):
        pulses = {n // 2 - 1, n // 2, n // 2 + 1}
        if n == 64:
            pulses |= set(range(0, n, 8))
        for index in range(1024):
            for p in pulses:
                cr, ci = model.phasor(p, index << 14, n)
                for xr, xi in corners:
                    raw_r = model.rne(xr * cr - xi * ci, 15)
                    raw_i = model.rne(xr * ci + xi * cr, 15)
                    excess = max(excess, raw_r - 32767, -32768 - raw_r, raw_i - 32767, -32768 - raw_i)
                    y = model.rotate(xr, xi, cr, ci)
                    worst = max(worst, clipped_error(y, rotation_reference(xr, xi, p, index, n)))
                    cases += 1
    check(excess <= 1, f"full-scale rotation exceeds the range by {excess} LSB")
    check(worst <= 2.0, f"full-scale rotation error {worst:.3f} LSB")
    note(f"full-scale corners at all 1024 indices (every octant), pulses at the window peak: {cases} rotations, "
         f"largest excess over the 16-bit range before saturation {excess} LSB (limit 1), "
         f"worst error {worst:.3f} LSB")


def test_recohere_tile():
    rng = np.random.default_rng(23)
    n = 64
    headers = random_headers(rng, n)

    # Odd rows sit on index ties at every gate
    for p in range(1, n, 2):
        headers[p] = ((int(rng.integers(0, 1024)) << 14) + (1 << 13), int(rng.integers(-512, 512)) << 14)
    samples = received(headers, noise(rng, (n, 16), 6000), noise(rng, (n, 16), 6000))
    tile = model.split_tiles(model.tile_beats(headers, samples, n), n)[0]
    h, v = model.recohere_tile(tile, n)
    worst = 0.0
    for p in range(n):
        for g in range(16):
            phase = (headers[p][0] + g * headers[p][1]) % TURN
            index = model.phase_index(phase)
            h_i, h_q, v_i, v_q = samples[p][g]
            worst = max(worst, clipped_error(h[p][g], rotation_reference(h_i, h_q, p, index, n)))
            worst = max(worst, clipped_error(v[p][g], rotation_reference(v_i, v_q, p, index, n)))
    check(worst <= 2.0, f"recohere_tile error {worst:.3f} LSB")
    array_h, array_v = recohere_array(headers, samples, n)
    check(np.array_equal(np.array(h), array_h) and np.array_equal(np.array(v), array_v),
          "recohere_tile differs from the vectorized formulas")
    note(f"recohere_tile of one random tile (gate phase = phase0 + g*step mod 2**24, odd rows on "
         f"index ties): 2048 samples, worst {worst:.3f} LSB against complex math, bit-exact against a "
         f"vectorized rewrite of the formulas")


# ============================================================================
# Doppler FFT
# ============================================================================

def natural_order(output, n):
    bits = n.bit_length() - 1
    return np.array([complex(*output[model.bitrev(k, bits)]) for k in range(n)])


def test_fft():
    rng = np.random.default_rng(31)
    delta = twiddle_error()
    worst_ratio = 0.0
    worst_relative = 0.0
    cases = 0
    for n in (32, 64, 128):
        window = np.array(model.window_table(n)) / 32768
        inputs = []
        for _ in range(12):
            raw = rng.integers(-32768, 32768, (n, 2))
            inputs.append(np.round(raw * window[:, None]).astype(int))
            inputs.append(rng.integers(-23000, 23001, (n, 2)))
        for k in (0, 1, n // 2 - 1, n // 2, n - 1):
            signal = 23000 * np.exp(2j * np.pi * (k + 0.3) * np.arange(n) / n)
            inputs.append(np.stack([np.round(signal.real), np.round(signal.imag)], axis=1).astype(int))
        for values in inputs:
            samples = [tuple(int(x) for x in row) for row in values]
            positions = model.fft(samples, n)
            check(np.array_equal(np.array(positions), fft_array(values, n)), f"N={n}: differs from fft_array")
            output = natural_order(positions, n)
            complex_input = values[:, 0] + 1j * values[:, 1]
            reference = np.fft.fft(complex_input)
            error = np.linalg.norm(output - reference)
            norm = np.linalg.norm(complex_input)
            bound = fft_error_bound(n, norm, delta)
            worst_ratio = max(worst_ratio, error / bound)
            worst_relative = max(worst_relative, error / np.linalg.norm(reference))
            check(error <= bound, f"N={n}: FFT error {error:.2f} over bound {bound:.2f}")
            cases += 1

    # An impulse passes every twiddle as 16384 exactly
    for n in (32, 64, 128):
        impulse = [(12345, -321)] + [(0, 0)] * (n - 1)
        check(all(value == (12345, -321) for value in model.fft(impulse, n)), f"N={n}: impulse")

    # Bit-reversed output order
    n = 64
    for k in (1, 3, 10):
        ramp = [(int(round(20000 * math.cos(2 * math.pi * k * t / n))),
                 int(round(20000 * math.sin(2 * math.pi * k * t / n)))) for t in range(n)]
        output = model.fft(ramp, n)
        peak = max(range(n), key=lambda s: output[s][0] ** 2 + output[s][1] ** 2)
        check(peak == model.bitrev(k, 6), f"bin {k} at position {peak}")

    # Largest windowed input for N = 64 stays inside 2**20
    largest = 0
    for xr, xi in ((32767, 32767), (-32768, -32768)):
        for index in range(0, 1024, 64):
            rotated = [model.rotate(xr, xi, *model.phasor(p, index << 14, 64)) for p in range(64)]
            largest = max(largest, max(max(abs(r), abs(i)) for r, i in model.fft(rotated, 64)))
    check(largest <= 1 << 20, f"N=64 output {largest} beyond 2**20")
    note(f"fft against numpy.fft on {cases} inputs (N = 32, 64, 128, windowed random, random, tones): "
         f"error within the bound ||e|| <= T*delta*sqrt(N)*||x|| + sqrt(2)/2*N*(1 - 2**-T) "
         f"(T twiddle levels, delta = {delta:.2e}), worst error/bound {worst_ratio:.3f}, "
         f"worst relative error {worst_relative:.2e}")
    note(f"bit-exact against an in-place vectorized rewrite on every input, impulse exact, "
         f"tones land at bitrev(k), full-scale windowed N = 64 peak {largest} (2**20 = {1 << 20})")


# ============================================================================
# Cross-spectral products and accumulation
# ============================================================================

def test_products():
    rng = random.Random(41)
    power_max = (1 << 28) - 1
    cross_max = (1 << 27) - 1
    flagged = [0, 0, 0, 0]
    count = 0
    for _ in range(20000):
        width = rng.choice((12, 18, 21, 22))
        limit = 1 << (width - 1)
        h = (rng.randrange(-limit, limit), rng.randrange(-limit, limit))
        v = (rng.randrange(-limit, limit), rng.randrange(-limit, limit))
        scale = rng.randint(0, 20)
        c = min(scale, 16)
        exact = [h[0] ** 2 + h[1] ** 2, v[0] ** 2 + v[1] ** 2,
                 h[0] * v[0] + h[1] * v[1], h[1] * v[0] - h[0] * v[1]]
        expected = []
        saturated = 0
        for bit, value in enumerate(exact):
            rounded = exact_round(fractions.Fraction(value, 1 << c))
            lo, hi = (0, power_max) if bit < 2 else (-cross_max, cross_max)
            if rounded < lo or rounded > hi:
                saturated |= 1 << bit
                flagged[bit] += 1
            expected.append(min(max(rounded, lo), hi))
        got = model.products(h, v, scale)
        check(list(got[:4]) == expected and got[4] == saturated, f"products({h}, {v}, {scale}) = {got}")
        count += 1
    check(all(flagged), f"every saturation bit exercised: {flagged}")
    edge = model.products((16384, 0), (0, 0), 0)
    check(edge == (power_max, 0, 0, 0, 1), f"2**28 clamps: {edge}")
    edge = model.products((16383, 1), (0, 0), 0)
    check(edge[0] == 16383 ** 2 + 1 and edge[4] == 0, "just below 2**28")
    note(f"products against exact rounding and clamping: {count} random cases, c = 0 to 20, "
         f"saturation flags PH/PV/CR/CI raised {flagged[0]}/{flagged[1]}/{flagged[2]}/{flagged[3]} times")


def test_accumulation():
    sentinel_power = 0xFFFFFFFF
    sentinel_cross = -(1 << 31)
    big = ((1 << 28) - 1, (1 << 28) - 1, (1 << 27) - 1, -((1 << 27) - 1), 0)
    sums = None
    for block in range(16):
        sums = model.accumulate(sums, big, block == 0)
    check(sums == (16 * big[0], 16 * big[1], 16 * big[2], 16 * big[3]), f"16 full products {sums}")
    check(sums[0] < sentinel_power and sums[3] > sentinel_cross, "valid sums below the sentinels")

    normal = (1000, 2000, -300, 400, 0)
    clipped_h = ((1 << 28) - 1, 2000, -300, 400, 0b0001)
    clipped_cross = (1000, 2000, (1 << 27) - 1, -((1 << 27) - 1), 0b1100)
    for where in range(16):
        sums = None
        for block in range(16):
            sums = model.accumulate(sums, clipped_h if block == where else normal, block == 0)
        check(sums == (sentinel_power, 32000, -4800, 6400), f"PH clipped in block {where}: {sums}")
    sums = None
    for block in range(16):
        sums = model.accumulate(sums, clipped_cross if block == 5 else normal, block == 0)
    check(sums == (16000, 32000, sentinel_cross, sentinel_cross), f"cross clipped: {sums}")

    stale = (sentinel_power, sentinel_power, sentinel_cross, sentinel_cross)
    check(model.accumulate(stale, normal, True) == (1000, 2000, -300, 400), "first block ignores old sums")
    check(model.accumulate((5, 6, 7, 8), normal, False) == (1005, 2006, -293, 408), "plain add")
    check(model.accumulate((1, 2, 0x80000000, 3), normal, False)[2] == sentinel_cross,
          "unsigned form of the cross sentinel")
    note("accumulate: 16 full-scale products stay below the sentinels, PH clipped in any one of 16 blocks "
         "holds SH at 0xFFFFFFFF, clipped CR/CI hold 0x80000000, first block ignores stale sums")


# ============================================================================
# Moments
# ============================================================================

LOG_BOUND = 0.5 + 256 * math.log2(1 + 2 ** -9)


def test_log2_fixed():
    rng = random.Random(51)
    worst = 0.0
    values = list(range(1, 4096)) + [rng.randint(1, (1 << 36) - 1) for _ in range(30000)]
    values += [(1 << e) - 1 for e in range(1, 37)] + [(1 << e) + 1 for e in range(1, 37)]
    for x in values:
        worst = max(worst, abs(model.log2_fixed(x) - 256 * math.log2(x)))
    check(worst <= LOG_BOUND, f"L(x) error {worst:.4f}")
    check(all(model.log2_fixed(1 << e) == 256 * e for e in range(40)), "powers of two")
    check(model.log2_fixed((1 << 20) - 1) == 256 * 20, "mantissa carry")
    note(f"L(x) against 256*log2(x) on {len(values)} values up to 2**36: worst {worst:.4f} "
         f"(bound 0.5 + 256*log2(1 + 2**-9) = {LOG_BOUND:.4f}), powers of two exact")


def moment_bounds():
    zdr_slope = abs(12330 / 65536 - 160 * math.log10(2) / 256)
    power_slope = abs(6165 / 65536 - 80 * math.log10(2) / 256)
    zdr = 0.5 + 2 * LOG_BOUND * 12330 / 65536 + zdr_slope * 32 * 256
    power = 0.5 + (LOG_BOUND + 0.5) * 6165 / 65536 + power_slope * 32 * 256
    # u = rne((LH + LV - LC) / 2): three logarithms, the a'/b' rounding and
    # the final rounding, then EXP rounding and its shift
    drift = (3 * LOG_BOUND + 256 * math.log2(1 + 2 ** -13)) / 2 + 0.5
    correlation_relative = 2 ** (drift / 256) - 1
    return zdr, power, correlation_relative


def test_moments_accuracy():
    rng = random.Random(61)
    zdr_bound, power_bound, correlation_relative = moment_bounds()
    worst = [0.0, 0.0, 0.0]
    count = 0
    for _ in range(20000):
        blocks = rng.randint(1, 16)
        sh = rng.randint(1, blocks * ((1 << 28) - 1))
        sv = int(sh * 10 ** rng.uniform(-3, 3)) if rng.random() < 0.7 else rng.randint(1, blocks * ((1 << 28) - 1))
        sv = min(max(sv, 1), blocks * ((1 << 28) - 1))
        rho = rng.random() ** 0.5 if rng.random() < 0.8 else rng.uniform(0.98, 1.0)
        magnitude = rho * math.sqrt(sh * sv)
        angle = rng.uniform(0, 2 * math.pi)
        cross_limit = blocks * ((1 << 27) - 1)
        cr = int(round(min(max(magnitude * math.cos(angle), -cross_limit), cross_limit)))
        ci = int(round(min(max(magnitude * math.sin(angle), -cross_limit), cross_limit)))
        zdr, corr, power = model.unpack_word(model.moments(sh, sv, cr, ci, blocks))

        zdr_ideal = 160 * math.log10(sh / sv)
        power_ideal = 80 * math.log10(sh / blocks)
        rho_ideal = math.hypot(cr, ci) / math.sqrt(sh * sv)
        zdr_error = abs(zdr - min(max(zdr_ideal, -2047), 2047))
        power_error = abs(power - min(max(power_ideal, 0), 1022))
        corr_error = abs(corr - min(1023.0, 1024 * rho_ideal))
        corr_bound = correlation_relative * 1024 * rho_ideal + 1.0
        check(zdr_error <= zdr_bound, f"ZDR {zdr} vs {zdr_ideal:.3f} (SH {sh}, SV {sv})")
        check(power_error <= power_bound, f"power {power} vs {power_ideal:.3f} (SH {sh}, B {blocks})")
        check(corr_error <= corr_bound, f"correlation {corr} vs {1024 * rho_ideal:.2f}")
        worst = [max(worst[0], zdr_error), max(worst[1], power_error), max(worst[2], corr_error / corr_bound)]
        count += 1
    note(f"moments against 160*log10(SH/SV), 80*log10(SH/B) and 1024*|C|/sqrt(SH*SV) on {count} random sums: "
         f"ZDR worst {worst[0]:.3f} (bound {zdr_bound:.3f}) 1/16 dB, power worst {worst[1]:.3f} "
         f"(bound {power_bound:.3f}) 1/8 dB, correlation worst {worst[2]:.3f} of its bound "
         f"{correlation_relative * 100:.2f}% + 1 LSB")


def test_moments_special():
    sentinel_power = 0xFFFFFFFF
    sentinel_cross = 0x80000000
    saturated = (-2048, 0, 1023)
    cases = [
        ((sentinel_power, 100, 5, 5, 1), saturated),
        ((100, sentinel_power, 5, 5, 1), saturated),
        ((100, 100, sentinel_cross, 5, 1), saturated),
        ((100, 100, 5, -(1 << 31), 1), saturated),
        ((sentinel_power, 0, 0, 0, 4), saturated),
        ((0, 0, 0, 0, 1), (-2048, 0, 0)),
        ((0, 500, 0, 0, 1), (-2047, 0, 0)),
        ((1 << 20, 0, 0, 0, 1), (2047, 0, model.sat(model.rne(256 * 20 * 6165, 16), 0, 1022))),
        ((1 << 20, 0, 0, 0, 16), (2047, 0, model.rne((256 * 20 - 1024) * 6165, 16))),
        ((1000, 1000, 0, 0, 1), (0, 0, model.rne(model.log2_fixed(1000) * 6165, 16))),
        ((1000, 1000, 1000, 0, 1), (0, 1023, model.rne(model.log2_fixed(1000) * 6165, 16))),
        ((1, 1, 0, 1, 1), (0, 1023, 0)),
        ((16 * ((1 << 28) - 1), 1, 0, 0, 1), (1541, 0, 771)),
        ((1, 16 * ((1 << 28) - 1), 0, 0, 16), (-1541, 0, 0)),
    ]
    for arguments, expected in cases:
        got = model.unpack_word(model.moments(*arguments))
        check(got == expected, f"moments{arguments} = {got}, expected {expected}")
    word = model.moments(0, 0, 0, 0, 1)
    check(word == 0x80000000, f"0/0 word {word:#010x}")
    word = model.moments(sentinel_power, 1, 1, 1, 1)
    check(word == 0x800003FF, f"saturated word {word:#010x}")
    note(f"{len(cases)} special and limit cases: saturated sums (each of four) -> (-2048, 0, 1023), "
         f"0/0 -> (-2048, 0, 0) word 0x80000000, SH = 0 -> -2047, SV = 0 -> 2047 with power, "
         f"widest valid ratio +-1541 (ZDR and power clamps are not reachable by valid sums)")


# ============================================================================
# Tile input
# ============================================================================

def test_tile_input():
    rng = np.random.default_rng(71)
    n = 64
    row_beats = 17

    def make():
        headers = random_headers(rng, n)
        samples = [[tuple(int(x) for x in rng.integers(-30000, 30000, 4)) for _ in range(16)] for _ in range(n)]
        return headers, samples

    good_a = make()
    good_b = make()
    beats_a = model.tile_beats(*good_a, n)
    beats_b = model.tile_beats(*good_b, n)
    check(len(beats_a) == 1088, "tile length")

    # Complete tile
    tiles = model.split_tiles(beats_a + beats_b, n)
    check(len(tiles) == 2 and not tiles[0].malformed and not tiles[1].malformed, "two good tiles")
    check(tiles[0].headers == good_a[0] and tiles[0].samples == good_a[1], "tile contents")

    # Short by one row
    short = beats_a[:-row_beats]
    tdata, tuser, _ = short[-1]
    short[-1] = (tdata, tuser, 1)
    tiles = model.split_tiles(short + beats_b, n)
    check(len(tiles) == 2 and tiles[0].malformed and not tiles[1].malformed, "short tile framing")
    check(tiles[0].headers[:n - 1] == good_a[0][:n - 1] and tiles[0].headers[n - 1] == (0, 0), "short headers")
    check(tiles[0].samples[:n - 1] == good_a[1][:n - 1], "short tile kept rows")
    check(tiles[0].samples[n - 1] == [(0, 0, 0, 0)] * 16, "short tile padding")
    check(tiles[1].samples == good_b[1], "next tile aligned after a short one")
    h, v = model.recohere_tile(tiles[0], n)
    check(all(value == (0, 0) for value in h[n - 1] + v[n - 1]), "padded samples rotate to zero")

    # Long by extra beats
    extra = [(int(rng.integers(0, 1 << 62)), int(rng.integers(0, 2)), 0) for _ in range(37)]
    long_tile = beats_a[:-1] + [(beats_a[-1][0], 0, 0)] + extra[:-1] + [(extra[-1][0], 1, 1)]
    tiles = model.split_tiles(long_tile + beats_b, n)
    check(len(tiles) == 2 and tiles[0].malformed and not tiles[1].malformed, "long tile framing")
    check(tiles[0].samples == good_a[1] and tiles[0].headers == good_a[0], "long tile keeps its positions")
    check(tiles[1].samples == good_b[1], "next tile aligned after discarded beats")

    # Wrong tuser on one data beat and on one header
    wrong = list(beats_a)
    wrong[5] = (wrong[5][0], 1, 0)
    wrong[17 * 9] = (wrong[17 * 9][0], 0, 0)
    tiles = model.split_tiles(wrong + beats_b, n)
    check(len(tiles) == 2 and tiles[0].malformed and not tiles[1].malformed, "tuser framing")
    check(tiles[0].samples == good_a[1] and tiles[0].headers == good_a[0], "beats used by position")

    # Several faults in one tile count once
    processor = model.Processor(n, blocks=1, scale=8)
    processor.push_beats(wrong[:-row_beats - 1] + [(wrong[-row_beats - 2][0], 1, 1)])
    processor.push_beats(long_tile)
    processor.push_beats(short)
    processor.push_beats(beats_b)
    check(processor.malformed_count == 3, f"malformed count {processor.malformed_count}")
    check(len(processor.results) == 4 * 1024, "each malformed tile is one block")
    reference = model.Processor(n, blocks=1, scale=8)
    reference.push_beats(beats_b)
    check(processor.results[3 * 1024:] == reference.results, "good tile after malformed ones")

    # A tile that ends on its header
    tiles = model.split_tiles([(0x123456, 1, 1)] + beats_b, n)
    check(len(tiles) == 2 and tiles[0].malformed and tiles[0].headers[0] == (0x123456, 0), "one-beat tile")
    check(model.split_tiles(beats_a[:500], n) == [], "incomplete tile is held")
    note("tile input: good tiles, short by one row (padded row 63 with zero header and samples), "
         "long by 37 beats (discarded through tlast), wrong tuser on a data beat and a header "
         "(used by position), one-beat tile; the next tile is aligned every time; 3 malformed "
         "tiles counted once each and processed as blocks")


# ============================================================================
# Whole processor
# ============================================================================

def digamma(b):
    return -GAMMA + sum(1 / k for k in range(1, b))


def trigamma(b):
    return math.pi ** 2 / 6 - sum(1 / k ** 2 for k in range(1, b))


def test_processor_noise():
    rng = np.random.default_rng(81)
    n = 64
    blocks = 4
    sigma = 8.0
    tiles = []
    for _ in range(blocks):
        headers = random_headers(rng, n)
        tiles.append((headers, received(headers, noise(rng, (n, 16), sigma), noise(rng, (n, 16), sigma))))
    for scale in (0, 8):
        processor = model.Processor(n, blocks=blocks, scale=scale)
        for headers, samples in tiles:
            processor.push_beats(model.tile_beats(headers, samples, n))
        check(len(processor.results) == 1024, "one accumulation")
        words = np.array(words_of(processor.results), dtype=float)
        zdr_db = words[:, 0] / 16
        corr = words[:, 1] / 1024
        power_db = words[:, 2] / 8
        check(not np.any(words[:, 0] <= -2047), "noise bins fell to a zero-power code")

        # Expected bin power: sample noise plus input rounding through the
        # window, and the rotation rounding after it
        window = ideal_window(n)
        bin_power = 2 * (sigma ** 2 + 1 / 12) * np.sum(window ** 2) + n / 6
        log_bias = 10 / math.log(10) * (digamma(blocks) - math.log(blocks))
        power_expected = 10 * math.log10(bin_power / 2 ** scale) + log_bias
        rho_expected = math.gamma(blocks) * math.gamma(1.5) / math.gamma(blocks + 0.5)
        power_spread = 10 / math.log(10) * math.sqrt(trigamma(blocks))
        check(abs(power_db.mean() - power_expected) <= 0.4, f"c={scale}: mean power {power_db.mean():.2f} dB")
        check(abs(zdr_db.mean()) <= 0.6, f"c={scale}: mean ZDR {zdr_db.mean():.2f} dB")
        check(abs(corr.mean() - rho_expected) <= 0.035, f"c={scale}: mean correlation {corr.mean():.3f}")
        note(f"noise-only (sigma {sigma:.0f} LSB, B = {blocks}, c = {scale}): mean power {power_db.mean():.2f} dB "
             f"(expected {power_expected:.2f} +- 0.4, spread {power_db.std():.2f}/{power_spread:.2f}), "
             f"mean ZDR {zdr_db.mean():+.2f} dB (+- 0.6), mean correlation {corr.mean():.3f} "
             f"(expected {rho_expected:.3f} +- 0.035)")


def compare_with_reference(processor, reference, label):
    words = np.array(words_of(processor.results[-1024:]), dtype=float)
    zdr_bound, power_bound, correlation_relative = moment_bounds()
    gates = 1024 // reference.n
    worst = [0.0, 0.0, 0.0]
    checked = 0
    for g in range(gates):
        for k in range(reference.n):
            zdr, corr, power = words[g * reference.n + k]
            sh = reference.sh[g, k]
            sv = reference.sv[g, k]
            cross = abs(reference.cross[g, k])
            error_h = log_error_db(sh, reference.error_sh[g, k])
            error_v = log_error_db(sv, reference.error_sv[g, k])
            power_ideal = 80 * math.log10(sh / reference.blocks)
            zdr_ideal = 160 * math.log10(sh / sv)
            rho = cross / math.sqrt(sh * sv)

            power_tolerance = power_bound + 8 * error_h
            zdr_tolerance = zdr_bound + 16 * (error_h + error_v)
            if not math.isfinite(zdr_tolerance):
                continue
            low = max(0.0, cross - reference.error_cross[g, k])
            high = cross + reference.error_cross[g, k]
            rho_low = low / math.sqrt((sh + reference.error_sh[g, k]) * (sv + reference.error_sv[g, k]))
            rho_high = high / math.sqrt((sh - reference.error_sh[g, k]) * (sv - reference.error_sv[g, k]))
            corr_low = min(1023.0, 1024 * rho_low) * (1 - correlation_relative) - 1
            corr_high = min(1023.0, 1024 * rho_high * (1 + correlation_relative) + 1)

            check(abs(power - min(max(power_ideal, 0), 1022)) <= power_tolerance,
                  f"{label}: gate {g} bin {k} power {power} vs {power_ideal:.2f} +- {power_tolerance:.2f}")
            check(abs(zdr - min(max(zdr_ideal, -2047), 2047)) <= zdr_tolerance,
                  f"{label}: gate {g} bin {k} ZDR {zdr} vs {zdr_ideal:.2f} +- {zdr_tolerance:.2f}")
            check(corr_low <= corr <= corr_high,
                  f"{label}: gate {g} bin {k} correlation {corr} vs [{corr_low:.1f}, {corr_high:.1f}]")
            worst = [max(worst[0], abs(power - power_ideal)), max(worst[1], abs(zdr - zdr_ideal)),
                     max(worst[2], abs(corr - 1024 * rho))]
            checked += 1
    return checked, worst, words


def test_processor_correlated():
    rng = np.random.default_rng(91)
    n = 64
    blocks = 16
    sigma = 6000.0
    processor = model.Processor(n, blocks=blocks, scale=8)
    reference = ReferenceSums(n, 8)
    for _ in range(blocks):
        headers = random_headers(rng, n)
        common = noise(rng, (n, 16), sigma)
        own = noise(rng, (n, 16), sigma)
        samples = received(headers, common, 0.5 * common + 0.6 * own)
        processor.push_beats(model.tile_beats(headers, samples, n))
        reference.add(headers, samples)
    checked, worst, words = compare_with_reference(processor, reference, "correlated noise")
    check(checked >= 1000, f"only {checked} words had a finite tolerance")
    rho_mean = words[:, 1].mean() / 1024
    expected_zdr = 10 * math.log10(1 / (0.25 + 0.36))
    check(abs(words[:, 0].mean() / 16 - expected_zdr) <= 0.3, f"mean ZDR {words[:, 0].mean() / 16:.2f} dB")
    note(f"correlated noise (sigma {sigma:.0f}, V = 0.5 H + 0.6 own, B = {blocks}) against the float pipeline "
         f"with a per-word bound: {checked} words, worst differences power {worst[0]:.2f}/8 dB, "
         f"ZDR {worst[1]:.2f}/16 dB, correlation {worst[2]:.1f}/1024; mean ZDR "
         f"{words[:, 0].mean() / 16:.2f} dB (expected {expected_zdr:.2f}), mean correlation {rho_mean:.3f} "
         f"(true 0.640)")

    # Identical H and V
    processor = model.Processor(n, blocks=2, scale=8)
    for _ in range(2):
        headers = random_headers(rng, n)
        common = noise(rng, (n, 16), 3000)
        processor.push_beats(model.tile_beats(headers, received(headers, common, common), n))
    words = np.array(words_of(processor.results))
    _, _, correlation_relative = moment_bounds()
    floor = 1023 * (1 - correlation_relative) - 1
    check(np.all(words[:, 0] == 0), "V = H gives ZDR 0")
    check(np.all(words[:, 1] >= floor), f"V = H correlation down to {words[:, 1].min()}")
    note(f"V = H (B = 2): every ZDR code 0, correlation {words[:, 1].min()} to {words[:, 1].max()} "
         f"(floor {floor:.1f})")


def test_processor_tone():
    rng = np.random.default_rng(101)
    summary = []
    for n in (32, 64, 128):
        gates = 1024 // n
        blocks = 2
        scale = 10
        bins = [(3 * g + 1) % n for g in range(gates)]
        processor = model.Processor(n, blocks=blocks, scale=scale)
        reference = ReferenceSums(n, scale)
        for block in range(blocks):
            headers = random_headers(rng, n)
            h = tone(n, gates, 6000, bins) + noise(rng, (n, gates), 8)
            v = tone(n, gates, 3000, bins, 0.7) + noise(rng, (n, gates), 8)
            samples = received(headers, h, v)
            processor.push_beats(model.tile_beats(headers, samples, n))
            reference.add(headers, samples)
        checked, worst, words = compare_with_reference(processor, reference, f"tone N={n}")
        peaks = 0
        for g in range(gates):
            row = words[g * n:(g + 1) * n]
            check(int(np.argmax(row[:, 2])) == bins[g], f"N={n} gate {g}: peak at {np.argmax(row[:, 2])}")
            zdr, corr, power = row[bins[g]]
            check(abs(zdr - 160 * math.log10(4)) <= 2, f"N={n} gate {g}: tone ZDR {zdr}")
            check(corr >= 1010, f"N={n} gate {g}: tone correlation {corr}")
            peaks += 1
        last_flags = [last for _, last in processor.results]
        check(last_flags.count(True) == 1 and last_flags[-1], f"N={n}: tlast on the last word only")
        summary.append(f"N={n}: {checked} words with a finite bound, {peaks} tone peaks, worst power {worst[0]:.2f}, "
                       f"ZDR {worst[1]:.2f}, correlation {worst[2]:.1f}")
    note("strong tone (H 6000, V 3000, random transmit phase, noise 8 LSB, B = 2, c = 10) against the "
         "float pipeline, peak at the tone bin of every gate, ZDR 6.02 dB, correlation >= 1010")
    for line in summary:
        note(line)


def strong_tile(rng, n, h_amplitude, v_amplitude, bins):
    headers = random_headers(rng, n)
    gates = 1024 // n
    h = tone(n, gates, h_amplitude, bins) + noise(rng, (n, gates), 8)
    v = tone(n, gates, v_amplitude, bins, 1.1) + noise(rng, (n, gates), 8)
    return headers, received(headers, h, v)


def test_processor_saturation():
    rng = np.random.default_rng(111)
    n = 64
    bins = [9] * 16
    saturated = (-2048, 0, 1023)

    # One block with a clipping H power
    headers, samples = strong_tile(rng, n, 30000, 2000, bins)
    tile = model.split_tiles(model.tile_beats(headers, samples, n), n)[0]
    flags = {values[4] for values in model.tile_products(tile, n, 8)[0]}
    check(1 in flags and not any(flag & 0b1110 for flag in flags), f"only PH clips: {flags}")
    processor = model.Processor(n, blocks=1, scale=8)
    processor.push_beats(model.tile_beats(headers, samples, n))
    words = words_of(processor.results)
    check(all(words[g * n + 9] == saturated for g in range(16)), "tone bin saturated")
    check(all(words[g * n + k][2] < 1023 for g in range(16) for k in range(n) if abs(k - 9) > 3),
          "far bins not saturated")

    # Sixteen blocks, clipping only in blocks 3 and 11
    blocks = 16
    processor = model.Processor(n, blocks=blocks, scale=8)
    reference = ReferenceSums(n, 8)
    peak_power = np.zeros((16, n))
    for block in range(blocks):
        amplitude = 30000 if block in (3, 11) else 3000
        headers, samples = strong_tile(rng, n, amplitude, amplitude // 12, bins)
        processor.push_beats(model.tile_beats(headers, samples, n))
        h, _, _, _ = reference_spectra(headers, samples, n)
        peak_power = np.maximum(peak_power, np.abs(h) ** 2 / 256)
    words = words_of(processor.results)
    limit = (1 << 28) - 1
    sure = 0
    clear = 0
    for g in range(16):
        for k in range(n):
            if peak_power[g, k] > 1.01 * limit:
                check(words[g * n + k] == saturated, f"gate {g} bin {k} should be saturated: {words[g * n + k]}")
                sure += 1
            elif peak_power[g, k] < 0.99 * limit:
                check(words[g * n + k][2] < 1023, f"gate {g} bin {k} should not be saturated")
                clear += 1
    check(sure >= 16, "the tone bin clips in every gate")
    note(f"clipping H power (c = 8): B = 1 tone bin of all 16 gates gives (-2048, 0, 1023) with only PH "
         f"flagged; B = 16 with clipping in blocks 3 and 11 only: {sure} bins saturated as predicted, "
         f"{clear} bins clear of the limit report normal words")


def test_processor_blocks():
    rng = np.random.default_rng(121)
    n = 64
    bins = [5] * 16
    tiles = [strong_tile(rng, n, 5000, 4000, bins) for _ in range(3)]
    beats = [model.tile_beats(headers, samples, n) for headers, samples in tiles]

    # B = 1 after every tile
    single = model.Processor(n, blocks=1, scale=8)
    for tile in beats:
        single.push_beats(tile)
    check(len(single.results) == 3 * 1024, "B = 1 results")
    check([index for index, (_, last) in enumerate(single.results) if last] == [1023, 2047, 3071], "B = 1 tlast")

    # B = 16 of one tile repeated equals B = 1 of it
    sixteen = model.Processor(n, blocks=16, scale=8)
    for block in range(16):
        sixteen.push_beats(beats[0])
        if block < 15:
            check(not sixteen.results, "no results before the last block")
    check(sixteen.results == single.results[:1024], "B = 16 of a repeated tile equals B = 1")

    # B = 2 against composition of the unit functions
    double = model.Processor(n, blocks=2, scale=8)
    double.push_beats(beats[1] + beats[2])
    first = model.tile_products(model.split_tiles(beats[1], n)[0], n, 8)
    second = model.tile_products(model.split_tiles(beats[2], n)[0], n, 8)
    expected = []
    for g in range(16):
        for k in range(n):
            s = model.bitrev(k, 6)
            sums = model.accumulate(model.accumulate(None, first[g][s], True), second[g][s], False)
            expected.append((model.moments(*sums, 2), g == 15 and k == n - 1))
    check(double.results == expected, "B = 2 against composition")
    repeated = model.Processor(n, blocks=2, scale=8)
    repeated.push_beats(beats[2] + beats[2])
    check(repeated.results == single.results[2048:], "B = 2 of a repeated tile equals B = 1")

    # Raw register values and the time a new set takes effect
    check(model.effective_config(0, 8) == (1, 8) and model.effective_config(17, 20) == (16, 16), "clamping")
    check(model.effective_config(31, 31) == (16, 16) and model.effective_config(16, 0) == (16, 0), "limits")
    late = model.Processor(n, blocks=2, scale=8)
    late.push_beats(beats[1])
    late.set_config(1, 8)
    late.push_beats(beats[2])
    check(late.results == expected, "set_config during an accumulation waits for the next one")
    late.push_beats(beats[0])
    check(late.results[1024:] == single.results[:1024], "new set at the next accumulation")
    zero = model.Processor(n, blocks=0, scale=8)
    zero.push_beats(beats[0])
    check(zero.results == single.results[:1024], "BLOCKS = 0 counts as 1")
    note("B = 1: 1024 words per tile with tlast at 1023, 2047, 3071; B = 16 of one tile repeated and "
         "B = 2 of one tile repeated equal B = 1 word for word; B = 2 of two tiles equals recohere, "
         "fft, products, accumulate and moments composed by hand; BLOCKS 0 -> 1, 17 -> 16, "
         "SCALE 20 -> 16; a set written mid-accumulation applies to the next one")


def test_processor_reset():
    rng = np.random.default_rng(131)
    n = 64
    bins = [2] * 16
    beats = [model.tile_beats(*strong_tile(rng, n, 4000, 4000, bins), n) for _ in range(3)]
    expected = model.Processor(n, blocks=2, scale=8)
    expected.push_beats(beats[1] + beats[2])

    processor = model.Processor(n, blocks=2, scale=8)
    processor.push_beats(beats[0][:-1] + [(beats[0][-1][0], 0, 0)])
    check(processor.malformed_count == 1, "setup malformed tile")
    processor.push_beats(beats[0][:300])
    processor.reset_core()
    check(processor.malformed_count == 0, "reset clears the malformed count")
    check(processor.config == (2, 8), "configuration kept")
    processor.push_beats(beats[1] + beats[2])
    check(processor.results == expected.results, "accumulation restarts after a core reset")
    note("reset_core with a half accumulation, a partial tile and a discard in progress: "
         "the next two tiles form a fresh B = 2 accumulation word for word, count cleared, "
         "configuration kept")


# ============================================================================
# Runner
# ============================================================================

TESTS = [
    test_rounding,
    test_tables,
    test_phase_index,
    test_rotation_random,
    test_rotation_full_scale,
    test_recohere_tile,
    test_fft,
    test_products,
    test_accumulation,
    test_log2_fixed,
    test_moments_accuracy,
    test_moments_special,
    test_tile_input,
    test_processor_noise,
    test_processor_correlated,
    test_processor_tone,
    test_processor_saturation,
    test_processor_blocks,
    test_processor_reset,
]


def main():
    global model
    parser = argparse.ArgumentParser(description="Run the reference model tests.")
    parser.add_argument("--model", help="directory holding the spp_model.py under test")
    parser.add_argument("names", nargs="*", help="run only these tests")
    arguments = parser.parse_args()
    if arguments.model:
        model = load_model(pathlib.Path(arguments.model).resolve())
    print(f"model: {pathlib.Path(model.__file__).resolve()}")

    failures = 0
    start = time.time()
    for test in TESTS:
        if arguments.names and test.__name__ not in arguments.names:
            continue
        began = time.time()
        print(f"{test.__name__}")
        try:
            test()
            status = "PASS"
        except Failure as failure:
            status = f"FAIL ({failure})"
            failures += 1
        except Exception as error:
            status = f"FAIL ({type(error).__name__}: {error})"
            failures += 1
        print(f"  {status} in {time.time() - began:.1f} s")
    print(f"{len(TESTS) if not arguments.names else len(arguments.names)} tests, {failures} failed, "
          f"{time.time() - start:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
