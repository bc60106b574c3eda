# Sorgue-IQE bit-exact model
"""
Usage, from the repository root:

    import sys
    sys.path.insert(0, "model")
    from iqe_model import solve_channel

    result = solve_channel(pairs, n, threshold, taps_valid_before, previous_taps)

pairs is 128 tuples (PK, PM, CR, CI, count) as the solver reads them, and
previous_taps is 12 complex taps (re, im) in Q1.23 or None. The result holds
the EST register values, the weights, R, G, the normalized r and g, the
Levinson steps, the taps, the status, the occupied count and the 13 packet
words (sequence 0 unless given).

The channel side: window(samples) -> fft256(points) -> pair_products(bins) ->
scaled(products, n), or frame_products(samples, n) for all four, and
accumulate(sums, count, q, pass_kind) with pass_kind "clear", "halve" or "add".

G_EXTRA_SHIFT is the normalization shift of G beyond that of R, 0 as specified.
g_extra_shift=15 gives the earlier draft's normalization, sh + 15, which left
the taps 2^15 too small (Sorgue-IQE reference model, section Findings).
"""

import math
from dataclasses import dataclass, field

TAPS = 12
TAP_DELAY = 6
NO_ESTIMATE = -2048
G_EXTRA_SHIFT = 0
EARLIER_DRAFT_G_SHIFT = 15


# Integer operators

def rnd(v, s):
    return (v + (1 << (s - 1))) >> s


def sat(v, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, v))


def satsym(v, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top, min(top, v))


def div(num, den):
    assert den > 0
    q = (2 * abs(num) + den) // (2 * den)
    return q if num >= 0 else -q


def shift(v, s):
    return rnd(v, s) if s >= 1 else v << (-s)


def bitrev8(k):
    return int(format(k, "08b")[::-1], 2)


def to_unsigned(v, bits):
    return v & ((1 << bits) - 1)


def to_signed(v, bits):
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


# Complex helpers on (re, im) integer tuples

def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def conj(a):
    return (a[0], -a[1])


def crnd(a, s):
    return (rnd(a[0], s), rnd(a[1], s))


def csat(a, bits):
    return (sat(a[0], bits), sat(a[1], bits))


def cshift(a, s):
    return (shift(a[0], s), shift(a[1], s))


# Constant tables

def _round_away(x):
    # Snap to 9 decimals first, so that an exact tie such as 32767 * 0.5 at
    # m = 64 of the window is not lost to the error of cos(pi / 2)
    x = round(x, 9)
    return int(math.floor(abs(x) + 0.5)) * (1 if x >= 0 else -1)


WIN = [_round_away(32767 * 0.5 * (1 - math.cos(2 * math.pi * m / 256)))
       for m in range(129)]
TWR = [_round_away(32767 * math.cos(2 * math.pi * t / 256)) for t in range(128)]
TWI = [-_round_away(32767 * math.sin(2 * math.pi * t / 256)) for t in range(128)]
CS = [_round_away(32767 * math.cos(2 * math.pi * t / 256)) for t in range(256)]
SN = [_round_away(32767 * math.sin(2 * math.pi * t / 256)) for t in range(256)]


# Window

def window(samples):
    out = []
    for n, (xr, xi) in enumerate(samples):
        w = WIN[min(n, 256 - n)]
        out.append((rnd(xr * w, 15), rnd(xi * w, 15)))
    return out


# FFT butterfly and direct transform

def butterfly(a, b, t):
    a_out = (rnd(a[0] + b[0], 1), rnd(a[1] + b[1], 1))
    d = (sat(rnd(a[0] - b[0], 1), 16), sat(rnd(a[1] - b[1], 1), 16))
    b_out = (sat(rnd(d[0] * TWR[t] - d[1] * TWI[t], 15), 16),
             sat(rnd(d[0] * TWI[t] + d[1] * TWR[t], 15), 16))
    return a_out, b_out


def fft256_points(points):
    x = list(points)
    for s in range(8):
        c = 7 - s
        for i in range(256):
            if i >> c & 1:
                continue
            t = (i % (1 << c)) << s
            x[i], x[i + (1 << c)] = butterfly(x[i], x[i + (1 << c)], t)
    return x


# Memory scheme of the working banks

def parity(v):
    return bin(v).count("1") & 1


def word_of(point, pairing_bit):
    low = point & ((1 << pairing_bit) - 1)
    return ((point >> (pairing_bit + 1)) << pairing_bit) | low


def point_of(word, pairing_bit, half):
    low = word & ((1 << pairing_bit) - 1)
    return ((word >> pairing_bit) << (pairing_bit + 1)) | (half << pairing_bit) | low


def bank_of(word):
    return parity(word), word & 63


def pack_point(p):
    return (to_unsigned(p[0], 16) << 16) | to_unsigned(p[1], 16)


def unpack_point(v):
    return (to_signed(v >> 16, 16), to_signed(v, 16))


def pack_word(lower, upper):
    return (pack_point(upper) << 32) | pack_point(lower)


def unpack_word(v):
    return unpack_point(v & 0xFFFFFFFF), unpack_point(v >> 32)


class WorkingBanks:
    def __init__(self):
        self.banks = [[None] * 64, [None] * 64]
        self.reads = []
        self.writes = []

    def read_pair(self, v0, v1):
        (b0, a0), (b1, a1) = bank_of(v0), bank_of(v1)
        if b0 == b1:
            raise AssertionError(f"read conflict: words {v0} and {v1} in bank {b0}")
        self.reads.append(((b0, a0), (b1, a1)))
        return self.banks[b0][a0], self.banks[b1][a1]

    def write_pair(self, v0, d0, v1, d1):
        (b0, a0), (b1, a1) = bank_of(v0), bank_of(v1)
        if b0 == b1:
            raise AssertionError(f"write conflict: words {v0} and {v1} in bank {b0}")
        self.writes.append(((b0, a0), (b1, a1)))
        self.banks[b0][a0] = d0
        self.banks[b1][a1] = d1

    def write_one(self, v, data):
        bank, address = bank_of(v)
        self.banks[bank][address] = data

    def read_one(self, v):
        bank, address = bank_of(v)
        return self.banks[bank][address]


def _stage_pairs(s):
    bit = 6 - s if s < 7 else 0
    return [(v, v | (1 << bit)) for v in range(128) if not v >> bit & 1]


def fft256(points, order=None, banks=None):
    """Transform 256 windowed points through the working banks.

    order(s, pairs) may return the word pairs of stage s in any order; the
    result must not change. Returns X(0..255) in natural bin order.
    """
    banks = banks or WorkingBanks()

    # Load paired on bit 7
    for j in range(128):
        banks.write_one(j, pack_word(points[j], points[j + 128]))

    for s in range(8):
        c = 7 - s
        pairs = _stage_pairs(s)
        if order is not None:
            pairs = order(s, pairs)
        for v0, v1 in pairs:
            words = banks.read_pair(v0, v1)
            out = {}
            for v, data in zip((v0, v1), words):
                lower, upper = unpack_word(data)
                ia = point_of(v, c, 0)
                t = (ia % (1 << c)) << s
                out[ia], out[ia + (1 << c)] = butterfly(lower, upper, t)

            # Re-pair on bit c-1, or keep bit 0 in the last stage
            new_bit = c - 1 if s < 7 else 0
            written = []
            for v in (v0, v1):
                if s < 7:
                    high = v >> (c - 1) & 1
                    base = point_of(v, c, 0) & ~(1 << (c - 1))
                    first = base | (high << c)
                    second = first | (1 << (c - 1))
                    if word_of(first, new_bit) != v:
                        raise AssertionError(f"stage {s}: word {v} not written in place")
                    written.append((v, pack_word(out[first], out[second])))
                else:
                    ia = point_of(v, 0, 0)
                    written.append((v, pack_word(out[ia], out[ia + 1])))
            banks.write_pair(written[0][0], written[0][1], written[1][0], written[1][1])

    bins = []
    for k in range(256):
        lower, upper = unpack_word(banks.read_one(bitrev8(k) >> 1))
        bins.append(upper if k >= 128 else lower)
    return bins


# Mirror-pair products and accumulate

def pair_bins(p):
    return (0, 128) if p == 0 else (p, 256 - p)


def pair_words(p):
    """Return (bank, address, upper half) of the words holding X(k) and X(m) after the FFT."""
    words = []
    for k in pair_bins(p):
        bank, address = bank_of(bitrev8(k) >> 1)
        words.append((bank, address, k >= 128))
    return words


def pair_products(spectrum):
    products = []
    for p in range(128):
        k, m = pair_bins(p)
        ak, bk = spectrum[k]
        am, bm = spectrum[m]
        products.append((ak * ak + bk * bk, am * am + bm * bm,
                         ak * am - bk * bm, ak * bm + bk * am))
    return products


def scaled(products, n):
    return [tuple(rnd(v, n - 1) for v in entry) for entry in products]


def frame_products(samples, n, order=None):
    return scaled(pair_products(fft256(window(samples), order)), n)


def accumulate(sums, count, q, pass_kind):
    if pass_kind == "clear":
        return [tuple(sat(v, 32) for v in entry) for entry in q], 1
    if pass_kind == "halve":
        new = [tuple(sat(rnd(s, 1) + v, 32) for s, v in zip(old, entry))
               for old, entry in zip(sums, q)]
        return new, count // 2 + 1
    if pass_kind == "add":
        new = [tuple(sat(s + v, 32) for s, v in zip(old, entry))
               for old, entry in zip(sums, q)]
        return new, count + 1
    raise ValueError(pass_kind)


def pass_kind(count, n, restart):
    if restart:
        return "clear"
    return "halve" if count == 1 << (n + 1) else "add"


def solver_pairs(sums, count):
    return [tuple(entry) + (count,) for entry in sums]


def accumulator_words(sums):
    words = []
    for pk, pm, cr, ci in sums:
        words.append((to_unsigned(pk, 32) << 32) | to_unsigned(pm, 32))
        words.append((to_unsigned(cr, 32) << 32) | to_unsigned(ci, 32))
    return words


# Solver

@dataclass
class LevinsonStep:
    m: int
    beta: tuple
    kappa: tuple
    a: list
    error: int
    delta: tuple
    mu: tuple
    x: list


@dataclass
class SolverResult:
    estimates: list
    gain: list
    phase: list
    weights: list
    occupied: list
    occupied_count: int
    fit: bool
    status: int
    R: list = field(default_factory=list)
    G: list = field(default_factory=list)
    sh: int = 0
    r: list = field(default_factory=list)
    g: list = field(default_factory=list)
    error0: int = 0
    x0: tuple = (0, 0)
    levinson: list = field(default_factory=list)
    x: list = None
    taps: list = None
    taps_valid: bool = False
    packet: list = field(default_factory=list)
    tap_registers: list = field(default_factory=list)
    est_mem: list = field(default_factory=list)


def estimate_pair(p, pk, pm, cr, ci, count, n, threshold, weight_shift=8):
    total = pk + pm
    if p < 2 or count == 0 or not total > threshold * count:
        return False, NO_ESTIMATE, NO_ESTIMATE, 0, 0
    gain = satsym(-div(cr << 15, total), 12)
    phase = satsym(-div(ci << 15, total), 12)
    wk = min((1 << 23) - 1, (pk << (n - 1)) // (count << weight_shift))
    wm = min((1 << 23) - 1, (pm << (n - 1)) // (count << weight_shift))
    return True, gain, phase, wk, wm


def est_register(gain, phase):
    return (to_unsigned(phase, 12) << 16) | to_unsigned(gain, 12)


def normal_equations(occupied, gain, phase, weights):
    R = []
    for d in range(TAPS):
        re = im = 0
        for k in occupied:
            wk, wm = weights[k]
            t = (k * d) % 256
            re += (wk + wm) * CS[t]
            im += (wm - wk) * SN[t]
        R.append((re, im))

    G = []
    for i in range(TAPS):
        acc = (0, 0)
        for k in occupied:
            wk, wm = weights[k]
            t = (k * (i - TAP_DELAY)) % 256
            q = ((wk + wm) * CS[t], (wm - wk) * SN[t])
            acc = cadd(acc, cmul((gain[k], phase[k]), crnd(q, 15)))
        G.append(acc)
    return R, G


def normalize(R, G, g_extra_shift=G_EXTRA_SHIFT):
    L = R[0][0].bit_length()
    sh = L - 22
    r = [csat(cshift(v, sh), 24) for v in R]
    g = [csat(cshift(v, sh + g_extra_shift), 24) for v in G]
    r[0] = (r[0][0] + (r[0][0] >> 8), r[0][1])
    return sh, r, g


def levinson(r, g):
    error = r[0][0]
    a = [(1 << 20, 0)]
    x = [(sat(div(g[0][0] << 23, error), 24), sat(div(g[0][1] << 23, error), 24))]
    x0 = x[0]
    steps = []
    for m in range(1, TAPS):
        beta = (0, 0)
        for j in range(m):
            beta = cadd(beta, cmul(r[m - j], a[j]))
        kappa = (sat(-div(beta[0] * 8, error), 24), sat(-div(beta[1] * 8, error), 24))

        old = a + [(0, 0)]
        a = [old[0]] + [csat(cadd(old[j], crnd(cmul(kappa, conj(old[m - j])), 23)), 24)
                        for j in range(1, m + 1)]

        power = rnd(kappa[0] ** 2 + kappa[1] ** 2, 23)
        error = max(1, error - rnd(error * power, 23))

        delta = (0, 0)
        for j in range(m):
            delta = cadd(delta, cmul(r[m - j], x[j]))
        mu = (sat(div((g[m][0] << 23) - delta[0], error), 24),
              sat(div((g[m][1] << 23) - delta[1], error), 24))

        old_x = x + [(0, 0)]
        x = [csat(cadd(old_x[j], crnd(cmul(mu, conj(a[m - j])), 20)), 24)
             for j in range(m + 1)]
        steps.append(LevinsonStep(m, beta, kappa, list(a), error, delta, mu, list(x)))
    return x0, steps, x


def tap_word(tap):
    re = to_unsigned(sat(rnd(tap[0], 8), 16), 16)
    im = to_unsigned(sat(rnd(tap[1], 8), 16), 16)
    return (re << 16) | im


def header_word(channel, sequence, status, occupied_count):
    return ((channel & 3) | ((sequence & 0xFF) << 8) | ((status & 3) << 16)
            | ((occupied_count & 0x7F) << 24))


def solve_channel(pairs, n, threshold, taps_valid_before=False, previous_taps=None,
                  channel=0, sequence=0, g_extra_shift=G_EXTRA_SHIFT, weight_shift=8):
    assert len(pairs) == 128
    n = max(2, min(10, n))

    # Estimate every pair
    gain, phase, weights, occupied = [], [], [], []
    for p, (pk, pm, cr, ci, count) in enumerate(pairs):
        used, gp, ph, wk, wm = estimate_pair(p, pk, pm, cr, ci, count, n, threshold, weight_shift)
        gain.append(gp)
        phase.append(ph)
        weights.append((wk, wm))
        if used:
            occupied.append(p)
    estimates = [est_register(gain[p], phase[p]) for p in range(128)]
    est_mem = [(to_unsigned(gain[2 * w], 12) << 36) | (to_unsigned(phase[2 * w], 12) << 24)
               | (to_unsigned(gain[2 * w + 1], 12) << 12) | to_unsigned(phase[2 * w + 1], 12)
               for w in range(64)]

    result = SolverResult(estimates, gain, phase, weights, occupied, len(occupied),
                          False, 0, est_mem=est_mem)

    # Fit when enough pairs are occupied
    R, G = normal_equations(occupied, gain, phase, weights)
    result.R, result.G = R, G
    if len(occupied) >= TAPS and R[0][0] != 0:
        result.fit = True
        result.sh, result.r, result.g = normalize(R, G, g_extra_shift)
        result.error0 = result.r[0][0]
        result.x0, result.levinson, result.x = levinson(result.r, result.g)

    # Choose the taps that are sent
    if result.fit:
        result.status = 0
        result.taps = list(result.x)
        result.taps_valid = True
    elif taps_valid_before:
        result.status = 1
        result.taps = list(previous_taps)
        result.taps_valid = True
    else:
        result.status = 2
        result.taps = [(0, 0)] * TAPS
        result.taps_valid = False

    result.packet = [header_word(channel, sequence, result.status, result.occupied_count)]
    result.packet += [tap_word(t) for t in result.taps]
    result.tap_registers = result.packet[1:] if result.taps_valid else [0] * TAPS
    return result
