# Supply current density against the technology LEF
import argparse
import csv
import glob
import os
import re
import sys
import tempfile

import odb

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TILE_UM = 20.0
VIA_SEARCH_UM = (2.0, 10.0, 50.0, 250.0, 1e6)


def fail(text):
    print(f"current: {text}")
    print("CURRENT FAIL")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(prog="current_density.py")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--ir", help="folder of NET.current.csv files")
    parser.add_argument("--scale", type=float, required=True, help="factor on every current")
    parser.add_argument("--limit", type=float, required=True, help="largest allowed share of the LEF limit")
    parser.add_argument("--worst", type=int, default=20, help="items over the limit to list")
    parser.add_argument("--self-test", action="store_true", help="match the rows of small drawn layouts")
    arguments = parser.parse_args()
    if not arguments.self_test and not (arguments.def_file and arguments.ir):
        parser.error("--def and --ir are required")
    return arguments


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
    """Boxes in square tiles, for the lookup of a point or a window."""

    def __init__(self, tile):
        self.tile = tile
        self.tiles = {}
        self.extent = None

    def add(self, box, item):
        first = (int(box[0] // self.tile), int(box[1] // self.tile))
        last = (int(box[2] // self.tile), int(box[3] // self.tile))
        for i in range(first[0], last[0] + 1):
            for j in range(first[1], last[1] + 1):
                self.tiles.setdefault((i, j), []).append((box, item))
        if self.extent is None:
            self.extent = [*first, *last]
        else:
            self.extent = [min(self.extent[0], first[0]), min(self.extent[1], first[1]),
                           max(self.extent[2], last[0]), max(self.extent[3], last[1])]

    def near(self, x0, y0, x1, y1):
        if self.extent is None:
            return
        seen = set()
        columns = range(max(int(x0 // self.tile), self.extent[0]), min(int(x1 // self.tile), self.extent[2]) + 1)
        rows = range(max(int(y0 // self.tile), self.extent[1]), min(int(y1 // self.tile), self.extent[3]) + 1)
        for i in columns:
            for j in rows:
                for box, item in self.tiles.get((i, j), []):
                    if id(item) in seen:
                        continue
                    if box[0] <= x1 and x0 <= box[2] and box[1] <= y1 and y0 <= box[3]:
                        seen.add(id(item))
                        yield box, item


EMPTY = Index(1)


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


def via_shapes(via):
    """Metal boxes by layer, the cut layer and the cut count of a block or technology via."""
    cuts, metal = [], []
    for shape in via.getBoxes():
        layer = shape.getTechLayer()
        box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
        if layer.getType() == "CUT":
            cuts.append((layer.getName(), box))
        elif layer.getType() == "ROUTING":
            metal.append((layer.getName(), box))
    if not cuts:
        fail(f"via {via.getName()} has no cut")
    if len({name for name, _ in cuts}) != 1:
        fail(f"via {via.getName()} has cuts on more than one layer")
    return metal, cuts[0][0], len(cuts)


class Conductors:
    """Metal shapes of each supply net by layer, and its vias by their two metal layers."""

    def __init__(self, block):
        self.units = block.getDbUnitsPerMicron()
        self.tile = TILE_UM * self.units
        self.shapes = {}
        self.vias = {}
        self.counts = {}

    def add_shape(self, net, layer, box, kind, label):
        width = min(box[2] - box[0], box[3] - box[1])
        entry = {"kind": kind, "label": label, "width": width, "box": box}
        self.shapes.setdefault(net, {}).setdefault(layer, Index(self.tile)).add(box, entry)
        self.counts[kind] = self.counts.get(kind, 0) + 1

    def add_via(self, net, via, x, y, kind):
        metal, cut, count = via_shapes(via)
        bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
        box = (x + via.getBBox().xMin(), y + via.getBBox().yMin(), x + via.getBBox().xMax(), y + via.getBBox().yMax())
        entry = {"kind": kind, "name": via.getName(), "cut": cut, "cuts": count, "origin": (x, y), "box": box}
        self.vias.setdefault(net, {}).setdefault((bottom, top), Index(self.tile)).add(box, entry)
        for name, (x0, y0, x1, y1) in metal:
            self.add_shape(net, name, (x + x0, y + y0, x + x1, y + y1), "via metal", via.getName())
        self.counts[kind] = self.counts.get(kind, 0) + 1


def collect_conductors(block):
    conductors = Conductors(block)
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        name = net.getName()
        conductors.shapes.setdefault(name, {})

        # Special wires and their vias
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    x, y = box.getViaXY()
                    conductors.add_via(name, via, x, y, "special via")
                else:
                    conductors.add_shape(name, box.getTechLayer().getName(),
                                         (box.xMin(), box.yMin(), box.xMax(), box.yMax()), "special wire", "")

        # Regular wires and their vias
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            step = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(step):
                    shape = step.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        x = shape.xMin() - via.getBBox().xMin()
                        y = shape.yMin() - via.getBBox().yMin()
                        conductors.add_via(name, via, x, y, "routed via")
                    else:
                        conductors.add_shape(name, shape.getTechLayer().getName(),
                                             (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()),
                                             "routed wire", "")

        # Block pins
        for port in net.getBTerms():
            for pin in port.getBPins():
                for box in pin.getBoxes():
                    conductors.add_shape(name, box.getTechLayer().getName(),
                                         (box.xMin(), box.yMin(), box.xMax(), box.yMax()), "block pin", port.getName())

        # Pin shapes of cells and macros, placed and oriented
        for terminal in net.getITerms():
            instance = terminal.getInst()
            kind = "macro pin" if instance.getMaster().isBlock() else "cell pin"
            label = f"{instance.getName()}/{terminal.getMTerm().getName()}"
            transform = instance.getTransform()
            for mpin in terminal.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    layer = box.getTechLayer()
                    if layer is None or layer.getType() != "ROUTING":
                        continue
                    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                    for corner in corners:
                        transform.apply(corner)
                    xs = [corner.x() for corner in corners]
                    ys = [corner.y() for corner in corners]
                    conductors.add_shape(name, layer.getName(), (min(xs), min(ys), max(xs), max(ys)), kind, label)
    return conductors


def clip(box, start, end, tolerance):
    """Part of the segment from start to end, as a range of 0 to 1, that lies in the box."""
    low, high = 0.0, 1.0
    for axis in (0, 1):
        lower, upper = box[axis] - tolerance, box[axis + 2] + tolerance
        delta = end[axis] - start[axis]
        if delta == 0:
            if not lower <= start[axis] <= upper:
                return None
            continue
        first, second = (lower - start[axis]) / delta, (upper - start[axis]) / delta
        low, high = max(low, min(first, second)), min(high, max(first, second))
        if low > high:
            return None
    return low, high


def narrowest_cover(index, start, end, tolerance=1.0):
    """The shape that sets the width where the segment is worst served, or None where no shape holds it.

    At each point of the segment the widest shape there counts, and the segment takes the
    narrowest of those along its length."""
    window = (min(start[0], end[0]) - tolerance, min(start[1], end[1]) - tolerance,
              max(start[0], end[0]) + tolerance, max(start[1], end[1]) + tolerance)
    spans = []
    for box, entry in index.near(*window):
        span = clip(box, start, end, tolerance)
        if span is not None:
            spans.append((span, entry))
    if not spans:
        return None
    if start == end:
        return max((entry for _, entry in spans), key=lambda entry: entry["width"])
    cuts = sorted({0.0, 1.0} | {value for span, _ in spans for value in span if 0.0 < value < 1.0})
    worst = None
    for low, high in zip(cuts, cuts[1:]):
        middle = (low + high) / 2
        here = [entry for span, entry in spans if span[0] <= middle <= span[1]]
        if not here:
            return None
        widest = max(here, key=lambda entry: entry["width"])
        if worst is None or widest["width"] < worst["width"]:
            worst = widest
    return worst


def find_via(conductors, net, layers, points):
    """The nearest via between the two layers that each node reaches on its own layer's metal."""
    if net not in conductors.vias:
        return None
    bottom_first = (layers[0], layers[1]) in conductors.vias[net]
    pair = (layers[0], layers[1]) if bottom_first else (layers[1], layers[0])
    index = conductors.vias[net].get(pair)
    if index is None:
        return None
    middle = ((points[0][0] + points[1][0]) / 2, (points[0][1] + points[1][1]) / 2)
    for radius_um in VIA_SEARCH_UM:
        radius = radius_um * conductors.units
        found = []
        for _, via in index.near(middle[0] - radius, middle[1] - radius, middle[0] + radius, middle[1] + radius):
            origin = via["origin"]
            reached = all(narrowest_cover(conductors.shapes[net].get(layer, EMPTY), point, origin) is not None
                          for layer, point in zip(layers, points))
            if reached:
                distance = sum(abs(point[0] - origin[0]) + abs(point[1] - origin[1]) for point in points)
                found.append((distance, via))
        if found:
            return min(found, key=lambda entry: entry[0])[1]
    return None


def read_rows(path, units, scale):
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [word.strip() for word in next(reader, [])]
        if header[:len(HEADER)] != HEADER:
            fail(f"{path}: header {header} is not {HEADER}")
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            try:
                layers = (row[0].strip(), row[3].strip())
                points = ((float(row[1]) * units, float(row[2]) * units), (float(row[4]) * units, float(row[5]) * units))
                milliamperes = 1e3 * abs(float(row[6])) * scale
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed row {row}")
            yield number, layers, points, milliamperes


def judge(conductors, densities, files, scale):
    """Loads of every wire and via item by layer, and the rows that no conductor carries."""
    units = conductors.units
    loads = {}
    problems = []
    matched = {}
    rows_read = 0
    for path in files:
        net = os.path.basename(path)[:-len(".current.csv")]
        if net not in conductors.shapes:
            fail(f"{path}: {net} is no supply net of the layout")
        via_load = {}
        count = 0
        for number, layers, points, milliamperes in read_rows(path, units, scale):
            count += 1
            (x0, y0), (x1, y1) = points
            where = f"({x0 / units:.3f}, {y0 / units:.3f})"

            # Segment: the narrowest place along it, taking the widest shape of the net at each point
            if layers[0] == layers[1]:
                layer = layers[0]
                if layer not in densities:
                    fail(f"{path}:{number}: no current limit for {layer}")
                shape = narrowest_cover(conductors.shapes[net].get(layer, EMPTY), *points)
                if shape is None:
                    problems.append(f"{net} {layer} segment {where} to ({x1 / units:.3f}, {y1 / units:.3f}): "
                                    f"on no shape of the net")
                    continue
                matched[shape["kind"]] = matched.get(shape["kind"], 0) + 1
                width_um = shape["width"] / units
                limit = densities[layer] * width_um
                label = f" {shape['label']}" if shape["label"] else ""
                text = (f"{net} {shape['kind']}{label}, {width_um:g} um wide, "
                        f"{where} to ({x1 / units:.3f}, {y1 / units:.3f})")
                loads.setdefault(layer, []).append((milliamperes / limit, milliamperes, limit, text))
                continue

            # Via: node positions may lie off the via, on the metal that leads to it
            via = find_via(conductors, net, layers, points)
            if via is None:
                problems.append(f"{net} via {layers[0]} to {layers[1]} at {where} and "
                                f"({x1 / units:.3f}, {y1 / units:.3f}): reaches no via of the net")
                continue
            matched[via["kind"]] = matched.get(via["kind"], 0) + 1
            via_load.setdefault(id(via), [via, 0.0])[1] += milliamperes
        if count == 0:
            fail(f"{path}: no rows")
        rows_read += count

        # Give a via array the sum of the rows that it carries
        for via, milliamperes in via_load.values():
            if via["cut"] not in densities:
                fail(f"no current limit for {via['cut']}")
            limit = densities[via["cut"]] * via["cuts"]
            x, y = via["origin"]
            text = f"{net} {via['kind']} {via['name']}, {via['cuts']} cuts, at ({x / units:.3f}, {y / units:.3f})"
            loads.setdefault(via["cut"], []).append((milliamperes / limit, milliamperes, limit, text))
        print(f"current: {net}: {count} rows, {len(via_load)} vias")
    return loads, problems, matched, rows_read


def report(loads, limit_share, worst):
    print(f"{'layer':<10} {'items':>8} {'worst %':>8} {'mA':>10} {'limit mA':>10}  where")
    over = []
    for layer in sorted(loads):
        rows = sorted(loads[layer], key=lambda entry: entry[0], reverse=True)
        ratio, milliamperes, limit, text = rows[0]
        print(f"{layer:<10} {len(rows):>8} {100 * ratio:>8.1f} {milliamperes:>10.4f} {limit:>10.3f}  {text}")
        over += [(layer, *row) for row in rows if row[0] >= limit_share]
    for layer, ratio, milliamperes, limit, text in sorted(over, key=lambda entry: entry[1], reverse=True)[:worst]:
        print(f"  over: {layer} {100 * ratio:.1f} % ({milliamperes:.3f} of {limit:.3f} mA) {text}")
    return over


def check(arguments):
    if not os.path.isdir(arguments.ir):
        fail(f"no folder {arguments.ir}")
    files = sorted(glob.glob(os.path.join(arguments.ir, "*.current.csv")))
    if not files:
        fail(f"no NET.current.csv in {arguments.ir}")
    densities = read_densities(arguments.lef[0])
    if not densities:
        fail(f"no DCCURRENTDENSITY in {arguments.lef[0]}")
    print("current: limits from the technology LEF, mA per um of width or per cut: "
          + ", ".join(f"{layer} {value:g}" for layer, value in densities.items()))

    database, block = read_layout(arguments)
    conductors = collect_conductors(block)
    if not conductors.shapes:
        fail(f"no supply net in {arguments.def_file}")
    print(f"current: supply nets in {arguments.def_file}: {', '.join(sorted(conductors.shapes))}")
    print("current: conductors read: " + ", ".join(f"{count} {kind}" for kind, count in sorted(conductors.counts.items())))

    # Every supply net must have its currents, or part of the grid goes unchecked
    missing = sorted(set(conductors.shapes) - {os.path.basename(path)[:-len(".current.csv")] for path in files})
    if missing:
        fail(f"no current file for {', '.join(missing)} in {arguments.ir}")
    if max(os.path.getmtime(path) for path in files) < os.path.getmtime(arguments.def_file):
        print(f"current: the currents in {arguments.ir} are older than {arguments.def_file}, "
              f"so they may come from another layout")
    loads, problems, matched, rows_read = judge(conductors, densities, files, arguments.scale)
    print("current: rows matched by the conductor that sets their limit: "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(matched.items())))
    if problems:
        for text in problems[:20]:
            print(f"current: {text}")
        fail(f"{len(problems)} rows lie on no shape or via of their net")

    # Report each layer's worst item and every item over the limit
    print(f"current: {rows_read} rows, currents times {arguments.scale:g}, "
          f"limit {100 * arguments.limit:.0f} % of the LEF's")
    over = report(loads, arguments.limit, arguments.worst)
    if over:
        fail(f"{len(over)} wires or vias at {100 * arguments.limit:.0f} % of their limit or more")
    print("CURRENT PASS")


SELF_TEST_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN current_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 12000 ) ;
COMPONENTS 2 ;
    - lower sg13g2_buf_4 + PLACED ( 2000 0 ) N ;
    - upper sg13g2_buf_4 + PLACED ( 2035 3780 ) FS ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 20000 3780 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 0 ) ( 20000 0 ) ;
END SPECIALNETS
NETS 1 ;
    - VDD + USE POWER
      + ROUTED Metal2 ( 10000 3780 ) ( * 9000 )
      NEW Metal1 ( 10000 3780 ) Via1_XY ;
END NETS
END DESIGN
"""

# Name, net, row in um, and the conductor that must carry it: width in um and kind, via name and
# cuts, or None where the row must stay unmatched. The upper cell is mirrored and 35 nm to the
# right, so its fingers overlap those of the lower cell as abutting rows do in a placed block.
SELF_TEST_CASES = [
    ("rail beside the cells", "VDD", ("Metal1", 0.5, 3.78, "Metal1", 1.5, 3.78), (0.44, "special wire")),
    ("slanted in a finger of an unmirrored cell", "VDD", ("Metal1", 3.30, 2.60, "Metal1", 3.48, 3.30), (0.26, "cell pin")),
    ("slanted in a finger of a mirrored cell", "VDD", ("Metal1", 3.30, 4.20, "Metal1", 3.54, 5.00), (0.26, "cell pin")),
    ("from one cell's finger over the rail into the other's", "VDD",
     ("Metal1", 3.26, 2.80, "Metal1", 3.545, 4.90), (0.26, "cell pin")),
    ("between two fingers, off the metal", "VDD", ("Metal1", 3.60, 2.80, "Metal1", 3.60, 3.20), None),
    ("on a VDD finger, read for VSS", "VSS", ("Metal1", 3.30, 2.60, "Metal1", 3.48, 3.30), None),
    ("in a VSS finger", "VSS", ("Metal1", 3.30, 0.10, "Metal1", 3.50, 0.80), (0.26, "cell pin")),
    ("along a routed wire", "VDD", ("Metal2", 10.0, 4.0, "Metal2", 10.0, 8.0), (0.2, "routed wire")),
    ("routed via, lower node 1 um along the rail", "VDD", ("Metal1", 9.0, 3.78, "Metal2", 10.0, 3.78),
     ("Via1_XY", 1)),
    ("routed via, lower node off the metal", "VDD", ("Metal1", 9.0, 2.0, "Metal2", 10.0, 3.78), None),
]


def self_test(arguments):
    with tempfile.TemporaryDirectory(prefix="current_case_") as folder:
        arguments.def_file = os.path.join(folder, "case.def")
        with open(arguments.def_file, "w") as stream:
            stream.write(SELF_TEST_DEF)
        database, block = read_layout(arguments)
    if block.findInst("upper") is None or block.findInst("lower") is None:
        fail("the drawn layout needs sg13g2_buf_4 from the cell LEF")
    conductors = collect_conductors(block)
    units = conductors.units

    # Match each drawn row and compare with the stated conductor
    failures = 0
    for name, net, row, expected in SELF_TEST_CASES:
        layers = (row[0], row[3])
        points = ((row[1] * units, row[2] * units), (row[4] * units, row[5] * units))
        if layers[0] == layers[1]:
            shape = narrowest_cover(conductors.shapes[net].get(layers[0], EMPTY), *points)
            got = None if shape is None else (round(shape["width"] / units, 6), shape["kind"])
        else:
            via = find_via(conductors, net, layers, points)
            got = None if via is None else (via["name"], via["cuts"])
        verdict = "as it must" if got == expected else f"but must be {expected}"
        print(f"current: case {name}: {got}, {verdict}")
        failures += got != expected
    if failures:
        fail(f"{failures} drawn rows matched wrongly")
    print("CURRENT PASS")


def main():
    arguments = parse_arguments()
    if arguments.self_test:
        self_test(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"crashed: {error!r}")
