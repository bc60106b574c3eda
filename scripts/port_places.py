#!/usr/bin/env python3
# Port places of a released layout

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a place_pin command for every signal port of a DEF, at the "
                                                 "layer, centre and size that the DEF gives it.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and pins):
        sys.exit(f"ports: {args.def_file} has no UNITS or PINS section")
    scale = float(units.group(1))

    lines = [f"# Port places of {args.def_file}, written by scripts/port_places.py"]
    count = 0
    for block in re.split(r"^    - ", pins.group(1), flags=re.M)[1:]:
        name = block.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", block):
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        places = re.findall(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if len(shapes) != 1 or len(places) != 1 or places[0][2] != "N":
            sys.exit(f"ports: pin {name} has {len(shapes)} shapes and {len(places)} places, or is turned")
        layer, x1, y1, x2, y2 = shapes[0][0], *map(int, shapes[0][1:])
        x, y = map(int, places[0][:2])
        centre = ((x + (x1 + x2) / 2) / scale, (y + (y1 + y2) / 2) / scale)
        size = ((x2 - x1) / scale, (y2 - y1) / scale)
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{centre[0]:.3f} {centre[1]:.3f}}} "
                     f"-pin_size {{{size[0]:.3f} {size[1]:.3f}}}")
        count += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"ports: {count} port places from {args.def_file} into {args.out}")


if __name__ == "__main__":
    main()
