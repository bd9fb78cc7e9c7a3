# ============================================================================
# spp_model.py : bit-exact reference model of Kokomo-SPP
# ============================================================================

import functools
import math

PHASE_BITS = 24
TILE_PAIRS = 1024
FFT_SIZES = (32, 64, 128)


# ============================================================================
# Rounding and saturation
# ============================================================================

def rne(v, n):
    if n == 0:
        return v
    quotient = v >> n
    remainder = v - (quotient << n)
    half = 1 << (n - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(v, lo, hi):
    return max(lo, min(hi, v))


def sat16(v):
    return sat(v, -32768, 32767)


# ============================================================================
# Tables
# ============================================================================

def _round_checked(x):
    # A value this close to a half would round differently under a tiny
    # floating-point error, so the tables refuse it rather than guess.
    fraction = x - math.floor(x)
    if abs(fraction - 0.5) < 1e-6:
        raise ValueError(f"table value {x!r} is too close to a tie")
    return round(x)


def sine_table():
    return [_round_checked(32767 * math.sin(math.pi / 2 * k / 256)) for k in range(257)]


def window_table(n):
    if n not in FFT_SIZES:
        raise ValueError(f"unsupported FFT length {n}")
    return [_round_checked(32768 * math.sin(math.pi * p / n) ** 2 / math.sqrt(2))
            for p in range(n)]


@functools.cache
def twiddle(length, e):
    angle = -2 * math.pi * e / length
    return (_round_checked(16384 * math.cos(angle)),
            _round_checked(16384 * math.sin(angle)))


def twiddle_lengths(n):
    lengths = []
    length = n
    while length >= 8:
        lengths.append(length)
        length //= 4
    return lengths


def log_table():
    return [_round_checked(256 * math.log2(1 + m / 256)) for m in range(256)]


def exp_table():
    return [_round_checked(1024 * 2 ** (-f / 256)) for f in range(256)]


def ln_table():
    return {b: _round_checked(256 * math.log2(b)) for b in range(1, 17)}


# ============================================================================
# Recoherence
# ============================================================================

def phase_index(phase):
    return rne(phase % (1 << PHASE_BITS), 14) % 1024


def sin_cos(index):
    sine = _sine()
    quadrant = (index >> 8) & 3
    k = index & 255
    if quadrant == 0:
        return sine[k], sine[256 - k]
    if quadrant == 1:
        return sine[256 - k], -sine[k]
    if quadrant == 2:
        return -sine[k], -sine[256 - k]
    return -sine[256 - k], sine[k]


def phasor(p, phase, n=64):
    weight = _window(n)[p]
    sine, cosine = sin_cos(phase_index(phase))
    return sat16(rne(weight * cosine, 15)), sat16(rne(-weight * sine, 15))


def rotate(xr, xi, cr, ci):
    return sat16(rne(xr * cr - xi * ci, 15)), sat16(rne(xr * ci + xi * cr, 15))


def gate_phase(phase0, step, g):
    return (phase0 + g * step) % (1 << PHASE_BITS)


def recohere_tile(tile, n=64):
    gates = TILE_PAIRS // n
    h = []
    v = []
    for p in range(n):
        phase0, step = tile.headers[p]
        h_row = []
        v_row = []
        for g in range(gates):
            cr, ci = phasor(p, gate_phase(phase0, step, g), n)
            h_i, h_q, v_i, v_q = tile.samples[p][g]
            h_row.append(rotate(h_i, h_q, cr, ci))
            v_row.append(rotate(v_i, v_q, cr, ci))
        h.append(h_row)
        v.append(v_row)
    return h, v


# ============================================================================
# Doppler FFT
# ============================================================================

def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def _times_minus_j(value, power):
    re, im = value
    power &= 3
    if power == 0:
        return re, im
    if power == 1:
        return im, -re
    if power == 2:
        return -re, -im
    return -im, re


def _transform(y, length, width):
    if length == 2:
        (ar, ai), (br, bi) = y
        return [(ar + br, ai + bi), (ar - br, ai - bi)]

    quarter = length // 4
    width += 2
    lo = -(1 << (width - 1))
    hi = (1 << (width - 1)) - 1
    outputs = [None] * length

    for k1 in (0, 1):
        sign = -1 if k1 else 1
        for k2 in (0, 1):
            power = k1 + 2 * k2
            column = []
            for n3 in range(quarter):
                # Two exact butterflies and the trivial -j
                ar, ai = y[n3]
                br, bi = y[n3 + quarter]
                cr, ci = y[n3 + 2 * quarter]
                dr, di = y[n3 + 3 * quarter]
                upper = (ar + sign * cr, ai + sign * ci)
                lower = _times_minus_j((br + sign * dr, bi + sign * di), power)
                sr = upper[0] + lower[0]
                si = upper[1] + lower[1]

                # Twiddle back to the stage width
                if length > 4:
                    wr, wi = twiddle(length, n3 * power)
                    sr, si = (sat(rne(sr * wr - si * wi, 14), lo, hi),
                              sat(rne(sr * wi + si * wr, 14), lo, hi))
                column.append((sr, si))

            # Length-L/4 transform of this column gives bins power + 4*k3
            if length == 4:
                outputs[power] = column[0]
            else:
                for k3, value in enumerate(_transform(column, quarter, width)):
                    outputs[power + 4 * k3] = value

    return outputs


def fft(samples, n=64):
    if n not in FFT_SIZES or len(samples) != n:
        raise ValueError(f"fft needs {n} samples of a supported length")
    bins = _transform([tuple(sample) for sample in samples], n, 16)
    bits = n.bit_length() - 1
    return [bins[bitrev(s, bits)] for s in range(n)]


# ============================================================================
# Cross-spectral products and accumulation
# ============================================================================

POWER_MAX = (1 << 28) - 1
CROSS_MAX = (1 << 27) - 1
POWER_SENTINEL = 0xFFFFFFFF
CROSS_SENTINEL = -(1 << 31)


def _narrow(value, c, lo, hi):
    rounded = rne(value, c)
    return sat(rounded, lo, hi), int(rounded < lo or rounded > hi)


def products(h, v, scale):
    hr, hi = h
    vr, vi = v
    c = min(scale, 16)
    ph, ph_clamped = _narrow(hr * hr + hi * hi, c, 0, POWER_MAX)
    pv, pv_clamped = _narrow(vr * vr + vi * vi, c, 0, POWER_MAX)
    cr, cr_clamped = _narrow(hr * vr + hi * vi, c, -CROSS_MAX, CROSS_MAX)
    ci, ci_clamped = _narrow(hi * vr - hr * vi, c, -CROSS_MAX, CROSS_MAX)
    saturated = ph_clamped | (pv_clamped << 1) | (cr_clamped << 2) | (ci_clamped << 3)
    return ph, pv, cr, ci, saturated


def _signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def accumulate(old_sums, new_products, first):
    ph, pv, cr, ci, saturated = new_products
    if first:
        old_sums = (0, 0, 0, 0)
    old_sh, old_sv, old_cr, old_ci = old_sums
    old_cr = _signed32(old_cr)
    old_ci = _signed32(old_ci)

    def power_sum(old, value, bit):
        if (saturated >> bit) & 1 or old == POWER_SENTINEL:
            return POWER_SENTINEL
        return old + value

    def cross_sum(old, value, bit):
        if (saturated >> bit) & 1 or old == CROSS_SENTINEL:
            return CROSS_SENTINEL
        return old + value

    return (power_sum(old_sh, ph, 0),
            power_sum(old_sv, pv, 1),
            cross_sum(old_cr, cr, 2),
            cross_sum(old_ci, ci, 3))


# ============================================================================
# Moments
# ============================================================================

ZDR_GAIN = 12330
POWER_GAIN = 6165


def log2_fixed(x):
    if x < 1:
        raise ValueError("log2_fixed needs x >= 1")
    e = x.bit_length() - 1
    if e <= 8:
        m = (x - (1 << e)) << (8 - e)
    else:
        m = rne(x - (1 << e), e - 8)
    if m == 256:
        e += 1
        m = 0
    return 256 * e + _log()[m]


def correlation(lh, lv, cr, ci):
    a = abs(cr)
    b = abs(ci)
    largest = max(a, b)
    if largest == 0:
        return 0
    h = max(0, largest.bit_length() - 1 - 15)
    a = rne(a, h)
    b = rne(b, h)
    lc = log2_fixed(a * a + b * b) + 512 * h
    u = rne(lh + lv - lc, 1)
    if u <= 0:
        return 1023
    e = u >> 8
    f = u & 255
    if e > 11:
        return 0
    return min(1023, rne(_exp()[f], e))


def pack_word(zdr, corr, power):
    return ((zdr & 0xFFF) << 20) | ((corr & 0x3FF) << 10) | (power & 0x3FF)


def unpack_word(word):
    zdr = (word >> 20) & 0xFFF
    if zdr & 0x800:
        zdr -= 0x1000
    return zdr, (word >> 10) & 0x3FF, word & 0x3FF


def moments(sh, sv, cr, ci, blocks):
    cr = _signed32(cr)
    ci = _signed32(ci)
    if (sh == POWER_SENTINEL or sv == POWER_SENTINEL
            or cr == CROSS_SENTINEL or ci == CROSS_SENTINEL):
        return pack_word(-2048, 0, 1023)
    if sh == 0 and sv == 0:
        return pack_word(-2048, 0, 0)
    if sh == 0:
        return pack_word(-2047, 0, 0)

    lh = log2_fixed(sh)
    power = sat(rne((lh - _ln()[blocks]) * POWER_GAIN, 16), 0, 1022)
    if sv == 0:
        return pack_word(2047, 0, power)

    lv = log2_fixed(sv)
    zdr = sat(rne((lh - lv) * ZDR_GAIN, 16), -2047, 2047)
    return pack_word(zdr, correlation(lh, lv, cr, ci), power)


# ============================================================================
# Tile input
# ============================================================================

def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def header_beat(phase0, step):
    return (phase0 & 0xFFFFFF) | ((step & 0xFFFFFF) << 24)


def data_beat(h_i, h_q, v_i, v_q):
    return ((h_i & 0xFFFF) | ((h_q & 0xFFFF) << 16)
            | ((v_i & 0xFFFF) << 32) | ((v_q & 0xFFFF) << 48))


def tile_beats(headers, samples, n=64):
    gates = TILE_PAIRS // n
    beats = []
    for p in range(n):
        beats.append((header_beat(*headers[p]), 1, 0))
        for g in range(gates):
            beats.append((data_beat(*samples[p][g]), 0, 0))
    tdata, tuser, _ = beats[-1]
    beats[-1] = (tdata, tuser, 1)
    return beats


class Tile:

    def __init__(self, n=64):
        gates = TILE_PAIRS // n
        self.headers = [(0, 0) for _ in range(n)]
        self.samples = [[(0, 0, 0, 0) for _ in range(gates)] for _ in range(n)]
        self.malformed = False


class TileInput:

    def __init__(self, n=64):
        self.n = n
        self.gates = TILE_PAIRS // n
        self.length = n * (self.gates + 1)
        self.reset()

    def reset(self):
        self.tile = None
        self.position = 0
        self.discarding = False

    def push(self, beat):
        tdata, tuser, tlast = beat

        # Excess beats of an overlong tile
        if self.discarding:
            if tlast:
                self.discarding = False
            return None

        if self.tile is None:
            self.tile = Tile(self.n)
            self.position = 0

        row, column = divmod(self.position, self.gates + 1)
        is_header = column == 0
        if bool(tuser) != is_header:
            self.tile.malformed = True
        if is_header:
            self.tile.headers[row] = (tdata & 0xFFFFFF, _signed(tdata >> 24, 24))
        else:
            self.tile.samples[row][column - 1] = (_signed(tdata, 16), _signed(tdata >> 16, 16),
                                                  _signed(tdata >> 32, 16), _signed(tdata >> 48, 16))

        last_position = self.position == self.length - 1
        if tlast and not last_position:
            self.tile.malformed = True
        elif last_position and not tlast:
            self.tile.malformed = True
            self.discarding = True
        elif not last_position:
            self.position += 1
            return None

        # Unreceived positions keep the zero headers and samples of Tile
        tile = self.tile
        self.tile = None
        return tile


def split_tiles(beats, n=64):
    tile_input = TileInput(n)
    tiles = []
    for beat in beats:
        tile = tile_input.push(beat)
        if tile is not None:
            tiles.append(tile)
    return tiles


# ============================================================================
# Processor
# ============================================================================

def effective_config(blocks, scale):
    blocks &= 0x1F
    scale &= 0x1F
    return min(max(blocks, 1), 16), min(scale, 16)


def tile_products(tile, n=64, scale=8):
    h, v = recohere_tile(tile, n)
    gates = TILE_PAIRS // n
    result = []
    for g in range(gates):
        h_bins = fft([h[p][g] for p in range(n)], n)
        v_bins = fft([v[p][g] for p in range(n)], n)
        result.append([products(h_bins[s], v_bins[s], scale) for s in range(n)])
    return result


class Processor:

    def __init__(self, n=64, blocks=1, scale=8):
        if n not in FFT_SIZES:
            raise ValueError(f"unsupported FFT length {n}")
        self.n = n
        self.gates = TILE_PAIRS // n
        self.results = []
        self._input = TileInput(n)
        self._malformed = 0
        self._accumulation = None
        self.set_config(blocks, scale)

    def set_config(self, blocks, scale):
        self.config = effective_config(blocks, scale)

    @property
    def malformed_count(self):
        return min(self._malformed, 255)

    def reset_core(self):
        # Words already in results stay, because the model cannot tell which
        # of them the hardware still held in its result FIFO.
        self._input.reset()
        self._malformed = 0
        self._accumulation = None

    def push_beats(self, beats):
        for beat in beats:
            tile = self._input.push(beat)
            if tile is not None:
                self._process(tile)

    def _process(self, tile):
        if tile.malformed:
            self._malformed += 1

        # A new accumulation latches the configuration
        if self._accumulation is None:
            blocks, scale = self.config
            self._accumulation = {"blocks": blocks, "scale": scale, "count": 0,
                                  "sums": [[None] * self.n for _ in range(self.gates)]}
        accumulation = self._accumulation
        first = accumulation["count"] == 0
        sums = accumulation["sums"]

        for g, gate_products in enumerate(tile_products(tile, self.n, accumulation["scale"])):
            for s, values in enumerate(gate_products):
                sums[g][s] = accumulate(sums[g][s], values, first)

        accumulation["count"] += 1
        if accumulation["count"] == accumulation["blocks"]:
            self._drain(accumulation)
            self._accumulation = None

    def _drain(self, accumulation):
        bits = self.n.bit_length() - 1
        for g in range(self.gates):
            for k in range(self.n):
                word = moments(*accumulation["sums"][g][bitrev(k, bits)], accumulation["blocks"])
                self.results.append((word, g == self.gates - 1 and k == self.n - 1))


# ============================================================================
# Table caches
# ============================================================================

@functools.cache
def _sine():
    return tuple(sine_table())


@functools.cache
def _window(n):
    return tuple(window_table(n))


@functools.cache
def _log():
    return tuple(log_table())


@functools.cache
def _exp():
    return tuple(exp_table())


@functools.cache
def _ln():
    return ln_table()
