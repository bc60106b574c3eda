# Model self-test harness
import argparse
import os
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))


class Checks:
    def __init__(self, name):
        parser = argparse.ArgumentParser()
        parser.add_argument("--break", dest="broken", action="store_true",
                            help="perturb one input so that the check must fail")
        self.broken = parser.parse_args().broken
        self.name = name
        self.failures = 0
        self.count = 0
        print(f"{name}{' (perturbed input)' if self.broken else ''}")

    def expect(self, condition, label):
        self.count += 1
        if not condition:
            self.failures += 1
        print(f"  {'ok  ' if condition else 'FAIL'} {label}", flush=True)

    def finish(self):
        print(f"{self.name}: {self.count - self.failures} of {self.count} held")
        sys.exit(1 if self.failures or self.count == 0 else 0)
