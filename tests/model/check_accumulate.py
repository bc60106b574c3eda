# Accumulate passes and integer operators
import random
from fractions import Fraction
import math

from harness import Checks
import iqe_model as model

checks = Checks("accumulate")
rng = random.Random(3)
TOP = (1 << 31) - 1

# Compare the operators with their definitions on exact fractions
ok = True
for _ in range(20000):
    v = rng.randint(-(1 << 40), 1 << 40)
    s = rng.randint(1, 20)
    ok &= model.rnd(v, s) == math.floor(Fraction(v, 1 << s) + Fraction(1, 2))
    d = rng.randint(1, 1 << 24)
    exact = Fraction(abs(v), d)
    away = math.floor(exact + Fraction(1, 2))
    ok &= model.div(v, d) == (away if v >= 0 else -away)
checks.expect(ok, "rnd and div match their definitions on 20,000 random operands")
checks.expect(model.rnd(-3, 1) == (-3 >> 1) + 1 and model.rnd(5, 1) == (5 >> 1) + 1,
              "rnd(S, 1) equals (S >> 1) + S[0]")
checks.expect(model.sat(1 << 40, 32) == TOP and model.sat(-(1 << 40), 32) == -TOP - 1,
              "sat clamps to the 32-bit range")
checks.expect(model.satsym(-5000, 12) == -2047 and model.satsym(5000, 12) == 2047,
              "satsym never gives -2048")

# Build sums that exercise each pass, one entry per case
q = [(5, 7, -3, 4), (1 << 30, 1 << 30, -(1 << 30), 3), (1, 0, -1, 0), (0, 0, 0, 0)]
start = [(9, 2 ** 31 - 10, -(2 ** 31) + 5, -7), (TOP, TOP, -TOP - 1, 0), (3, 1, -3, -1), (0, 0, 0, 0)]
if checks.broken:
    start[2] = (4, 1, -3, -1)

sums, count = model.accumulate(start, 7, q, "clear")
checks.expect(sums == q and count == 1, "clear writes q and sets the count to 1")

sums, count = model.accumulate(start, 7, q, "add")
expected = [(14, 2 ** 31 - 3, -(2 ** 31) + 2, -3), (TOP, TOP, -(2 ** 31), 3), (4, 1, -4, -1),
            (0, 0, 0, 0)]
checks.expect(sums == expected and count == 8, "add saturates at both ends and counts up")

sums, count = model.accumulate(start, 16, q, "halve")
expected = [(10, 2 ** 30 + 2, -(2 ** 30), 1), (TOP, TOP, -(2 ** 31), 3), (3, 1, -2, 0),
            (0, 0, 0, 0)]
checks.expect(sums == expected and count == 9, "halve rounds, adds, saturates and sets 2^n + 1")

# Follow the count through two periods
n = 3
count, kinds = 0, []
for frame in range(40):
    kind = model.pass_kind(count, n, frame == 0)
    kinds.append(kind)
    count = 1 if kind == "clear" else (count // 2 + 1 if kind == "halve" else count + 1)
halves = [i for i, k in enumerate(kinds) if k == "halve"]
checks.expect(halves[:3] == [16, 24, 32], f"halve passes fall at frames {halves[:3]} for n = 3")

checks.finish()
