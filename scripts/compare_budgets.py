#!/usr/bin/env python3
# Partition inputs of two top-level layouts side by side

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--released", required=True)
parser.add_argument("--derivative", required=True)
arguments = parser.parse_args()

row = re.compile(r"^(\S+)\s+(\S+)\s+(\d+) pins\s+worst slack\s+(unconstrained|-?[\d.]+ ns)\s+longest wire\s+([\d.]+) um$")


def read(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            match = row.match(line.strip())
            if not match:
                sys.exit(f"budgets: unread line in {path}: {line.rstrip()}")
            inst, group, _, slack, wire = match.groups()
            table[(inst, group)] = (None if slack == "unconstrained" else float(slack.split()[0]), float(wire))
    if not table:
        sys.exit(f"budgets: no rows in {path}")
    return table


released = read(arguments.released)
derivative = read(arguments.derivative)
if set(released) != set(derivative):
    sys.exit("budgets: the two layouts list different partition pins")

# Print each pin group with both layouts' slack and wire, and count the groups whose wire grew
print(f"{'partition':11s} {'pins':16s} {'slack, rect':>12s} {'slack, L':>10s} {'wire, rect':>11s} {'wire, L':>9s}")
longer = 0
worst = None
for key in sorted(derivative):
    slack, wire = derivative[key]
    released_slack, released_wire = released[key]
    text = lambda value: "-" if value is None else f"{value:.3f}"
    mark = ""
    if wire > released_wire:
        longer += 1
        mark = "  longer"
    if slack is not None and (worst is None or slack < worst[0]):
        worst = (slack, key)
    print(f"{key[0]:11s} {key[1]:16s} {text(slack):>12s} {text(released_slack):>10s} {wire:11.1f} {released_wire:9.1f}{mark}")
print(f"budgets: {len(derivative)} pin groups, {longer} with a longer wire than in the L, worst slack "
      f"{worst[0]:.3f} ns at {worst[1][0]}/{worst[1][1]}")
