#!/usr/bin/env python3
# Release aims of a top level

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--route-log", required=True)
parser.add_argument("--eco-log", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--overflow-aim", type=float, required=True)
parser.add_argument("--hold-aim", type=float, required=True)
parser.add_argument("--wire-aim-um", type=float, required=True)
arguments = parser.parse_args()


def last_match(path, pattern):
    found = None
    with open(path) as handle:
        for line in handle:
            match = re.search(pattern, line)
            if match:
                found = match
    if found is None:
        sys.exit(f"aims: no line matching '{pattern}' in {path}")
    return found


# Read the figures: the route stage's last global-routing overflow, the hold cells that the ECO kept, and the
# sign-off's wire length
overflow = int(last_match(arguments.route_log, r"GRT-9038\] Overflow: (\d+) tracks").group(1))
hold_cells = int(last_match(arguments.eco_log, r"^eco: \d+ hold cells, .* (\d+) kept").group(1))
with open(arguments.report) as handle:
    figures = json.load(handle).get("figures", {})
if "wire_length_um" not in figures:
    sys.exit(f"aims: no wire_length_um among the figures of {arguments.report}")
wire_length = float(figures["wire_length_um"])

# Report each beside its aim
rows = [
    ("route-stage overflow", overflow, arguments.overflow_aim, "tracks", overflow <= arguments.overflow_aim),
    ("top-level hold cells", hold_cells, arguments.hold_aim, "cells", hold_cells <= arguments.hold_aim),
    ("top-level wire length", wire_length / 1e6, arguments.wire_aim_um / 1e6, "m", wire_length < arguments.wire_aim_um),
]
for name, value, aim, unit, met in rows:
    print(f"aim: {name:22s} {value:12,.4g} {unit}  aim {aim:,.4g}  {'met' if met else 'missed'}")
print(f"aims: {sum(row[4] for row in rows)} of {len(rows)} met (reported, not bars)")
