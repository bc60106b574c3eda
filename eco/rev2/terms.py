#!/usr/bin/env python3
# Proof of the select terms that revision 2 reuses
import argparse
import os
import re
import subprocess
import sys

# Nets of revision 1's netlist and the expression that each one must carry, over register outputs and ports
TERMS = [
    ("id_select", "_15507_", "start & ~req_write & (req_addr == 12'h000)"),
    ("status_select", "_15091_", "start & ~req_write & (req_addr == 12'h004)"),
    ("id_address", "_15183_", "req_addr == 12'h000"),
    ("link_waiting", "_00701_", "tap_valid & ~tap_ready"),
]

# Wrong expressions that the proof must reject
WRONG = [
    ("id_select ignoring req_addr[1]", "_15507_", "start & ~req_write & (req_addr[11:2] == 10'h000) & ~req_addr[0]"),
    ("link_waiting with tap_ready inverted", "_00701_", "tap_valid & tap_ready"),
]

# Register outputs and ports of the expressions, by their names in the netlist
SIGNALS = {
    "start": ("\\u_reg_if.start", 1),
    "req_write": ("\\u_reg_if.req_write", 1),
    "req_addr": ("\\u_reg_if.req_addr", 12),
    "tap_valid": ("\\u_tap_tx.tap_valid$_DFF_PP0_/Q", 1),
    "tap_ready": ("tap_ready", 1),
}

# Cells whose outputs end a cone
STOP = re.compile(r"sg13g2_(s?df|dlh|dll|tie|lgcp|slgcp)|^RM_|^iqe_channel$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "Z", "GCLK", "L_HI", "L_LO"}


def parse(path):
    text = open(path).read()
    instances = {}
    pattern = r"^\s*(sg13g2_\w+|RM_\w+|iqe_channel)\s+(\\\S+|\w+)\s*\((.*?)\);"
    for match in re.finditer(pattern, text, re.S | re.M):
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)):
            pins[pin.group(1)] = pin.group(2).strip()
        instances[match.group(2)] = (match.group(1), pins)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                drivers[net] = (name, pin)
    return instances, drivers


def escape(net):
    return net if re.fullmatch(r"[A-Za-z_]\w*", net) else (net if net.startswith("\\") else "\\" + net) + " "


def cone(instances, drivers, nets):
    cells = set()
    inputs = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        if net not in drivers:
            inputs.add(net)
            continue
        name, _ = drivers[net]
        cell, pins = instances[name]
        if STOP.search(cell):
            inputs.add(net)
            continue
        cells.add(name)
        stack.extend(net for pin, net in pins.items() if pin not in OUTPUTS and net)
    return cells, inputs


def signal_net(instances, name, width, bit):
    base, _ = SIGNALS[name]
    if "/" in base:
        instance, pin = base.split("/")
        return instances[instance][1][pin]
    return f"{base}[{bit}]" if width > 1 else base


def write_check(path, instances, drivers, terms):
    targets = [net for _, net, _ in terms]
    cells, inputs = cone(instances, drivers, targets)
    signal_nets = {}
    for name, (_, width) in SIGNALS.items():
        signal_nets[name] = [signal_net(instances, name, width, bit) for bit in range(width)]
    named = {net for nets in signal_nets.values() for net in nets}
    free = sorted(inputs - named)
    lines = ["module term_check ("]
    ports = [f"  input {escape(net)}" for net in sorted(named | set(free))]
    ports += [f"  output ok_{index}" for index in range(len(terms))]
    lines.append(",\n".join(ports))
    lines.append(");")
    for net in sorted({net for name in cells for net in instances[name][1].values()} - named - set(free)):
        if not net.startswith("1'b"):
            lines.append(f"  wire {escape(net)};")
    for name in sorted(cells):
        cell, pins = instances[name]
        connections = ", ".join(f".{pin}({escape(net)})" for pin, net in pins.items() if net)
        lines.append(f"  {cell} {escape(name)} ({connections});")
    for name, nets in signal_nets.items():
        width = len(nets)
        lines.append(f"  wire [{width - 1}:0] {name} = {{{', '.join(escape(net) for net in reversed(nets))}}};")
    for index, (_, net, expression) in enumerate(terms):
        lines.append(f"  assign ok_{index} = {escape(net)} == ({expression});")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")
    return len(cells), len(free)


def prove(folder, liberty, terms):
    script = [f"read_liberty -ignore_miss_func {liberty}", "read_verilog -sv term_check.v", "hierarchy -top term_check",
              "flatten", "opt_clean"]
    for index in range(len(terms)):
        script.append(f"tee -o proof_{index}.log sat -prove ok_{index} 1 -show-inputs")
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], cwd=folder, capture_output=True, text=True)
    verdicts = []
    for index in range(len(terms)):
        log = os.path.join(folder, f"proof_{index}.log")
        text = open(log).read() if os.path.exists(log) else ""
        if "SAT proof finished - no model found: SUCCESS!" in text:
            verdicts.append("PROVED")
        elif "SAT proof finished - model found: FAIL!" in text:
            verdicts.append("FAILED")
        else:
            verdicts.append("UNDECIDED")
    return verdicts, result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    instances, drivers = parse(args.netlist)
    print(f"terms: {len(instances)} instances read from {args.netlist}", flush=True)
    result = 0
    for label, terms, expected in (("terms", TERMS, "PROVED"), ("wrong", WRONG, "FAILED")):
        folder = os.path.join(args.out, label)
        os.makedirs(folder, exist_ok=True)
        missing = [net for _, net, _ in terms if net not in drivers]
        if missing:
            print(f"terms: nets missing from the netlist: {' '.join(missing)}")
            return 1
        cells, free = write_check(os.path.join(folder, "term_check.v"), instances, drivers, terms)
        print(f"terms: {label}: cones of {cells} cells with {free} other inputs", flush=True)
        verdicts, run = prove(folder, args.liberty, terms)
        for (name, net, expression), verdict in zip(terms, verdicts):
            mark = "" if verdict == expected else f"   (expected {expected})"
            print(f"terms: {name:34s} {net:10s} {verdict:9s} {expression}{mark}")
            if verdict != expected:
                result = 1
        if "UNDECIDED" in verdicts and run.stderr:
            print(run.stderr[-2000:])
    print("TERMS PASS" if result == 0 else "TERMS FAIL")
    return result


if __name__ == "__main__":
    sys.exit(main())
