# FFT against a floating-point transform
import math

import numpy as np

from harness import Checks
import iqe_batch
import iqe_model as model

checks = Checks("fft")
rng = np.random.default_rng(11)

# Derive the error bound
# Every stage adds at most 0.5 per part of rounding to each output and a
# twiddle error of at most TWIDDLE_ERROR times its operand. The later stages
# carry both with a gain of at most one.
TWIDDLE_ERROR = max(abs(complex(model.TWR[t], model.TWI[t]) / 32768
                        - complex(math.cos(2 * math.pi * t / 256), -math.sin(2 * math.pi * t / 256)))
                    for t in range(128))

for trial in range(12):
    level = [16000, 4000, 300][trial % 3]
    i_part = rng.integers(-level, level + 1, 256)
    q_part = rng.integers(-level, level + 1, 256)
    samples = list(zip(i_part.tolist(), q_part.tolist()))
    points = model.window(samples)
    if checks.broken and trial == 0:
        points[128] = (points[128][0] + 8000, points[128][1])

    bins = model.fft256(points)
    windowed = np.array([complex(*p) for p in model.window(samples)])
    reference = np.fft.fft(windowed) / 256
    got = np.array([complex(*b) for b in bins])
    peak = np.max(np.abs(windowed))
    bound = 8 * (math.sqrt(0.5) + TWIDDLE_ERROR * peak)
    error = np.max(np.abs(got - reference))
    checks.expect(error <= bound, f"level {level}: largest bin error {error:.2f} LSB, bound {bound:.2f}")

    direct = model.fft256_points(points)
    checks.expect(bins == [direct[model.bitrev8(k)] for k in range(256)],
                  "bank model equals the direct in-place transform")

    batch_re, batch_im = iqe_batch.fft256(np.array([[p[0] for p in points]]),
                                          np.array([[p[1] for p in points]]))
    checks.expect(bins == list(zip(batch_re[0].tolist(), batch_im[0].tolist())),
                  "batch datapath equals the bank model")

checks.finish()
