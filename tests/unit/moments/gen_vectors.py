#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : stimulus and expected words for the moments unit
# ============================================================================

import argparse
import math
import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import spp_model as model  # noqa: E402

POWER_SENTINEL = 0xFFFFFFFF
CROSS_SENTINEL = 0x80000000
POWER_MAX = (1 << 28) - 1
CROSS_MAX = (1 << 27) - 1


# ============================================================================
# Independent transcription of the moments formulas
# ============================================================================

LOG = [round(256 * math.log2(1 + m / 256)) for m in range(256)]
EXP = [round(1024 * 2 ** (-f / 256)) for f in range(256)]
LN = {b: round(256 * math.log2(b)) for b in range(1, 17)}


def rne(v, n):
    if n == 0:
        return v
    low = v & ((1 << n) - 1)
    q = v >> n
    half = 1 << (n - 1)
    if low > half or (low == half and q & 1):
        q += 1
    return q


def log_fixed(x, events):
    e = x.bit_length() - 1
    if e <= 8:
        m = (x - (1 << e)) << (8 - e)
    else:
        fraction = x - (1 << e)
        m = rne(fraction, e - 8)
        if fraction & ((1 << (e - 8)) - 1) == 1 << (e - 9):
            events["log tie"] += 1
    if m == 256:
        events["log carry"] += 1
        e += 1
        m = 0
    return 256 * e + LOG[m]


def signed32(v):
    return v - (1 << 32) if v & 0x80000000 else v


def transcription(sh, sv, cr, ci, blocks, events):
    """Word per the formulas, with coverage events noted on the way."""
    cr = signed32(cr)
    ci = signed32(ci)
    if sh == POWER_SENTINEL or sv == POWER_SENTINEL or cr == -(1 << 31) or ci == -(1 << 31):
        events["code saturated"] += 1
        return model.pack_word(-2048, 0, 1023)
    if sh == 0 and sv == 0:
        events["code both zero"] += 1
        return model.pack_word(-2048, 0, 0)
    if sh == 0:
        events["code sh zero"] += 1
        return model.pack_word(-2047, 0, 0)
    lh = log_fixed(sh, events)
    power = max(0, min(1022, rne((lh - LN[blocks]) * 6165, 16)))
    events[f"power {'low' if power == 0 else 'mid'}"] += 1
    if sv == 0:
        events["code sv zero"] += 1
        return model.pack_word(2047, 0, power)
    events["code normal"] += 1
    lv = log_fixed(sv, events)
    zdr = max(-2047, min(2047, rne((lh - lv) * 12330, 16)))
    a, b = abs(cr), abs(ci)
    n = max(a, b)
    if n == 0:
        events["correlation cross zero"] += 1
        return model.pack_word(zdr, 0, power)
    h = max(0, n.bit_length() - 16)
    events[f"pre-shift {h:2d}"] += 1
    if h and (a & ((1 << h) - 1) == 1 << (h - 1) or b & ((1 << h) - 1) == 1 << (h - 1)):
        events["pre-shift tie"] += 1
    a, b = rne(a, h), rne(b, h)
    if max(a, b) == 1 << 16:
        events["pre-shift to 65536"] += 1
    lc = log_fixed(a * a + b * b, events) + 512 * h
    u = rne(lh + lv - lc, 1)
    if u <= 0:
        events["correlation u <= 0"] += 1
        corr = 1023
    elif u >> 8 > 11:
        events["correlation e > 11"] += 1
        corr = 0
    else:
        events[f"correlation e {u >> 8:2d}"] += 1
        corr = min(1023, rne(EXP[u & 255], u >> 8))
    return model.pack_word(zdr, corr, power)


# ============================================================================
# Stimulus
# ============================================================================

def log_uniform(rng, bits_low, bits_high):
    bits = rng.randint(bits_low, bits_high)
    if bits == 0:
        return 0
    return rng.randrange(1 << (bits - 1), 1 << bits)


def signed_log_uniform(rng, bits_high):
    value = log_uniform(rng, 0, bits_high)
    return -value if rng.random() < 0.5 else value


def word32(v):
    return v & 0xFFFFFFFF


def full_range(rng):
    sh = min(log_uniform(rng, 1, 32), POWER_SENTINEL - 1)
    sv = min(log_uniform(rng, 1, 32), POWER_SENTINEL - 1)
    return sh, sv, signed_log_uniform(rng, 31), signed_log_uniform(rng, 31)


def uniform(rng):
    return (rng.randrange(1, POWER_SENTINEL), rng.randrange(1, POWER_SENTINEL),
            rng.randrange(-(1 << 31) + 1, 1 << 31), rng.randrange(-(1 << 31) + 1, 1 << 31))


def narrow_power(p, scale):
    return min(POWER_MAX, rne(p, scale)), p > 0 and rne(p, scale) > POWER_MAX


def narrow_cross(c, scale):
    r = rne(c, scale)
    return max(-CROSS_MAX, min(CROSS_MAX, r)), abs(r) > CROSS_MAX


def block_sums(rng, blocks, scale, draw):
    """Sums of narrowed products over blocks, with the sentinels."""
    sh = sv = cr = ci = 0
    saturated = [False] * 4
    for _ in range(blocks):
        hr, hi, vr, vi = draw()
        ph, s0 = narrow_power(hr * hr + hi * hi, scale)
        pv, s1 = narrow_power(vr * vr + vi * vi, scale)
        c_re, s2 = narrow_cross(hr * vr + hi * vi, scale)
        c_im, s3 = narrow_cross(hi * vr - hr * vi, scale)
        for k, flag in enumerate((s0, s1, s2, s3)):
            saturated[k] |= flag
        sh, sv, cr, ci = sh + ph, sv + pv, cr + c_re, ci + c_im
    if saturated[0]:
        sh = POWER_SENTINEL
    if saturated[1]:
        sv = POWER_SENTINEL
    if saturated[2]:
        cr = CROSS_SENTINEL
    if saturated[3]:
        ci = CROSS_SENTINEL
    return sh, sv, cr, ci


def spectrum_limit(value):
    return max(-(1 << 21), min((1 << 21) - 1, int(round(value))))


def noise(rng, blocks):
    sigma_h = 2 ** rng.uniform(0, 19)
    sigma_v = sigma_h * 2 ** rng.uniform(-3, 3)

    def draw():
        return tuple(spectrum_limit(rng.gauss(0, s)) for s in (sigma_h, sigma_h, sigma_v, sigma_v))
    return block_sums(rng, blocks, rng.randint(0, 16), draw)


def tone(rng, blocks, angle=None):
    amplitude = 2 ** rng.uniform(8, 20.5)
    gain = 2 ** rng.uniform(-2, 2)
    rho = rng.choice((1.0, 0.999, 0.99, 0.9, 0.5))
    theta = rng.uniform(0, 2 * math.pi) if angle is None else angle
    noise_level = amplitude * math.sqrt(max(0.0, 1 - rho * rho)) + 1

    def draw():
        phase = rng.uniform(0, 2 * math.pi)
        h = amplitude * complex(math.cos(phase), math.sin(phase))
        v = gain * rho * h * complex(math.cos(theta), math.sin(theta))
        v += complex(rng.gauss(0, noise_level), rng.gauss(0, noise_level))
        return (spectrum_limit(h.real), spectrum_limit(h.imag),
                spectrum_limit(v.real), spectrum_limit(v.imag))
    return block_sums(rng, blocks, rng.randint(6, 16), draw)


def ratio_near_one(rng, blocks):
    return tone(rng, blocks, rng.choice((1, 3, 5, 7)) * math.pi / 4 + rng.gauss(0, 0.01))


def ratio_near_zero(rng, blocks):
    return tone(rng, blocks, rng.choice((0, 1, 2, 3)) * math.pi / 2 + rng.gauss(0, 0.002))


def correlation_sweep(rng):
    """Cross sum placed so that u lands anywhere from below 0 to past 12 * 256."""
    sh = log_uniform(rng, 1, 32)
    sv = log_uniform(rng, 1, 32)
    sh = min(sh, POWER_SENTINEL - 1)
    sv = min(sv, POWER_SENTINEL - 1)
    target = rng.choice((rng.uniform(-8, 8), rng.uniform(-8, 3400), rng.uniform(2800, 3400)))
    magnitude = math.sqrt(sh * sv) * 2 ** (-target / 256)
    angle = rng.uniform(0, 2 * math.pi)
    limit = (1 << 31) - 1
    cr = max(-limit, min(limit, int(round(magnitude * math.cos(angle)))))
    ci = max(-limit, min(limit, int(round(magnitude * math.sin(angle)))))
    return sh, sv, cr, ci


def special(rng):
    sh, sv, cr, ci = full_range(rng)
    kind = rng.randrange(9)
    if kind == 0:
        sh = POWER_SENTINEL
    elif kind == 1:
        sv = POWER_SENTINEL
    elif kind == 2:
        cr = CROSS_SENTINEL
    elif kind == 3:
        ci = CROSS_SENTINEL
    elif kind == 4:
        sh, sv = 0, 0
    elif kind == 5:
        sh = 0
    elif kind == 6:
        sv = 0
    elif kind == 7:
        cr, ci = 0, 0
    else:
        sh = POWER_SENTINEL
        sv = 0
    if rng.random() < 0.3:
        sh = rng.choice((0, sh))
        sv = rng.choice((0, sv))
        cr = rng.choice((0, CROSS_SENTINEL, cr))
    return sh, sv, cr, ci


def edge_power(rng):
    e = rng.randint(0, 31)
    choices = [1 << e, (1 << e) - 1, (1 << e) + 1, POWER_SENTINEL - 1, 1, 2, 3]
    if e >= 9:
        step = 1 << (e - 8)
        m = rng.randrange(256)
        choices.append((1 << e) + m * step + step // 2)
        choices.append((1 << e) + 255 * step + step // 2 + rng.randrange(step // 2))
        choices.append((1 << e) + m * step + step // 2 + 1)
    value = rng.choice(choices)
    return max(1, min(POWER_SENTINEL - 1, value))


def edge_cross(rng):
    h = rng.randint(0, 15)
    choices = [(1 << (h + 16)) - 1, 1 << (h + 15), (1 << 16) - 1, 1 << 16, (1 << 31) - 1, 1, 0]
    if h:
        base = rng.randrange(1 << 15, 1 << 16)
        choices.append(base << h | 1 << (h - 1))
        choices.append(base << h | (1 << (h - 1)) + 1)
    value = min((1 << 31) - 1, rng.choice(choices))
    return -value if rng.random() < 0.5 else value


def edge(rng):
    sh, sv = edge_power(rng), edge_power(rng)
    cr, ci = edge_cross(rng), edge_cross(rng)
    if rng.random() < 0.5:
        cr = rng.choice((cr, ci, -ci))
    return sh, sv, cr, ci


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=100000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    mix = [
        ("full range", 0.25, lambda b: full_range(rng)),
        ("uniform", 0.05, lambda b: uniform(rng)),
        ("noise", 0.15, lambda b: noise(rng, b)),
        ("tone", 0.10, lambda b: tone(rng, b)),
        ("ratio near 1", 0.05, lambda b: ratio_near_one(rng, b)),
        ("ratio near 0", 0.05, lambda b: ratio_near_zero(rng, b)),
        ("correlation sweep", 0.15, lambda b: correlation_sweep(rng)),
        ("special", 0.10, lambda b: special(rng)),
        ("edge", 0.10, lambda b: edge(rng)),
    ]
    names = [name for name, _, _ in mix]
    weights = [weight for _, weight, _ in mix]
    generators = {name: generator for name, _, generator in mix}

    events = Counter()
    kinds = Counter()
    disagreements = []
    lines = []
    for index in range(args.count):
        blocks = index % 16 + 1 if index < 1600 else rng.randint(1, 16)
        name = rng.choices(names, weights)[0]
        sh, sv, cr, ci = generators[name](blocks)
        cr, ci = word32(cr), word32(ci)
        expected = model.moments(sh, sv, cr, ci, blocks)
        reference = transcription(sh, sv, cr, ci, blocks, events)
        if expected != reference:
            disagreements.append((sh, sv, cr, ci, blocks, expected, reference))
        last = 1 if rng.random() < 1 / 64 or index == args.count - 1 else 0
        kinds[name] += 1
        lines.append(f"{sh:08x} {sv:08x} {cr:08x} {ci:08x} {blocks:02x} {last:x} {expected:08x}")

    Path(args.out).write_text("\n".join(lines) + "\n")

    print(f"{len(lines)} vectors, seed {args.seed}")
    for name in names:
        print(f"  {name:<22} {kinds[name]:7d}")
    for event in sorted(events):
        print(f"  {event:<22} {events[event]:7d}")
    for item in disagreements[:10]:
        print("model and transcription differ: sh %08x sv %08x cr %08x ci %08x B %d model %08x transcription %08x" % item)
    if disagreements:
        print(f"{len(disagreements)} words differ between the model and the transcription")
        sys.exit(1)


if __name__ == "__main__":
    main()
