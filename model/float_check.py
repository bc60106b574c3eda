# Sorgue-IQE image rejection with fitted taps
import argparse
import math
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import iqe_batch
import iqe_model as model
from stimulus import NO_IMBALANCE, Imbalance, shaped_noise, signed_bins, to_int16

IMBALANCE = Imbalance(0.03, math.radians(2.0), (0, 1, 0), (0.03, 0.95, 0.02))
HANN = 0.5 * (1 - np.cos(2 * np.pi * np.arange(256) / 256))


class Case:
    def __init__(self, name, band, dbfs, imbalance, n, dc_dbc=None, frames=None, threshold=None):
        self.name = name
        self.threshold = threshold
        self.band = band
        self.dbfs = dbfs
        self.imbalance = imbalance
        self.n = n
        self.dc_dbc = dc_dbc
        self.frames = frames or (1 << n)


def band_between(low, high):
    return lambda f: ((f >= low / 256) & (f < (high + 1) / 256)).astype(float)


CASES = [
    Case("wide", band_between(-100, 100), -15, IMBALANCE, 10),
    Case("partial, bins 10 to 70", band_between(10, 70), -15, IMBALANCE, 10),
    Case("narrow, 8 bins", band_between(40, 47), -15, IMBALANCE, 10),
    Case("DC offset -20 dBc", band_between(-100, 100), -15, NO_IMBALANCE, 10, dc_dbc=-20),
    Case("low level -30 dBFS", band_between(-100, 100), -30, IMBALANCE, 10),
    Case("low level -40 dBFS", band_between(-100, 100), -40, IMBALANCE, 10),
    Case("-40 dBFS, THRESHOLD 0", band_between(-100, 100), -40, IMBALANCE, 10, threshold=0),
    Case("wide, n = 4", band_between(-100, 100), -15, IMBALANCE, 4),
    Case("wide, n = 6", band_between(-100, 100), -15, IMBALANCE, 6),
    Case("wide, n = 8", band_between(-100, 100), -15, IMBALANCE, 8),
    Case("low level -34 dBFS", band_between(-100, 100), -34, IMBALANCE, 10),
    Case("low level -38 dBFS", band_between(-100, 100), -38, IMBALANCE, 10),
]


# Received samples

def receive(case, rng):
    samples = case.frames * 256
    z = shaped_noise(samples, case.band, 32768 * 10 ** (case.dbfs / 20), rng)
    r = case.imbalance.apply_stream(z)
    if case.dc_dbc is not None:
        r = r + np.sqrt(np.mean(np.abs(z) ** 2) * 10 ** (case.dc_dbc / 10)) * np.exp(0.4j)
    i_part, q_part, clipped = to_int16(r)
    return z, i_part.reshape(-1, 256), q_part.reshape(-1, 256), clipped


# Bit-exact statistics and solver

def exact_products(i_frames, q_frames, n, truncate=False):
    re, im = iqe_batch.fft256(*iqe_batch.window(i_frames, q_frames))
    v = iqe_batch.pair_products(re, im)
    return v >> (n - 1) if truncate else iqe_batch.rnd(v, n - 1)


def exact_estimator(q, n, threshold, g_extra_shift, weight_shift=8):
    sums = iqe_batch.accumulate_period(q)
    pairs = iqe_batch.solver_pairs(sums, q.shape[0])
    return model.solve_channel(pairs, n, threshold, g_extra_shift=g_extra_shift,
                               weight_shift=weight_shift)


def exact_b(result):
    return np.array([complex(result.gain[p], result.phase[p]) / 32768 for p in result.occupied])


# Floating-point reference of the same estimator

def float_estimator(i_frames, q_frames, n, threshold):
    x = np.fft.fft((i_frames + 1j * q_frames) * HANN, axis=1) / 256
    k = np.arange(128)
    m = iqe_batch.MIRROR
    pk = np.mean(np.abs(x[:, k]) ** 2, axis=0)
    pm = np.mean(np.abs(x[:, m]) ** 2, axis=0)
    c = np.mean(x[:, k] * x[:, m], axis=0)
    total = pk + pm
    occupied = [p for p in range(2, 128) if total[p] > threshold * 2 ** (n - 1) and total[p] > 0]
    b = {p: -c[p] / total[p] for p in occupied}
    taps = None
    if len(occupied) >= model.TAPS:
        taps = float_fit(occupied, b, pk / 256, pm / 256)
    return occupied, b, taps


def float_fit(occupied, b, wk, wm):
    def q_of(k, t):
        angle = 2 * np.pi * k * t / 256
        return (wk[k] + wm[k]) * np.cos(angle) + 1j * (wm[k] - wk[k]) * np.sin(angle)
    r = np.array([sum(q_of(k, d) for k in occupied) for d in range(model.TAPS)])
    g = np.array([sum(b[k] * q_of(k, i - model.TAP_DELAY) for k in occupied)
                  for i in range(model.TAPS)])
    r[0] *= 1 + 2 ** -8
    matrix = np.array([[r[i - j] if i >= j else np.conj(r[j - i]) for j in range(model.TAPS)]
                       for i in range(model.TAPS)])
    return np.linalg.solve(matrix, g)


# Image rejection of the corrected signal

def image_rejection(imbalance, taps, band):
    f = signed_bins() / 256
    in_band = band(f) > 0
    taps = np.zeros(model.TAPS, dtype=complex) if taps is None else np.asarray(taps)
    def w_of(freq):
        return np.exp(-2j * np.pi * np.outer(freq, np.arange(model.TAPS))) @ taps
    mu, nu = imbalance.response(f)
    mu_m, nu_m = imbalance.response(-f)
    delay = np.exp(-2j * np.pi * f * model.TAP_DELAY)
    delay_m = np.conj(delay)
    desired = delay * mu + w_of(f) * np.conj(nu_m)
    image = delay_m * nu_m + w_of(-f) * np.conj(mu)
    desired_power = np.abs(desired[in_band]) ** 2
    image_power = np.abs(image[in_band]) ** 2
    if np.max(image_power) == 0:
        return math.inf, math.inf
    mean = 10 * np.log10(np.sum(desired_power) / np.sum(image_power))
    worst = 10 * np.log10(np.min(desired_power / np.maximum(image_power, 1e-300)))
    return mean, worst


def correct(r, taps):
    y = np.concatenate([np.zeros(model.TAP_DELAY, dtype=complex), r])[:len(r)]
    for i, w in enumerate(taps):
        y = y + w * np.concatenate([np.zeros(i, dtype=complex), np.conj(r)])[:len(r)]
    return y


def measured_rejection(z, imbalance, taps):
    """Split the corrected output of z into its parts linear in z and in conj(z)."""
    y1 = correct(imbalance.apply_stream(z), taps)
    y2 = correct(imbalance.apply_stream(1j * z), taps)
    linear = (y1 - 1j * y2) / 2
    conjugate = (y1 + 1j * y2) / 2
    skip = 64
    return 10 * np.log10(np.sum(np.abs(linear[skip:]) ** 2) / np.sum(np.abs(conjugate[skip:]) ** 2))


def taps_as_float(result):
    if result.status != 0:
        return None
    return np.array([complex(*t) for t in result.taps]) / 2 ** 23


def threshold_for(q, band):
    f = signed_bins() / 256
    in_band = band(f) > 0
    power = np.mean(q[:, :, 0] + q[:, :, 1], axis=0)
    pairs_in_band = [p for p in range(2, 128) if in_band[p] or in_band[(256 - p) % 256]]
    return max(1, int(round(0.1 * np.median(power[pairs_in_band]))))


def run_case(case, rng, weight_shift=8):
    start = time.time()
    z, i_frames, q_frames, clipped = receive(case, rng)
    q = exact_products(i_frames, q_frames, case.n)
    threshold = case.threshold if case.threshold is not None else threshold_for(q, case.band)

    fixed = exact_estimator(q, case.n, threshold, model.G_EXTRA_SHIFT, weight_shift)
    draft = exact_estimator(q, case.n, threshold, model.EARLIER_DRAFT_G_SHIFT, weight_shift)
    occupied, b_float, taps_float = float_estimator(i_frames, q_frames, case.n, threshold)

    row = {"case": case.name, "frames": case.frames, "n": case.n, "threshold": threshold,
           "clipped": clipped, "occupied": fixed.occupied_count,
           "occupied_float": len(occupied), "status": fixed.status}
    row["before"] = image_rejection(case.imbalance, None, case.band)
    row["float"] = image_rejection(case.imbalance, taps_float, case.band)
    row["fixed"] = image_rejection(case.imbalance, taps_as_float(fixed), case.band)
    row["draft"] = image_rejection(case.imbalance, taps_as_float(draft), case.band)
    if taps_as_float(fixed) is not None:
        row["fixed_measured"] = measured_rejection(z[:1 << 16], case.imbalance, taps_as_float(fixed))
        row["largest_tap"] = np.max(np.abs(taps_as_float(fixed)))
        if taps_float is not None:
            row["tap_error"] = np.max(np.abs(taps_as_float(fixed) - taps_float))
        if taps_as_float(draft) is not None:
            row["largest_tap_draft"] = np.max(np.abs(taps_as_float(draft)))

    # Compare the per-pair estimates with the float reference
    common = [p for p in fixed.occupied if p in b_float]
    difference = np.array([complex(fixed.gain[p], fixed.phase[p]) / 32768 - b_float[p]
                           for p in common])
    if common:
        row["b_bias"] = np.mean(difference) * 32768
        row["b_rms"] = np.sqrt(np.mean(np.abs(difference) ** 2)) * 32768
        row["b_largest"] = np.max(np.abs(exact_b(fixed))) * 32768
        row["b_float_rms"] = np.sqrt(np.mean(np.abs(np.array(list(b_float.values()))) ** 2)) * 32768

        # Scale by truncation instead, to show the bias that rounding avoids
        truncated = exact_estimator(exact_products(i_frames, q_frames, case.n, truncate=True),
                                    case.n, threshold, model.G_EXTRA_SHIFT)
        common_t = [p for p in truncated.occupied if p in b_float]
        row["b_bias_truncated"] = complex(math.nan, math.nan)
        if common_t:
            row["b_bias_truncated"] = np.mean([complex(truncated.gain[p], truncated.phase[p]) / 32768
                                               - b_float[p] for p in common_t]) * 32768
    row["r0"] = fixed.R[0][0]
    row["seconds"] = time.time() - start
    return row


def db(pair):
    return " / ".join(f"{v:5.1f}" if math.isfinite(v) else "  inf" for v in pair)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--weight-shift", type=int, default=8,
                        help="divide the weights by 2^this instead of 2^8")
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    rows = []
    for case in CASES:
        print(f"running {case.name}: {case.frames} frames, n = {case.n}", flush=True)
        rows.append(run_case(case, rng, args.weight_shift))

    print()
    print("IRR over the occupied bins, mean / worst bin, dB")
    print(f"{'case':22s} {'THR':>4s} {'occ':>4s} {'st':>2s} {'before':>13s} {'float fit':>13s} "
          f"{'bit-exact':>13s} {'draft sh+15':>13s} {'measured':>8s}")
    for row in rows:
        measured = f"{row['fixed_measured']:8.1f}" if "fixed_measured" in row else f"{'-':>8s}"
        print(f"{row['case']:22s} {row['threshold']:4d} {row['occupied']:4d} {row['status']:2d} "
              f"{db(row['before'])} {db(row['float'])} {db(row['fixed'])} {db(row['draft'])} "
              f"{measured}")

    print()
    print("Estimates against the float reference, units of 2^-15")
    print(f"{'case':22s} {'bias':>16s} {'rms diff':>8s} {'float rms':>9s} {'largest':>8s} "
          f"{'bias, truncating':>18s} {'tap err':>8s} {'max tap':>8s} {'max tap draft':>13s}")
    for row in rows:
        if "b_bias" not in row:
            print(f"{row['case']:22s} no pair occupied in both estimators")
            continue
        bias, trunc = row["b_bias"], row["b_bias_truncated"]
        tap_error = f"{row['tap_error']:8.5f}" if "tap_error" in row else f"{'-':>8s}"
        largest_tap = f"{row['largest_tap']:8.5f}" if "largest_tap" in row else f"{'-':>8s}"
        largest_draft = (f"{row['largest_tap_draft']:13.2e}" if "largest_tap_draft" in row
                         else f"{'-':>13s}")
        print(f"{row['case']:22s} {bias.real:+7.2f}{bias.imag:+7.2f}j {row['b_rms']:8.1f} "
              f"{row['b_float_rms']:9.1f} {row['b_largest']:8.0f} "
              f"{trunc.real:+8.1f}{trunc.imag:+8.1f}j {tap_error} {largest_tap} {largest_draft}")
    print()
    print("R(0) of the fit: " + ", ".join(f"{row['case']} {row['r0']}" for row in rows))
    print("clipped samples: " + ", ".join(f"{row['case']} {row['clipped']}" for row in rows))
    print(f"run time {sum(row['seconds'] for row in rows):.0f} s")


if __name__ == "__main__":
    main()
