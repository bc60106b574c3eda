# Sorgue-IQE test signals and receive imbalance
import numpy as np

FULL_SCALE = 32768.0


class Imbalance:
    """Receive IQ imbalance with a gain and phase error and a filter per branch.

    The I branch is filtered by i_filter, the Q branch by q_filter, scaled by
    1 + gain_error and rotated by phase (radians) against I, so that
    r = mu * z + nu * conj(z) with
    MU(f) = (HI(f) + g HQ(f) e^(-j phase)) / 2 and
    NU(f) = (HI(f) - g HQ(f) e^(+j phase)) / 2.
    """

    def __init__(self, gain_error=0.0, phase=0.0, i_filter=(1.0,), q_filter=(1.0,)):
        self.gain = 1.0 + gain_error
        self.phase = phase
        self.i_filter = np.asarray(i_filter, dtype=float)
        self.q_filter = np.asarray(q_filter, dtype=float)

    def describe(self):
        text = f"gain {100 * (self.gain - 1):+.1f} %, phase {np.degrees(self.phase):+.1f} deg"
        if len(self.i_filter) > 1 or len(self.q_filter) > 1:
            taps = lambda h: ", ".join(f"{v:g}" for v in h)
            text += f", I filter ({taps(self.i_filter)}), Q filter ({taps(self.q_filter)})"
        return text

    def branch_responses(self, f):
        f = np.asarray(f, dtype=float)
        def response(h):
            taps = np.arange(len(h))
            return np.exp(-2j * np.pi * np.outer(f, taps)) @ h
        return response(self.i_filter), response(self.q_filter)

    def response(self, f):
        hi, hq = self.branch_responses(f)
        mu = (hi + self.gain * hq * np.exp(-1j * self.phase)) / 2
        nu = (hi - self.gain * hq * np.exp(1j * self.phase)) / 2
        return mu, nu

    def apply_stream(self, z):
        zi, zq = z.real, z.imag
        ri = np.convolve(zi, self.i_filter)[:len(z)]
        rq_in = np.cos(self.phase) * zq - np.sin(self.phase) * zi
        rq = self.gain * np.convolve(rq_in, self.q_filter)[:len(z)]
        return ri + 1j * rq

    def apply_periodic(self, frame):
        size = len(frame)
        spectrum = np.fft.fft(frame)
        k = np.arange(size)
        mu, nu = self.response(np.where(k < size // 2, k, k - size) / size)
        image = np.conj(spectrum[(-k) % size])
        return np.fft.ifft(mu * spectrum + nu * image)


NO_IMBALANCE = Imbalance()


def signed_bins(size=256):
    k = np.arange(size)
    return np.where(k < size // 2, k, k - size)


def to_int16(z):
    i_part = np.round(z.real)
    q_part = np.round(z.imag)
    clipped = int(np.sum((i_part > 32767) | (i_part < -32768) | (q_part > 32767) | (q_part < -32768)))
    i_part = np.clip(i_part, -32768, 32767).astype(np.int64)
    q_part = np.clip(q_part, -32768, 32767).astype(np.int64)
    return i_part, q_part, clipped


def alternating_tones(first, last, spacing=3, first_side=1):
    """Bins first, first+spacing, ... up to last, alternating between +k and -k."""
    bins = []
    side = first_side
    for k in range(first, last + 1, spacing):
        bins.append(k if side > 0 else 256 - k)
        side = -side
    return bins


def tone_frame(bins, amplitude, rng, amplitude_spread_db=0.0):
    n = np.arange(256)
    frame = np.zeros(256, dtype=complex)
    for k in bins:
        level = amplitude * 10 ** (rng.uniform(-1, 1) * amplitude_spread_db / 20)
        frame += level * np.exp(1j * (2 * np.pi * k * n / 256 + rng.uniform(0, 2 * np.pi)))
    return frame


def shaped_noise(samples, band, rms, rng):
    """Complex Gaussian noise whose spectrum is flat over band(f) and zero elsewhere."""
    size = 1 << int(np.ceil(np.log2(samples)))
    white = rng.normal(size=size) + 1j * rng.normal(size=size)
    f = np.fft.fftfreq(size)
    spectrum = np.fft.fft(white) * band(f)
    z = np.fft.ifft(spectrum)[:samples]
    return z * (rms / np.sqrt(np.mean(np.abs(z) ** 2)))
