# Channel arithmetic in numpy

import math

import numpy as np


def round_half_away(value):
    # The only exact tie in the tables is WIN[64] = 32767 / 2
    magnitude = abs(value)
    if abs(magnitude - math.floor(magnitude) - 0.5) < 1e-9:
        rounded = math.floor(magnitude) + 1
    else:
        rounded = round(magnitude)
    return int(math.copysign(rounded, value))


WIN = np.array([round_half_away(32767 * 0.5 * (1 - math.cos(2 * math.pi * m / 256))) for m in range(129)], dtype=np.int64)
TWR = np.array([round_half_away(32767 * math.cos(2 * math.pi * t / 256)) for t in range(128)], dtype=np.int64)
TWI = np.array([-round_half_away(32767 * math.sin(2 * math.pi * t / 256)) for t in range(128)], dtype=np.int64)


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def bitrev8(k):
    return int(f"{k:08b}"[::-1], 2)


def window(frame):
    n = np.arange(256)
    weight = WIN[np.minimum(n, 256 - n)]
    return rnd(frame.real.astype(np.int64) * weight, 15), rnd(frame.imag.astype(np.int64) * weight, 15)


def fft_points(real, imag):
    """In-place DIF transform, returns the points in bit-reversed order."""
    xr = np.array(real, dtype=np.int64)
    xi = np.array(imag, dtype=np.int64)
    for stage in range(8):
        c = 7 - stage
        span = 1 << c
        for i in range(256):
            if i & span:
                continue
            j = i + span
            t = (i % span) << stage
            ar, ai, br, bi = xr[i], xi[i], xr[j], xi[j]
            xr[i] = rnd(ar + br, 1)
            xi[i] = rnd(ai + bi, 1)
            dr = sat(rnd(ar - br, 1), 16)
            di = sat(rnd(ai - bi, 1), 16)
            xr[j] = sat(rnd(dr * TWR[t] - di * TWI[t], 15), 16)
            xi[j] = sat(rnd(dr * TWI[t] + di * TWR[t], 15), 16)
    return xr, xi


def bins(points_re, points_im):
    order = [bitrev8(k) for k in range(256)]
    return points_re[order], points_im[order]


def pair_products(bin_re, bin_im, n):
    out = []
    for p in range(128):
        k = p
        m = 128 if p == 0 else 256 - p
        ak, bk, am, bm = int(bin_re[k]), int(bin_im[k]), int(bin_re[m]), int(bin_im[m])
        values = (ak * ak + bk * bk, am * am + bm * bm, ak * am - bk * bm, ak * bm + bk * am)
        out.append([rnd(v, n - 1) for v in values])
    return out


def frame_products(frame, n):
    real, imag = window(frame)
    points_re, points_im = fft_points(real, imag)
    bin_re, bin_im = bins(points_re, points_im)
    return pair_products(bin_re, bin_im, n)


class Accumulator:
    """Sums, count and period of one channel, pass by pass."""

    def __init__(self):
        self.sums = [[0, 0, 0, 0] for _ in range(128)]
        self.count = 0
        self.n = 4
        self.restart = True
        self.kinds = []

    def add_frame(self, frame, period):
        if self.restart:
            kind = "clear"
            self.n = min(10, max(2, period))
            self.restart = False
        elif self.count == 2 << self.n:
            kind = "halve"
        else:
            kind = "add"
        products = frame_products(frame, self.n)
        for p in range(128):
            for item in range(4):
                total = self.sums[p][item]
                q = products[p][item]
                if kind == "clear":
                    value = q
                elif kind == "halve":
                    value = rnd(total, 1) + q
                else:
                    value = total + q
                self.sums[p][item] = int(sat(value, 32))
        if kind == "clear":
            self.count = 1
        elif kind == "halve":
            self.count = (1 << self.n) + 1
        else:
            self.count += 1
        self.kinds.append(kind)
        return kind
