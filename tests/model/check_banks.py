# Working-bank conflicts and pair order
import random

from harness import Checks
import iqe_model as model

checks = Checks("banks")
rng = random.Random(5)

if checks.broken:
    model.bank_of = lambda word: (word >> 6 & 1, word & 63)

samples = [(rng.randint(-9000, 9000), rng.randint(-9000, 9000)) for _ in range(256)]
points = model.window(samples)

# Record the accesses of one frame
banks = model.WorkingBanks()
try:
    reference = model.fft256(points, banks=banks)
    conflict = None
except AssertionError as error:
    reference, conflict = None, str(error)
checks.expect(conflict is None, f"no bank conflict in any stage ({conflict or 'none'})")

if reference is not None:
    checks.expect(len(banks.reads) == 8 * 64 and len(banks.writes) == 8 * 64,
                  "every stage reads and writes 64 word pairs")
    checks.expect(banks.reads == banks.writes, "every pair is written back to the addresses it was read from")
    for s in range(8):
        touched = [a for pair in banks.reads[64 * s:64 * (s + 1)] for a in pair]
        checks.expect(len(set(touched)) == 128, f"stage {s} touches each of the 128 words once")

    # Shuffle the pair order of every stage
    for trial in range(6):
        def shuffled(stage, pairs):
            pairs = list(pairs)
            rng.shuffle(pairs)
            return pairs
        checks.expect(model.fft256(points, order=shuffled) == reference,
                      f"random pair order {trial} gives the same bins")
    checks.expect(model.fft256(points, order=lambda s, p: list(reversed(p))) == reference,
                  "reversed pair order gives the same bins")

checks.finish()
