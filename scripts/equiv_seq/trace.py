#!/usr/bin/env python3
# Counterexample of an equivalence proof
import sys


def read_vcd(path):
    names = {}
    widths = {}
    scope = []
    step = None
    steps = {}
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
            elif words[0] == "$var" and scope[:1] == ["miter"] and scope[1:2] not in (["gold"], ["gate"], ["_witness_"]):
                name = ".".join(scope[1:] + [words[4]])
                names[words[3]] = name
                widths[name] = int(words[2])
            elif words[0][0] == "b" and len(words) == 2 and words[1] in names:
                values[names[words[1]]] = words[0][1:]
            elif words[0][0] in "01xz" and words[0][1:] in names:
                values[names[words[0][1:]]] = words[0][0]
            else:
                continue
            if "smt_step" in values:
                step = int(values["smt_step"], 2)
                steps[step] = dict(values)
    return [steps[number] for number in sorted(steps)], widths


def show(bits, width):
    if "x" in bits or "z" in bits:
        return bits
    return f"{int(bits, 2):0{(width + 3) // 4}x}" if width > 1 else bits


steps, widths = read_vcd(sys.argv[1])
inputs = sorted(name for name in widths if name.startswith("in_") and "." not in name)
narrow = [name for name in inputs if widths[name] == 1]

# List the one-bit inputs step by step
print("step " + " ".join(name[3:] for name in narrow))
for number, values in enumerate(steps):
    row = [values.get(name, "?").rjust(len(name) - 3) for name in narrow]
    print(f"{number:4} " + " ".join(row))

# Name each output or boxed pin that differs, at the first step where it does
for name in sorted(widths):
    if not name.startswith("gold_"):
        continue
    port = name[5:]
    for number, values in enumerate(steps):
        before, after = values.get(name), values.get("gate_" + port)
        if before is not None and before != after:
            width = widths[name]
            print(f"{port} differs from step {number}: frozen {show(before, width)}, working {show(after, width)}")
            break
