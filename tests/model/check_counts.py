# Solver results do not depend on the frame count
import numpy as np

from harness import Checks
import iqe_model as model
from stimulus import Imbalance, alternating_tones, to_int16, tone_frame

checks = Checks("count invariance")
rng = np.random.default_rng(31)

frame = tone_frame(alternating_tones(3, 126, 3, 1), 400.0, rng, 3.0)
frame = Imbalance(0.03, 0.04, (0, 1, 0), (0.02, 0.97, 0.01)).apply_periodic(frame)
i_part, q_part, clipped = to_int16(frame)
samples = list(zip(i_part.tolist(), q_part.tolist()))


def result_key(result):
    return repr((result.estimates, result.weights, result.status, result.occupied_count,
                 result.taps, result.packet))


for n in (2, 4, 6):
    q = model.frame_products(samples, n)
    threshold = 30 >> (n - 2)
    sums, count = model.accumulate(None, 0, q, "clear")
    seen = {}
    for frame_index in range(1, 3 << n):
        if count >= 1 << n:
            pairs = model.solver_pairs(sums, count)
            if checks.broken and count == (1 << n) + 1:
                pk, pm, cr, ci, c = pairs[20]
                pairs[20] = (pk, pm, cr + count * 400, ci, c)
            seen.setdefault(result_key(model.solve_channel(pairs, n, threshold)), []).append(count)
        sums, count = model.accumulate(sums, count, q, model.pass_kind(count, n, False))
    counts = sorted({c for group in seen.values() for c in group})
    reference = model.solve_channel(model.solver_pairs(
        [tuple((1 << n) * v for v in entry) for entry in q], 1 << n), n, threshold)
    nonzero = sum(1 for word in reference.packet[1:] if word)
    checks.expect(len(seen) == 1 and result_key(reference) in seen,
                  f"n = {n}: counts {counts[0]} to {counts[-1]} across halve passes give one "
                  f"result ({reference.occupied_count} pairs, status {reference.status})")

    # Check that the invariance covers a real fit
    checks.expect(reference.status == 0 and nonzero == model.TAPS,
                  f"n = {n}: the fit sends {nonzero} nonzero tap words of {model.TAPS}")

checks.finish()
