# Supply tap currents
import argparse
import csv
import os
import re
import sys

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
EDGE_UM = 0.01


def fail(text):
    print(f"taps: {text}")
    print("TAPS FAIL")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(prog="tap_currents.py")
    parser.add_argument("--def", dest="def_file", required=True, help="layout whose supply pins are the taps")
    parser.add_argument("--ir", required=True, help="folder of NET.current.csv files")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--bottom-least", type=float, required=True, help="least share of its rail for a bottom tap")
    parser.add_argument("--most", type=float, required=True, help="largest share of its rail for any tap")
    parser.add_argument("--out", help="table to write")
    return parser.parse_args()


def read_taps(def_file, nets):
    """Each supply pin's box in um, by net, and the die's lowest y."""
    with open(def_file) as stream:
        text = stream.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text)
    pins = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not units or not die or not pins:
        fail(f"{def_file} has no units, die area or pins")
    scale = float(units.group(1))
    die_low = min(int(y) for y in re.findall(r"\( -?\d+ (-?\d+) \)", die.group(1))) / scale
    taps = {net: [] for net in nets}
    for pin in re.split(r"\n\s*- ", pins.group(1))[1:]:
        net = re.search(r"\+ NET (\S+)", pin)
        if not net or net.group(1) not in taps:
            continue
        ports = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
                           r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) N", pin)
        if not ports:
            fail(f"a {net.group(1)} pin without an unrotated placed box in {def_file}")
        for layer, x0, y0, x1, y1, x, y in ports:
            box = [(int(x) + int(x0)) / scale, (int(y) + int(y0)) / scale,
                   (int(x) + int(x1)) / scale, (int(y) + int(y1)) / scale]
            taps[net.group(1)].append((layer, box))
    for net, boxes in taps.items():
        if not boxes:
            fail(f"no {net} pin in {def_file}")
    return taps, die_low


def inside(layer, x, y, tap):
    tap_layer, (x0, y0, x1, y1) = tap
    return (layer == tap_layer and x0 - EDGE_UM <= x <= x1 + EDGE_UM
            and y0 - EDGE_UM <= y <= y1 + EDGE_UM)


def tap_currents(path, taps):
    """Current leaving each tap's box through the branches that cross its edge, in amperes."""
    currents = [0.0] * len(taps)
    crossing = [0] * len(taps)
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        if next(rows, None) != HEADER:
            fail(f"{path} does not start with the expected header")
        for number, row in enumerate(rows, start=2):
            if len(row) != 7:
                fail(f"{path} line {number} has {len(row)} fields")
            try:
                first = (row[0], float(row[1]), float(row[2]))
                second = (row[3], float(row[4]), float(row[5]))
                current = float(row[6])
            except ValueError:
                fail(f"{path} line {number} is not numeric: {','.join(row)}")
            for index, tap in enumerate(taps):
                first_in = inside(*first, tap)
                second_in = inside(*second, tap)
                if first_in and not second_in:
                    currents[index] += current
                    crossing[index] += 1
                elif second_in and not first_in:
                    currents[index] -= current
                    crossing[index] += 1
    for index, count in enumerate(crossing):
        if count == 0:
            fail(f"no branch of {os.path.basename(path)} leaves the tap at {taps[index][1]}")
    return [abs(current) for current in currents]


def main():
    arguments = parse_arguments()
    taps, die_low = read_taps(arguments.def_file, arguments.nets)
    lines = [f"{'net':4} {'tap centre (um)':>22} {'edge':>7} {'mA':>8} {'share':>7}  verdict"]
    misses = []
    for net in arguments.nets:
        path = os.path.join(arguments.ir, f"{net}.current.csv")
        if not os.path.isfile(path):
            fail(f"no {path}")
        print(f"taps: reading {path}")
        currents = tap_currents(path, taps[net])
        total = sum(currents)
        if total <= 0:
            fail(f"{net} carries no current through its taps")
        for (layer, box), current in zip(taps[net], currents):
            share = current / total
            bottom = abs(box[1] - die_low) <= EDGE_UM
            faults = []
            if bottom and share < arguments.bottom_least:
                faults.append(f"under {arguments.bottom_least:.0%}")
            if share > arguments.most:
                faults.append(f"over {arguments.most:.0%}")
            centre = f"{(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f}"
            verdict = "; ".join(faults) if faults else "ok"
            lines.append(f"{net:4} {centre:>22} {'bottom' if bottom else 'other':>7} {1000 * current:8.2f} "
                         f"{share:7.1%}  {verdict}")
            if faults:
                misses.append(f"{net} tap at {centre}: {share:.1%}, {verdict}")
        lines.append(f"{net:4} {'total':>22} {'':>7} {1000 * total:8.2f}")
    for line in lines:
        print(f"taps: {line}")
    if arguments.out:
        with open(arguments.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    for miss in misses:
        print(f"taps: miss: {miss}")
    if misses:
        print("TAPS FAIL")
        sys.exit(1)
    print("TAPS PASS")


if __name__ == "__main__":
    main()
