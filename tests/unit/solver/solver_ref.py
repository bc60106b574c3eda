# Solver reference and bench vectors
import argparse
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))

TAPS = 12
NO_ESTIMATE = -2048
RECORD_WORDS = 1024

# Working storage of the fit in tap_mem, as the solver lays it out
R_BASE = 192
G_BASE = 204


# Integer operators of the specification

def rnd(v, s):
    return (v + (1 << (s - 1))) >> s


def shift(v, s):
    return rnd(v, s) if s >= 1 else v * (1 << -s)


def sat(v, bits):
    top = (1 << (bits - 1)) - 1
    return min(top, max(-top - 1, v))


def satsym(v, bits):
    top = (1 << (bits - 1)) - 1
    return min(top, max(-top, v))


def div(num, den):
    magnitude = (2 * abs(num) + den) // (2 * den)
    return -magnitude if num < 0 else magnitude


def round_away(x):
    return int(math.floor(abs(x) + 0.5)) * (1 if x >= 0 else -1)


# Build CS and SN from the quarter wave the hardware holds, and check them
QUARTER = [round_away(32767 * math.sin(2 * math.pi * u / 256)) for u in range(65)]


def sine(t):
    t %= 256
    u = t & 63
    value = QUARTER[64 - u] if t & 64 else QUARTER[u]
    return -value if t & 128 else value


SN = [sine(t) for t in range(256)]
CS = [sine(t + 64) for t in range(256)]
assert SN == [round_away(32767 * math.sin(2 * math.pi * t / 256)) for t in range(256)]
assert CS == [round_away(32767 * math.cos(2 * math.pi * t / 256)) for t in range(256)]


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def to_unsigned(v, bits):
    return v & ((1 << bits) - 1)


def pack24(z):
    return (to_unsigned(z[0], 24) << 24) | to_unsigned(z[1], 24)


# One channel as the Solver section of the specification gives it

def solve(pairs, n, threshold):
    gains, phases, weights = [], [], []
    occupied = 0
    for p, (pk, pm, cr, ci, cnt) in enumerate(pairs):
        total = pk + pm
        # A count of 0 never reaches the solver, and it is taken as unoccupied as the model does
        if p >= 2 and cnt > 0 and total > threshold * cnt:
            occupied += 1
            gains.append(satsym(-div(cr * 2 ** 15, total), 12))
            phases.append(satsym(-div(ci * 2 ** 15, total), 12))
            wk = min(2 ** 23 - 1, pk * 2 ** (n - 1) // (cnt * 2 ** 8))
            wm = min(2 ** 23 - 1, pm * 2 ** (n - 1) // (cnt * 2 ** 8))
            weights.append((wk, wm))
        else:
            gains.append(NO_ESTIMATE)
            phases.append(NO_ESTIMATE)
            weights.append((0, 0))

    est = []
    for word in range(64):
        value = 0
        for p in (2 * word, 2 * word + 1):
            value = (value << 24) | (to_unsigned(gains[p], 12) << 12) | to_unsigned(phases[p], 12)
        est.append(value)

    out = {"est": est, "weights": weights, "occupied": occupied, "fit": False}

    # Normal equations over the occupied pairs
    R = []
    for d in range(TAPS):
        re = im = 0
        for k in range(2, 128):
            wk, wm = weights[k]
            if gains[k] == NO_ESTIMATE:
                continue
            re += (wk + wm) * CS[k * d % 256]
            im += (wm - wk) * SN[k * d % 256]
        R.append((re, im))
    G = []
    for i in range(TAPS):
        re = im = 0
        for k in range(2, 128):
            wk, wm = weights[k]
            if gains[k] == NO_ESTIMATE:
                continue
            t = k * (i - 6) % 256
            q = (rnd((wk + wm) * CS[t], 15), rnd((wm - wk) * SN[t], 15))
            term = cmul((gains[k], phases[k]), q)
            re += term[0]
            im += term[1]
        G.append((re, im))
    if occupied < TAPS or R[0][0] == 0:
        return out

    # Normalize and load the diagonal
    sh = R[0][0].bit_length() - 22
    r = [(sat(shift(v[0], sh), 24), sat(shift(v[1], sh), 24)) for v in R]
    g = [(sat(shift(v[0], sh), 24), sat(shift(v[1], sh), 24)) for v in G]
    r[0] = (r[0][0] + (r[0][0] >> 8), r[0][1])

    # Levinson recursion
    error = r[0][0]
    a = [(2 ** 20, 0)]
    x = [(sat(div(g[0][0] * 2 ** 23, error), 24), sat(div(g[0][1] * 2 ** 23, error), 24))]
    for m in range(1, TAPS):
        beta = (0, 0)
        for j in range(m):
            term = cmul(r[m - j], a[j])
            beta = (beta[0] + term[0], beta[1] + term[1])
        kappa = (sat(-div(beta[0] * 8, error), 24), sat(-div(beta[1] * 8, error), 24))
        old = a + [(0, 0)]
        a = [old[0]]
        for j in range(1, m + 1):
            term = cmul(kappa, conj(old[m - j]))
            a.append((sat(old[j][0] + rnd(term[0], 23), 24), sat(old[j][1] + rnd(term[1], 23), 24)))
        error = max(1, error - rnd(error * rnd(kappa[0] ** 2 + kappa[1] ** 2, 23), 23))
        delta = (0, 0)
        for j in range(m):
            term = cmul(r[m - j], x[j])
            delta = (delta[0] + term[0], delta[1] + term[1])
        mu = (sat(div(g[m][0] * 2 ** 23 - delta[0], error), 24),
              sat(div(g[m][1] * 2 ** 23 - delta[1], error), 24))
        old = x + [(0, 0)]
        x = []
        for j in range(m + 1):
            term = cmul(mu, conj(a[m - j]))
            x.append((sat(old[j][0] + rnd(term[0], 20), 24), sat(old[j][1] + rnd(term[1], 20), 24)))

    out.update(fit=True, sh=sh, r=r, g=g, taps=x)
    return out


def tap_word(tap):
    return (to_unsigned(sat(rnd(tap[0], 8), 16), 16) << 16) | to_unsigned(sat(rnd(tap[1], 8), 16), 16)


# Statistics for the bench

def clamp32(v):
    return sat(int(v), 32)


def synthetic(rng, n, occupied_pairs, level, image, spread=0.3, count_jitter=True):
    """Pair sums with a smooth image coefficient over the occupied pairs."""
    base = 1 << n
    pairs = []
    for p in range(128):
        cnt = base + (rng.randrange(0, 3) if count_jitter else 0)
        if p in occupied_pairs:
            pk = level * 10 ** rng.uniform(-spread, spread) * cnt
            pm = level * 10 ** rng.uniform(-spread, spread) * cnt * rng.choice((0.001, 1.0, 1.0))
            frequency = p / 256
            b = complex(image[0] + image[2] * frequency, image[1] - image[3] * frequency)
            c = -b * (pk + pm) + complex(rng.gauss(0, 1), rng.gauss(0, 1)) * 0.002 * (pk + pm)
        else:
            pk = rng.uniform(0, level * 1e-4) * cnt
            pm = rng.uniform(0, level * 1e-4) * cnt
            c = complex(rng.gauss(0, 1), rng.gauss(0, 1)) * 0.01 * (pk + pm)
        pairs.append((min(clamp32(pk), 2 ** 31 - 1), min(clamp32(pm), 2 ** 31 - 1),
                      clamp32(c.real), clamp32(c.imag), cnt))
    return pairs


def fuzz(rng, n, counts=None):
    """Raw random sums that drive the estimate and weight clamps."""
    pairs = []
    scale = rng.choice((31, 28, 20))
    for p in range(128):
        pk = rng.randrange(0, 2 ** scale)
        pm = rng.randrange(0, 2 ** scale)
        limit = (pk + pm) // rng.choice((1, 2, 4))
        cr = rng.randrange(-limit - 1, limit + 1) if rng.random() < 0.9 else rng.choice((-2 ** 31, 2 ** 31 - 1))
        ci = rng.randrange(-limit - 1, limit + 1) if rng.random() < 0.9 else rng.choice((-2 ** 31, 2 ** 31 - 1))
        cnt = rng.choice(counts) if counts else rng.choice((1 << n, (1 << n) + 1, rng.randrange(1, 4096)))
        pairs.append((pk, pm, clamp32(cr), clamp32(ci), cnt))
    return pairs


def model_pairs(kind, n):
    """Pairs of a channel signal from the model's own case builder."""
    sys.path.insert(0, os.path.join(ROOT, "model"))
    import gen_cases
    import iqe_model
    cases = gen_cases.build_cases()
    channel = {"wideband": cases["wideband"][0], "partial": cases["mixed"][0],
               "narrow": cases["mixed"][1], "fullscale": cases["fullscale"][0]}[kind]
    q = gen_cases.channel_products(channel, n)
    sums, count = iqe_model.accumulate(None, 0, q, "clear")
    while count < (1 << n) + 1:
        sums, count = iqe_model.accumulate(sums, count, q, iqe_model.pass_kind(count, n, False))
    return iqe_model.solver_pairs(sums, count)


def build_services(seed, with_model_signals):
    rng = random.Random(seed)
    services = []

    def add(title, channel, n, threshold, pairs, group=None, disable_first=False):
        services.append(dict(title=title, channel=channel, n=n, threshold=threshold, pairs=pairs,
                             group=len(services) if group is None else group,
                             disable_first=disable_first))

    wide = set(range(2, 128))
    add("random wideband", 0, 4, 256, synthetic(rng, 4, wide, 2e5, (0.03, 0.02, 0.01, 0.02)))
    add("fewer than 12 pairs, no taps yet", 1, 3, 256, synthetic(rng, 3, set(range(30, 41)), 3e4, (0.02, -0.01, 0, 0)))
    add("one-sided occupancy", 1, 2, 1000, synthetic(rng, 2, set(range(10, 71)), 8e5, (-0.04, 0.01, 0.02, 0.0)))
    add("8-bin narrow occupancy", 2, 5, 64, synthetic(rng, 5, set(range(40, 48)), 5e4, (0.01, 0.03, 0, 0)))
    add("fewer than 12 pairs after a fit", 0, 4, 256, synthetic(rng, 4, set(range(50, 58)), 2e5, (0.0, 0.0, 0, 0)))
    add("12-pair narrow occupancy", 3, 10, 16, synthetic(rng, 10, set(range(40, 52)), 3e3, (0.02, 0.02, 0, 0)))
    add("wideband, strong image", 2, 6, 50, synthetic(rng, 6, wide, 4e6, (0.06, -0.06, 0.05, 0.05), 1.0))
    add("wideband, counts 1 apart", 3, 4, 0, synthetic(rng, 4, wide, 1e2, (-0.02, 0.01, 0, 0)))
    group = len(services)
    for channel in range(4):
        add(f"four channels at one edge, channel {channel}", channel, 2 + 2 * channel, 4 ** channel,
            fuzz(rng, 2 + 2 * channel), group=group)
    add("threshold above every pair", 1, 4, 2 ** 32 - 1, synthetic(rng, 4, wide, 1e5, (0, 0, 0, 0)))
    add("rise while disabled, then served", 2, 7, 123456, fuzz(rng, 7), disable_first=True)
    for index in range(6):
        add(f"random sums {index}", index % 4, rng.randrange(2, 11), rng.choice((0, 1, 17, 300, 5000)),
            fuzz(rng, 4))
    add("small counts at n = 10, weights clamp", 3, 10, 0, fuzz(rng, 10, (1, 2, 3, 5, 8)))
    add("some counts of 0", 0, 6, 7, fuzz(rng, 6, (0, 64, 65, 0, 100)))
    if with_model_signals:
        add("model signal: wideband tones", 0, 2, 2000, model_pairs("wideband", 2))
        add("model signal: one-sided tones", 1, 2, 2000, model_pairs("partial", 2))
        add("model signal: 8 adjacent tones", 2, 2, 2000, model_pairs("narrow", 2))
        add("model signal: full-scale tone", 3, 2, 2000, model_pairs("fullscale", 2))
    return services


def expected(services, check_model):
    """Solve every service in order, carrying taps-valid and sequence per channel."""
    model = None
    if check_model:
        sys.path.insert(0, os.path.join(ROOT, "model"))
        import iqe_model as model
    valid = [False] * 4
    previous = [None] * 4
    sent = [0] * 4
    mismatches = 0
    for service in services:
        c = service["channel"]
        valid_before, taps_before = valid[c], previous[c]
        result = solve(service["pairs"], service["n"], service["threshold"])
        if result["fit"]:
            status, taps = 0, result["taps"]
        elif valid[c]:
            status, taps = 1, previous[c]
        else:
            status, taps = 2, [(0, 0)] * TAPS
        sequence = sent[c] % 256
        header = c | (sequence << 8) | (status << 16) | (result["occupied"] << 24)
        packet = [header] + [tap_word(t) for t in taps]
        if result["fit"]:
            valid[c] = True
            previous[c] = taps
        sent[c] += 1
        service.update(result=result, status=status, sequence=sequence, packet=packet,
                       taps_valid=valid[c], stored_taps=previous[c])

        if model is not None:
            reference = model.solve_channel(service["pairs"], service["n"], service["threshold"],
                                            valid_before, taps_before, channel=c, sequence=sequence,
                                            g_extra_shift=0)
            same = (reference.est_mem == result["est"] and reference.weights == result["weights"]
                    and reference.occupied_count == result["occupied"] and reference.fit == result["fit"]
                    and reference.packet == packet)
            if result["fit"]:
                same = same and reference.r == result["r"] and reference.g == result["g"] \
                    and reference.x == result["taps"]
            if not same:
                mismatches += 1
                print(f"  model differs: {service['title']}")
    return mismatches


def write_vectors(services, path):
    words = [len(services)]
    for service in services:
        result = service["result"]
        record = [service["channel"], service["n"], service["threshold"], service["status"],
                  result["occupied"], service["sequence"], int(service["taps_valid"]),
                  int(result["fit"]), service["group"], int(service["disable_first"])]
        record += [0] * (16 - len(record))
        for pk, pm, cr, ci, cnt in service["pairs"]:
            record += [pk, pm, to_unsigned(cr, 32), to_unsigned(ci, 32), cnt]
        record += result["est"]
        record += [(wk << 24) | wm for wk, wm in result["weights"]]
        if result["fit"]:
            record += [pack24(v) for v in result["r"]] + [pack24(v) for v in result["g"]]
        else:
            record += [0] * 24
        record += [pack24(v) for v in service["stored_taps"]] if service["taps_valid"] else [0] * 12
        record += service["packet"]
        assert len(record) <= RECORD_WORDS
        words += record + [0] * (RECORD_WORDS - len(record))
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:016x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "solver_rtl", "vectors"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-model", action="store_true", help="skip the model cross-check")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    services = build_services(args.seed, not args.no_model)
    mismatches = expected(services, not args.no_model)
    for service in services:
        result = service["result"]
        print(f"  {service['title']}: channel {service['channel']}, n {service['n']}, "
              f"{result['occupied']} occupied, status {service['status']}, sequence {service['sequence']}")
    path = os.path.join(args.out, "services.hex")
    write_vectors(services, path)
    print(f"wrote {len(services)} services to {path}")
    if not args.no_model:
        print(f"model cross-check: {len(services) - mismatches} of {len(services)} services agree")
    sys.exit(1 if mismatches else 0)


if __name__ == "__main__":
    main()
