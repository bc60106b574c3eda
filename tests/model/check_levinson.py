# Levinson recursion against a direct solve
import numpy as np

from harness import Checks
import iqe_model as model
from stimulus import Imbalance

checks = Checks("levinson")
rng = np.random.default_rng(21)


def random_system(occupied, smooth, one_sided=False):
    gain = [model.NO_ESTIMATE] * 128
    phase = [model.NO_ESTIMATE] * 128
    weights = [(0, 0)] * 128
    imbalance = Imbalance(rng.uniform(-0.05, 0.05), rng.uniform(-0.05, 0.05), (0, 1, 0),
                          (rng.uniform(-0.03, 0.03), 1.0, rng.uniform(-0.03, 0.03)))
    for k in occupied:
        if smooth:
            mu, nu = imbalance.response([-k / 256, k / 256])
            b = -nu[0] / np.conj(mu[1])
            gain[k], phase[k] = int(round(b.real * 32768)), int(round(b.imag * 32768))
        else:
            gain[k], phase[k] = (int(v) for v in rng.integers(-1500, 1500, 2))
        weights[k] = tuple(int(v) for v in rng.integers(0, 1 << 20, 2))
        if one_sided:
            weights[k] = (weights[k][0], weights[k][0] >> 10)
    R, G = model.normal_equations(occupied, gain, phase, weights)
    return model.normalize(R, G)


def toeplitz(r):
    return np.array([[complex(*r[i - j]) if i >= j else complex(*r[j - i]).conjugate()
                      for j in range(12)] for i in range(12)])


occupancies = {
    "wide": (list(range(2, 128)), False),
    "one-sided partial": (list(range(9, 72)), True),
    "one-sided, 12 pairs": (list(range(116, 128)), True),
    "two-sided, 12 pairs": (list(range(40, 52)), False),
    "12 pairs spread": (list(range(10, 120, 10)) + [125], False),
}
first = True
for label, (occupied, one_sided) in occupancies.items():
    for smooth in (True, False):
        worst = 0.0
        held = True
        for trial in range(8):
            sh, r, g = random_system(occupied, smooth, one_sided)
            matrix = toeplitz(r)
            exact = np.linalg.solve(matrix, np.array([complex(*v) for v in g])) * 2 ** 23
            if checks.broken and first:
                g[3] = (g[3][0] + 2000, g[3][1])
            first = False
            _, _, x = model.levinson(r, g)
            error = np.max(np.abs(np.array([complex(*v) for v in x]) - exact))
            # Allow 8 LSB plus half an LSB per unit of condition number
            bound = 8 + 0.5 * np.linalg.cond(matrix)
            held = held and error <= bound
            worst = max(worst, error / bound)
        kind = "smooth" if smooth else "random"
        checks.expect(held, f"{label}, {kind} targets: worst error {100 * worst:.1f} % of its bound")

checks.finish()
