# Sorgue-IQE channel datapath on frame batches
import numpy as np

from iqe_model import WIN, TWR, TWI, bitrev8

WINDOW = np.array([WIN[min(n, 256 - n)] for n in range(256)], dtype=np.int64)
TW_RE = np.array(TWR, dtype=np.int64)
TW_IM = np.array(TWI, dtype=np.int64)
BITREV = np.array([bitrev8(k) for k in range(256)])
MIRROR = np.array([128] + [256 - p for p in range(1, 128)])


def rnd(v, s):
    return (v + (1 << (s - 1))) >> s


def sat16(v):
    return np.clip(v, -32768, 32767)


def window(i_part, q_part):
    return rnd(i_part * WINDOW, 15), rnd(q_part * WINDOW, 15)


def fft256(re, im):
    """Transform frames of shape (F, 256); returns bins in natural order."""
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    frames = re.shape[0]
    for s in range(8):
        span = 1 << (7 - s)
        re = re.reshape(frames, -1, 2, span)
        im = im.reshape(frames, -1, 2, span)
        t = np.arange(span) << s
        wr, wi = TW_RE[t], TW_IM[t]
        ar, ai = re[:, :, 0, :], im[:, :, 0, :]
        br, bi = re[:, :, 1, :], im[:, :, 1, :]
        sum_re, sum_im = rnd(ar + br, 1), rnd(ai + bi, 1)
        dr, di = sat16(rnd(ar - br, 1)), sat16(rnd(ai - bi, 1))
        out_re = sat16(rnd(dr * wr - di * wi, 15))
        out_im = sat16(rnd(dr * wi + di * wr, 15))
        re = np.stack([sum_re, out_re], axis=2).reshape(frames, 256)
        im = np.stack([sum_im, out_im], axis=2).reshape(frames, 256)
    return re[:, BITREV], im[:, BITREV]


def pair_products(re, im):
    """Return the unscaled products of every pair, shape (F, 128, 4)."""
    ak, bk = re[:, :128], im[:, :128]
    am, bm = re[:, MIRROR], im[:, MIRROR]
    return np.stack([ak * ak + bk * bk, am * am + bm * bm,
                     ak * am - bk * bm, ak * bm + bk * am], axis=2)


def frame_products(i_part, q_part, n):
    re, im = fft256(*window(np.asarray(i_part, dtype=np.int64),
                            np.asarray(q_part, dtype=np.int64)))
    return rnd(pair_products(re, im), n - 1)


def accumulate_period(q):
    """Accumulate F frames of scaled products from a clear pass, without halving."""
    sums = np.zeros(q.shape[1:], dtype=np.int64)
    for frame in q:
        sums = np.clip(sums + frame, -(1 << 31), (1 << 31) - 1)
    return sums


def solver_pairs(sums, count):
    return [tuple(int(v) for v in entry) + (count,) for entry in sums]
