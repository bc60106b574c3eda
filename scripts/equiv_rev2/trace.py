#!/usr/bin/env python3
# Counterexample of the revision 2 proof
import sys


def read_vcd(path):
    names = {}
    widths = {}
    scope = []
    steps = []
    values = {}
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and words[-2] == "smt_step":
                names[words[3]] = "smt_step"
            elif words[0] == "$var" and scope[:1] == ["miter"] and len(scope) == 1:
                names[words[3]] = words[4]
                widths[words[4]] = int(words[2])
            elif words[0][0] == "b" and len(words) == 2 and words[1] in names:
                values[names[words[1]]] = words[0][1:].rjust(widths.get(names[words[1]], 1), "0")
            elif words[0][0] in "01xz" and words[0][1:] in names:
                values[names[words[0][1:]]] = words[0][0]
            else:
                continue
            if "smt_step" in values:
                step = int(values["smt_step"], 2)
                while len(steps) <= step:
                    steps.append({})
                steps[step] = dict(values)
    return steps, widths


def show(bits, width):
    if "x" in bits or "z" in bits:
        return bits
    return f"{int(bits, 2):0{(width + 3) // 4}x}" if width > 1 else bits


steps, widths = read_vcd(sys.argv[1])
inputs = sorted(name for name in widths if name.startswith("in_") and "." not in name and widths[name] <= 12)

# List the narrow inputs step by step
print("step " + " ".join(name[3:] for name in inputs))
for number, values in enumerate(steps):
    row = [show(values.get(name, "?"), widths[name]).rjust(len(name) - 3) for name in inputs]
    print(f"{number:4} " + " ".join(row))

# Name each output or boxed pin that differs, and its bits, at the first step where it does
for name in sorted(widths):
    if not name.startswith("gold_"):
        continue
    port = name[5:]
    width = widths[name]
    for number, values in enumerate(steps):
        before, after = values.get(name), values.get("gate_" + port)
        if before is None or after is None or before == after:
            continue
        where = f"from step {number}: revision 1 {show(before, width)}, revision 2 {show(after, width)}"
        if width == 1:
            print(f"{port} differs {where}")
        else:
            bits = [str(width - 1 - index) for index in range(width) if before[index] != after[index]]
            if len(bits) == 1:
                print(f"{port} bit {bits[0]} differs {where}")
            else:
                print(f"{port} bits {' '.join(bits)} differ {where}")
        break
