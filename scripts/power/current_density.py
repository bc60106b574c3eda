# Supply current density against the technology LEF
import argparse
import csv
import glob
import os
import re
import sys

import odb

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TILE_UM = 20.0


def fail(text):
    print(f"current: {text}")
    print("CURRENT FAIL")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(prog="current_density.py")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--ir", required=True, help="folder of NET.current.csv files")
    parser.add_argument("--scale", type=float, required=True, help="factor on every current")
    parser.add_argument("--limit", type=float, required=True, help="largest allowed share of the LEF limit")
    parser.add_argument("--worst", type=int, default=20, help="items over the limit to list")
    return parser.parse_args()


def read_densities(tech_lef):
    """DCCURRENTDENSITY AVERAGE of each layer, in mA per um of width or per cut."""
    densities = {}
    layer = None
    with open(tech_lef) as stream:
        for line in stream:
            words = line.split()
            if re.match(r"LAYER\s+\S+\s*$", line):
                layer = words[1]
            elif re.match(r"END\s+\S+\s*$", line):
                layer = None
            elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                if len(words) < 4 or words[3] != ";":
                    fail(f"DCCURRENTDENSITY of {layer} is not a single value: {line.strip()}")
                densities[layer] = float(words[2])
    return densities


class Index:
    """Boxes in square tiles, for the lookup of a point."""

    def __init__(self, tile):
        self.tile = tile
        self.tiles = {}

    def add(self, box, item):
        x0, y0, x1, y1 = box
        for i in range(int(x0 // self.tile), int(x1 // self.tile) + 1):
            for j in range(int(y0 // self.tile), int(y1 // self.tile) + 1):
                self.tiles.setdefault((i, j), []).append((box, item))

    def at(self, x, y):
        for box, item in self.tiles.get((int(x // self.tile), int(y // self.tile)), []):
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                yield box, item


def read_layout(arguments):
    database = odb.dbDatabase.create()
    for lef in arguments.lef:
        if not os.path.isfile(lef):
            fail(f"no LEF {lef}")
        odb.read_lef(database, lef)
    if not os.path.isfile(arguments.def_file):
        fail(f"no DEF {arguments.def_file}")
    chip = odb.read_def(database.getTech(), arguments.def_file)
    if chip is None:
        fail(f"cannot read {arguments.def_file}")
    return database, chip.getBlock()


def collect_conductors(database, block):
    """Wires and pins of each supply net by layer, and its vias by their two metal layers."""
    units = block.getDbUnitsPerMicron()
    tile = TILE_UM * units
    wires, vias = {}, {}

    def wire_index(net, layer):
        return wires.setdefault(net, {}).setdefault(layer, Index(tile))

    def name_of_via(box):
        via = box.getBlockVia() or box.getTechVia()
        return via.getName()

    def cut_count(box):
        via = box.getBlockVia()
        if via is not None:
            if via.hasParams():
                parameters = via.getViaParams()
                return (parameters.getBottomLayer().getName(), parameters.getTopLayer().getName(),
                        parameters.getCutLayer().getName(), parameters.getNumCutRows() * parameters.getNumCutCols())
            shapes = via.getBoxes()
        else:
            via = box.getTechVia()
            shapes = via.getBoxes()
        cuts = [shape for shape in shapes if shape.getTechLayer().getType() == "CUT"]
        if not cuts:
            fail(f"via {via.getName()} has no cut")
        return via.getBottomLayer().getName(), via.getTopLayer().getName(), cuts[0].getTechLayer().getName(), len(cuts)

    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        name = net.getName()
        for swire in net.getSWires():
            for box in swire.getWires():
                bounds = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if box.isVia():
                    bottom, top, cut, count = cut_count(box)
                    index = vias.setdefault(name, {}).setdefault((bottom, top), Index(tile))
                    index.add(bounds, {"cut": cut, "cuts": count, "name": name_of_via(box), "box": bounds})
                else:
                    wire_index(name, box.getTechLayer().getName()).add(bounds, "wire")
        for port in net.getBTerms():
            for pin in port.getBPins():
                for box in pin.getBoxes():
                    wire_index(name, box.getTechLayer().getName()).add(
                        (box.xMin(), box.yMin(), box.xMax(), box.yMax()), "pin")
        for terminal in net.getITerms():
            instance = terminal.getInst()
            if not instance.getMaster().isBlock():
                continue
            transform = instance.getTransform()
            for mpin in terminal.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer() is None or box.getTechLayer().getType() != "ROUTING":
                        continue
                    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                    for corner in corners:
                        transform.apply(corner)
                    xs = [corner.x() for corner in corners]
                    ys = [corner.y() for corner in corners]
                    wire_index(name, box.getTechLayer().getName()).add((min(xs), min(ys), max(xs), max(ys)), "macro pin")
    return units, wires, vias


def main():
    arguments = parse_arguments()
    densities = read_densities(arguments.lef[0])
    if not densities:
        fail(f"no DCCURRENTDENSITY in {arguments.lef[0]}")
    print("current: limits from the technology LEF, mA per um of width or per cut: "
          + ", ".join(f"{layer} {value:g}" for layer, value in densities.items()))

    database, block = read_layout(arguments)
    units, wires, vias = collect_conductors(database, block)
    print(f"current: supply nets in {arguments.def_file}: {', '.join(sorted(wires))}")

    files = sorted(glob.glob(os.path.join(arguments.ir, "*.current.csv")))
    if not files:
        fail(f"no NET.current.csv in {arguments.ir}")

    # Judge every row of every net: wires by their width, vias by their cuts
    loads = {}
    problems = []
    rows_read = 0
    for path in files:
        net = os.path.basename(path)[:-len(".current.csv")]
        if net not in wires:
            fail(f"{path}: {net} is no supply net of the layout")
        via_load = {}
        count = 0
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            header = [word.strip() for word in next(reader, [])]
            if header[:len(HEADER)] != HEADER:
                fail(f"{path}: header {header} is not {HEADER}")
            for number, row in enumerate(reader, start=2):
                if not row:
                    continue
                try:
                    layer0, layer1 = row[0].strip(), row[3].strip()
                    x0, y0, x1, y1 = (float(row[i]) * units for i in (1, 2, 4, 5))
                    milliamperes = 1e3 * abs(float(row[6])) * arguments.scale
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: unparsed row {row}")
                count += 1
                where = f"({x0 / units:.2f}, {y0 / units:.2f})"

                # Wire segment: the widest shape of the net that holds it whole
                if layer0 == layer1:
                    if layer0 not in densities:
                        fail(f"{path}:{number}: no current limit for {layer0}")
                    # Take a slanted segment, which joins a pin's node to the rail, across the narrower side of its shape
                    slanted = x0 != x1 and y0 != y1
                    horizontal = y0 == y1
                    widths = [min(box[2] - box[0], box[3] - box[1]) if slanted
                              else (box[3] - box[1]) if horizontal else (box[2] - box[0])
                              for box, _ in wires[net].get(layer0, Index(1)).at((x0 + x1) / 2, (y0 + y1) / 2)
                              if box[0] <= min(x0, x1) and max(x0, x1) <= box[2]
                              and box[1] <= min(y0, y1) and max(y0, y1) <= box[3]]
                    if not widths:
                        problems.append(f"{net} {layer0} segment at {where}: on no wire of the net")
                        continue
                    width_um = max(widths) / units
                    limit = densities[layer0] * width_um
                    text = f"{net} {width_um:g} um wide, {where} to ({x1 / units:.2f}, {y1 / units:.2f})"
                    loads.setdefault(layer0, []).append((milliamperes / limit, milliamperes, limit, text))
                    continue

                # Via: the smallest via array of the net that holds the point
                pair = (layer0, layer1) if (layer0, layer1) in vias.get(net, {}) else (layer1, layer0)
                found = list(vias.get(net, {}).get(pair, Index(1)).at(x0, y0))
                if not found:
                    problems.append(f"{net} via {layer0} to {layer1} at {where}: on no via of the net")
                    continue
                _, via = min(found, key=lambda entry: (entry[0][2] - entry[0][0]) * (entry[0][3] - entry[0][1]))
                via_load.setdefault(via["box"], [via, 0.0])[1] += milliamperes
        if count == 0:
            fail(f"{path}: no rows")
        rows_read += count

        # Give a via array the sum of the rows that fall in it
        for box, (via, milliamperes) in via_load.items():
            if via["cut"] not in densities:
                fail(f"no current limit for {via['cut']}")
            limit = densities[via["cut"]] * via["cuts"]
            text = f"{net} {via['name']}, {via['cuts']} cuts, at ({box[0] / units:.2f}, {box[1] / units:.2f})"
            loads.setdefault(via["cut"], []).append((milliamperes / limit, milliamperes, limit, text))
        print(f"current: {net}: {count} rows, {len(via_load)} vias")

    if problems:
        for text in problems[:20]:
            print(f"current: {text}")
        fail(f"{len(problems)} rows lie on no wire or via of their net")

    # Report each layer's worst item and every item over the limit
    print(f"current: {rows_read} rows, currents times {arguments.scale:g}, "
          f"limit {100 * arguments.limit:.0f} % of the LEF's")
    print(f"{'layer':<10} {'items':>8} {'worst %':>8} {'mA':>10} {'limit mA':>10}  where")
    over = []
    for layer in sorted(loads):
        rows = sorted(loads[layer], key=lambda entry: entry[0], reverse=True)
        ratio, milliamperes, limit, text = rows[0]
        print(f"{layer:<10} {len(rows):>8} {100 * ratio:>8.1f} {milliamperes:>10.3f} {limit:>10.3f}  {text}")
        over += [(layer, *row) for row in rows if row[0] >= arguments.limit]
    for layer, ratio, milliamperes, limit, text in sorted(over, key=lambda entry: entry[1], reverse=True)[:arguments.worst]:
        print(f"  over: {layer} {100 * ratio:.1f} % ({milliamperes:.3f} of {limit:.3f} mA) {text}")
    if over:
        fail(f"{len(over)} wires or vias at {100 * arguments.limit:.0f} % of their limit or more")
    print("CURRENT PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"crashed: {error!r}")
