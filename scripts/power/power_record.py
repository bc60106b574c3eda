#!/usr/bin/env python3
"""Power of one level by group and unit, from a sign-off run's power folder."""

import argparse
import collections
import json
import re
import sys

CELL_PATTERN = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN_PATTERN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Q", "X", "Y", "GCLK", "Z", "Q_N"}

# Units of each level, by the first part of an instance name
CHANNEL_UNITS = [
    ("u_capture", "capture"),
    ("u_window", "window"),
    ("u_frame_seq", "FFT sequencer (frame_seq)"),
    ("u_fft_agu", "FFT address generator (fft_agu)"),
    ("u_butterfly", "butterfly"),
    ("u_mult_datapath", "four multipliers (mult_datapath)"),
    ("g_bank", "working-frame memories (bank0, bank1)"),
    ("u_accumulate", "accumulators (accumulate)"),
    ("accum_mem", "accumulator memory"),
    ("capture_mem", "capture memory"),
    ("u_stat_port", "statistics port (stat_port)"),
]
TOP_UNITS = [
    ("u_stat_reader", "statistics reader (stat_reader)"),
    ("u_solver", "solver, estimates and fit (solver)"),
    ("u_est_mem", "estimate memory (est_mem)"),
    ("u_tap_mem", "tap memory (tap_mem)"),
    ("u_tap_tx", "tap link (tap_tx)"),
    ("u_reg_if", "register port (reg_if)"),
    ("u_link0", "channel links (link0 to link3)"),
    ("u_link1", "channel links (link0 to link3)"),
    ("u_link2", "channel links (link0 to link3)"),
    ("u_link3", "channel links (link0 to link3)"),
]


def read_netlist(path):
    cells = {}
    for match in CELL_PATTERN.finditer(open(path).read()):
        master, name, body = match.groups()
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in PIN_PATTERN.findall(body)}
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        sys.exit(f"power record: no cells read from {path}")
    return cells


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power record: unexpected header in {path}: {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power record: unparsed line in {path}: {line!r}")
            power[fields[0]] = (fields[1], *map(float, fields[2:]))
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit(f"power record: no activity read from {path}")
    return activity


def is_register(master):
    return master.startswith(("sg13g2_sdfrbp", "sg13g2_dfrbp", "sg13g2_dllrq"))


def is_clock_cell(name, master):
    return name.startswith(("clkbuf", "clkload")) or "slgcp" in master


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["channel", "top"])
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--power", required=True, help="sign-off power folder (instances.tsv)")
    parser.add_argument("--activity", required=True, help="sign-off activity file (activity.tcl)")
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--clock-mhz", type=float, default=137.5)
    parser.add_argument("--out", required=True, help="output text file")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    power = read_power(f"{args.power}/instances.tsv")
    activity = read_activity(args.activity)
    report = json.load(open(args.report))
    figures = report["figures"]
    units = dict(CHANNEL_UNITS if args.level == "channel" else TOP_UNITS)

    missing = [name for name in cells if name not in power]
    if len(missing) > 0.01 * len(cells):
        sys.exit(f"power record: {len(missing)} netlist cells have no power, such as {missing[0]}")

    # Trace nets to their loads and drivers
    loads = collections.defaultdict(list)
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT")):
                driver[net] = name
            else:
                loads[net].append(name)

    def unit_of(name):
        head = re.sub(r"\[\d+\]", "", name.split(".")[0]) if "." in name else None
        if head in units:
            return units[head]
        if name.startswith("hold") and not is_register(cells[name][0]):
            return "hold cells"
        if name.startswith("spare"):
            return "spare cells"
        if head and head.endswith("reset") or (head or "").endswith("reset_sync"):
            return "reset synchronizers"
        if head is not None:
            return f"other ({head})"
        if is_register(cells[name][0]) and args.level == "channel":
            return "port register slice"
        return None

    # Assign each unnamed cell to the units whose registers it feeds
    sys.setrecursionlimit(100000)
    reached = {}

    def feeds(name, depth=0):
        if name in reached:
            return reached[name]
        reached[name] = collections.Counter()
        found = collections.Counter()
        master, pins = cells[name]
        for pin, net in pins.items():
            if not (pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT"))):
                continue
            for load in loads.get(net, []):
                load_master = cells[load][0]
                load_unit = unit_of(load)
                load_pins = [p for p, n in cells[load][1].items() if n == net]
                if is_register(load_master) and set(load_pins) <= {"SCE", "SCD"}:
                    found["scan and test logic"] += 1
                elif is_register(load_master) or load_master.startswith("RM_") or "slgcp" in load_master:
                    found[load_unit or "level registers"] += 1
                elif load_unit and load_unit != "hold cells" and not load.startswith("spare"):
                    found[load_unit] += 1
                elif depth < 80:
                    found.update(feeds(load, depth + 1))
        reached[name] = found
        return found

    by_unit = collections.defaultdict(lambda: collections.Counter())
    by_group = collections.Counter()
    registers = collections.Counter()
    for name, (master, internal, switching, leakage, total) in power.items():
        if name not in cells:
            continue
        if master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tielo", "sg13g2_tiehi")) and total == 0:
            continue
        if is_clock_cell(name, master):
            group = "clock network"
            unit = "clock tree and gates"
        elif master.startswith("RM_"):
            group = "memory macros"
            unit = unit_of(name) or "other"
        elif is_register(master):
            group = "registers"
            unit = unit_of(name) or "level registers"
            registers[unit] += 1
        else:
            group = "logic"
            unit = unit_of(name)
            if unit is None or unit.startswith("other"):
                fed = feeds(name)
                count = sum(fed.values())
                if count == 0:
                    unit = "unloaded logic (scan outputs, ties)"
                else:
                    for fed_unit, weight in fed.items():
                        by_unit[fed_unit][group] += total * weight / count
                        by_unit[fed_unit]["internal"] += internal * weight / count
                        by_unit[fed_unit]["switching"] += switching * weight / count
                    by_group[group] += total
                    continue
        by_unit[unit][group] += total
        by_unit[unit]["internal"] += internal
        by_unit[unit]["switching"] += switching
        by_group[group] += total

    # Clock network parts
    tree = collections.Counter()
    gates = []
    for name, (master, pins) in cells.items():
        if name not in power:
            continue
        if name.startswith(("clkbuf", "clkload")):
            tree[master] += power[name][4]
        elif "slgcp" in master:
            enable = activity.get(f"{name}.GATE", (0.0, float("nan")))[1]
            gated = 0
            queue = [pins.get("GCLK")]
            seen = set()
            while queue:
                net = queue.pop()
                if net in seen or net is None:
                    continue
                seen.add(net)
                for load in loads.get(net, []):
                    load_master = cells[load][0]
                    if is_register(load_master):
                        gated += 1
                    elif load.startswith(("clkbuf", "clkload")):
                        queue.append(cells[load][1].get("X"))
            gates.append((name, gated, enable, power[name][4]))

    # Register clock pins, by the internal power of registers clocked in every cycle whose data do not move
    full_rate = 2 * args.clock_mhz * 1e6
    quiet = []
    for name, (master, pins) in cells.items():
        if is_register(master) and name in power:
            data = activity.get(f"{name}.Q", (None, None))[0]
            clock = activity.get(f"{name}.CLK", (None, None))[0]
            if data is not None and clock and clock > 0.99 * full_rate and data < 1e-3 * clock:
                quiet.append(power[name][1])
    clock_pin_uw = sorted(quiet)[len(quiet) // 2] * 1e6 if quiet else float("nan")

    total = sum(v[4] for v in power.values())
    with open(args.out, "w") as out:
        def write(text=""):
            out.write(text + "\n")
            print(text)

        window_us = (figures["bench_peak_end_ns"] - figures["bench_peak_start_ns"]) / 1000
        write(f"level {report['top']}, sign-off verdict {report['verdict']}")
        write(f"window {figures['bench_peak_start_ns'] / 1000:.3f} to {figures['bench_peak_end_ns'] / 1000:.3f} us "
              f"({window_us:.1f} us), workload energy {figures['workload_energy_nj']:.0f} nJ")
        write(f"power_mw {figures['power_mw']:.3f} (instances sum {total * 1e3:.3f}): clock {figures['clock_power_mw']:.3f}, "
              f"sequential {figures['sequential_power_mw']:.3f}, combinational {figures['combinational_power_mw']:.3f}, "
              f"macro {figures['macro_power_mw']:.3f}; internal {figures['internal_power_mw']:.3f}, "
              f"switching {figures['switching_power_mw']:.3f}, leakage {figures['leakage_power_mw']:.4f}")
        write()
        write("By unit (mW; logic assigned to the units whose registers it feeds)")
        write(f"{'unit':44s} {'registers':>9s} {'flops':>6s} {'logic':>7s} {'macros':>7s} {'clock':>7s} {'total':>7s}")
        rows = sorted(by_unit.items(), key=lambda item: -sum(item[1][g] for g in ("registers", "logic", "memory macros", "clock network")))
        for unit, parts in rows:
            unit_total = sum(parts[g] for g in ("registers", "logic", "memory macros", "clock network"))
            write(f"{unit:44s} {parts['registers'] * 1e3:9.3f} {registers[unit]:6d} {parts['logic'] * 1e3:7.3f} "
                  f"{parts['memory macros'] * 1e3:7.3f} {parts['clock network'] * 1e3:7.3f} {unit_total * 1e3:7.3f}")
        write()
        write("Clock network")
        for master, value in sorted(tree.items()):
            count = sum(1 for n, (m, p) in cells.items() if m == master and n.startswith(("clkbuf", "clkload")))
            write(f"  tree {master:20s} {count:5d} cells {value * 1e3:7.3f} mW")
        free = sum(1 for n, (m, p) in cells.items() if is_register(m)) - sum(g[1] for g in gates)
        write(f"  register clock pins: about {clock_pin_uw:.2f} uW a register clocked every cycle "
              f"(median internal power of {len(quiet)} such registers whose data do not move); "
              f"{free} registers behind no gate, about {free * clock_pin_uw / 1e3:.2f} mW")
        write(f"  {'clock gate':58s} {'registers':>9s} {'enable':>7s} {'mW':>7s}")
        for name, gated, enable, value in sorted(gates):
            write(f"  {name:58s} {gated:9d} {enable:7.4f} {value * 1e3:7.4f}")


if __name__ == "__main__":
    main()
