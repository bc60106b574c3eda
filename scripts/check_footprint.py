#!/usr/bin/env python3
# Drop-in footprint check

import argparse
import os
import re
import sys


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    outline = re.search(r"^DIEAREA (.*) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and outline and pins):
        sys.exit(f"footprint: {path} has no UNITS, DIEAREA or PINS section")

    # Split the pins into one entry each, in the order of the file
    entries = []
    for block in re.split(r"^    - ", pins.group(1), flags=re.M)[1:]:
        name = block.split()[0]
        shapes = re.findall(r"\+ (?:LAYER|POLYGON) (.*?)\n", block)
        places = re.findall(r"\+ (?:FIXED|PLACED|COVER) (\( -?\d+ -?\d+ \) \w+)", block)
        header = re.search(r"\+ NET (\S+)(?: \+ SPECIAL)? \+ DIRECTION (\w+)(?: \+ USE (\w+))?", block)
        if not header or not shapes or len(shapes) != len(places):
            sys.exit(f"footprint: {path}: pin {name} could not be read")
        entries.append((name, header.groups(), list(zip(shapes, places))))

    # The partitions' slots and orientations
    slots = dict(re.findall(r"^    - (u_channel\d+) iqe_channel \+ (?:FIXED|PLACED) (\( -?\d+ -?\d+ \) \w+)", text, re.M))
    if not slots:
        sys.exit(f"footprint: {path} places no partition")
    return {"units": units.group(1), "outline": outline.group(1), "pins": entries, "slots": slots}


def shift(point_orient, dx, dy):
    match = re.match(r"\( (-?\d+) (-?\d+) \) (\w+)", point_orient)
    x, y, orient = int(match.group(1)), int(match.group(2)), match.group(3)
    return f"( {x + dx} {y + dy} ) {orient}"


def perturb(layout, what):
    # Make one deliberate change, which the check must find
    if what == "port":
        index = next(i for i, entry in enumerate(layout["pins"]) if entry[1][2] not in ("POWER", "GROUND"))
        name, header, shapes = layout["pins"][index]
        layout["pins"][index] = (name, header, [(shapes[0][0], shift(shapes[0][1], 480, 0))] + shapes[1:])
    elif what == "tap":
        index = next(i for i, entry in enumerate(layout["pins"]) if entry[1][2] in ("POWER", "GROUND"))
        name, header, shapes = layout["pins"][index]
        layout["pins"][index] = (name, header, [(shapes[0][0], shift(shapes[0][1], 0, 2000))] + shapes[1:])
    elif what == "order":
        layout["pins"][0], layout["pins"][1] = layout["pins"][1], layout["pins"][0]
    elif what == "outline":
        layout["outline"] = layout["outline"].replace("( 0 0 )", "( 0 -10 )", 1)
    elif what == "slot":
        name = sorted(layout["slots"])[0]
        layout["slots"][name] = shift(layout["slots"][name], 960, 0)
    else:
        sys.exit(f"footprint: no perturbation {what}")


def main():
    parser = argparse.ArgumentParser(description="Compare a layout's outline, ports, supply taps, pin order and "
                                                 "partition slots with a reference layout's.")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--perturb", choices=["port", "tap", "order", "outline", "slot"])
    args = parser.parse_args()

    if os.path.samefile(args.reference, args.layout):
        sys.exit(f"footprint: the reference and the layout are the same file, {args.layout}")
    reference = read_def(args.reference)
    layout = read_def(args.layout)
    if args.perturb:
        perturb(layout, args.perturb)
        print(f"footprint: {args.perturb} of the layout changed on purpose")

    faults = []
    if reference["units"] != layout["units"]:
        faults.append(f"units {layout['units']} against {reference['units']}")
    if reference["outline"] != layout["outline"]:
        faults.append(f"outline {layout['outline']} against {reference['outline']}")

    reference_names = [entry[0] for entry in reference["pins"]]
    layout_names = [entry[0] for entry in layout["pins"]]
    if reference_names != layout_names:
        first = next((i for i, pair in enumerate(zip(reference_names, layout_names)) if pair[0] != pair[1]),
                     min(len(reference_names), len(layout_names)))
        faults.append(f"pin order differs from pin {first} on ({len(layout_names)} pins against {len(reference_names)})")
    reference_pins = {entry[0]: entry for entry in reference["pins"]}
    moved = 0
    taps = 0
    for name, header, shapes in layout["pins"]:
        if name not in reference_pins:
            faults.append(f"pin {name} is not in the reference")
            continue
        if header[2] in ("POWER", "GROUND"):
            taps += len(shapes)
        if (header, shapes) != reference_pins[name][1:]:
            moved += 1
            if moved <= 5:
                faults.append(f"pin {name} differs: {shapes[:2]} against {reference_pins[name][2][:2]}")
    if moved > 5:
        faults.append(f"{moved} pins differ in all")

    for name, place in sorted(reference["slots"].items()):
        if layout["slots"].get(name) != place:
            faults.append(f"partition {name} at {layout['slots'].get(name)} against {place}")
    for name in sorted(set(layout["slots"]) - set(reference["slots"])):
        faults.append(f"partition {name} is not in the reference")

    print(f"footprint: {len(layout['pins'])} pins with {taps} supply tap shapes, "
          f"{len(layout['slots'])} partition slots and the outline compared with {args.reference}")
    for fault in faults:
        print(f"footprint: FAULT {fault}")
    if faults:
        print(f"footprint: FAILED, {len(faults)} faults")
        return 1
    print("footprint: passed, the layout is a drop-in for the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
