# Partition abstract against the routed partition
import argparse
import bisect
import os
import sys

import odb

LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
TILE_UM = 10.0
LISTED = 20


def fail(text):
    print(f"abstract: {text}")
    print("ABSTRACT FAIL")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(prog="check_abstract.py")
    parser.add_argument("--def", dest="def_file", required=True, help="routed partition")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells and macros")
    parser.add_argument("--abstract", required=True, help="the partition's abstract LEF")
    parser.add_argument("--macro", help="macro name in the abstract, by default the DEF's design")
    return parser.parse_args()


class Index:
    """Boxes in square tiles, for the lookup of a window."""

    def __init__(self, tile):
        self.tile = tile
        self.tiles = {}

    def add(self, box):
        for i in range(int(box[0] // self.tile), int(box[2] // self.tile) + 1):
            for j in range(int(box[1] // self.tile), int(box[3] // self.tile) + 1):
                self.tiles.setdefault((i, j), []).append(box)

    def near(self, box):
        found = set()
        for i in range(int(box[0] // self.tile), int(box[2] // self.tile) + 1):
            for j in range(int(box[1] // self.tile), int(box[3] // self.tile) + 1):
                for other in self.tiles.get((i, j), ()):
                    if other[0] < box[2] and box[0] < other[2] and other[1] < box[3] and box[1] < other[3]:
                        found.add(other)
        return found


def uncovered(box, covers):
    """Pieces of the box that none of the covers holds."""
    for cover in covers:
        if cover[0] <= box[0] and cover[1] <= box[1] and cover[2] >= box[2] and cover[3] >= box[3]:
            return []
    xs = sorted({box[0], box[2], *(min(max(c[0], box[0]), box[2]) for c in covers),
                 *(min(max(c[2], box[0]), box[2]) for c in covers)})
    ys = sorted({box[1], box[3], *(min(max(c[1], box[1]), box[3]) for c in covers),
                 *(min(max(c[3], box[1]), box[3]) for c in covers)})
    pieces = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(c[0] <= x <= c[2] and c[1] <= y <= c[3] for c in covers):
                pieces.append((x0, y0, x1, y1))
    return pieces


class Windows:
    """The outline less the obstructions of one layer, in grid cells joined into windows, each with the nets
    of the pins that it holds."""

    def __init__(self, die, blocked, pins):
        self.xs = sorted({die[0], die[2], *(b[0] for b in blocked), *(b[2] for b in blocked)})
        self.ys = sorted({die[1], die[3], *(b[1] for b in blocked), *(b[3] for b in blocked)})
        index = Index(max(die[2] - die[0], die[3] - die[1]) // 100 + 1)
        for box in blocked:
            index.add(box)
        self.window = {}
        parent = {}

        def root(cell):
            while parent[cell] != cell:
                parent[cell] = parent[parent[cell]]
                cell = parent[cell]
            return cell

        for i, (x0, x1) in enumerate(zip(self.xs, self.xs[1:])):
            for j, (y0, y1) in enumerate(zip(self.ys, self.ys[1:])):
                if not index.near((x0, y0, x1, y1)):
                    parent[(i, j)] = (i, j)
        for i, j in list(parent):
            for neighbour in ((i + 1, j), (i, j + 1)):
                if neighbour in parent:
                    parent[root(neighbour)] = root((i, j))
        self.nets = {}
        for cell in parent:
            self.window[cell] = root(cell)
            self.nets.setdefault(root(cell), set())
        for net_name, box in pins:
            for cell in self.cells(box):
                if cell in self.window:
                    self.nets[self.window[cell]].add(net_name)

    def cells(self, box):
        first = bisect.bisect_right(self.xs, box[0]) - 1
        last = bisect.bisect_left(self.xs, box[2])
        low = bisect.bisect_right(self.ys, box[1]) - 1
        high = bisect.bisect_left(self.ys, box[3])
        return [(i, j) for i in range(max(first, 0), last) for j in range(max(low, 0), high)]

    def nets_at(self, x, y):
        cell = (bisect.bisect_right(self.xs, x) - 1, bisect.bisect_right(self.ys, y) - 1)
        return self.nets.get(self.window.get(cell), set())


def read_abstract(tech_lef, abstract_lef, name):
    database = odb.dbDatabase.create()
    odb.read_lef(database, tech_lef)
    library = odb.read_lef(database, abstract_lef)
    if library is None:
        fail(f"cannot read {abstract_lef}")
    master = library.findMaster(name)
    if master is None:
        fail(f"no macro {name} in {abstract_lef}")
    blocked, pins = {}, {}
    for box in master.getObstructions():
        layer = box.getTechLayer()
        if layer is not None and layer.getName() in LAYERS:
            blocked.setdefault(layer.getName(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in LAYERS:
                    pins.setdefault((mterm.getName(), layer.getName()), []).append(
                        (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return blocked, pins


def read_partition(lefs, def_file):
    database = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(database, lef)
    chip = odb.read_def(database.getTech(), def_file)
    if chip is None:
        fail(f"cannot read {def_file}")
    return chip.getBlock()


def via_metal(via, x, y):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getName() in LAYERS:
            yield layer.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())


def net_shapes(net):
    """Every routed and special shape of a net on the checked layers, with its kind."""
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                x, y = box.getViaXY()
                for layer, shape in via_metal(via, x, y):
                    yield "special via", layer, shape
            elif box.getTechLayer().getName() in LAYERS:
                yield "special wire", box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    wire = net.getWire()
    if wire is None:
        return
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
                for layer, box in via_metal(via, x, y):
                    yield "via", layer, box
            elif shape.getTechLayer().getName() in LAYERS:
                yield "wire", shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def cell_shapes(block):
    """Pin and obstruction shapes of every placed cell and macro, with the net of each pin."""
    for instance in block.getInsts():
        transform = instance.getTransform()
        master = instance.getMaster()
        boxes = []
        for mterm in master.getMTerms():
            iterm = instance.findITerm(mterm.getName())
            net = iterm.getNet() if iterm is not None else None
            for mpin in mterm.getMPins():
                boxes += [(net, box) for box in mpin.getGeometry()]
        boxes += [(None, box) for box in master.getObstructions()]
        for net, box in boxes:
            layer = box.getTechLayer()
            if layer is None or layer.getName() not in LAYERS:
                continue
            corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = sorted(corner.x() for corner in corners)
            ys = sorted(corner.y() for corner in corners)
            yield net, layer.getName(), (xs[0], ys[0], xs[1], ys[1])


def main():
    arguments = parse_arguments()
    for path in [arguments.def_file, arguments.abstract, *arguments.lef]:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    # Read both views
    print(f"abstract: reading {arguments.def_file}", flush=True)
    block = read_partition(arguments.lef, arguments.def_file)
    units = block.getDbUnitsPerMicron()
    name = arguments.macro or block.getName()
    blocked, pins = read_abstract(arguments.lef[0], arguments.abstract, name)
    print(f"abstract: {name} in {arguments.abstract}, "
          + ", ".join(f"{layer} {len(blocked.get(layer, []))} obstructions" for layer in LAYERS), flush=True)

    # Find the windows that the obstructions leave, and the nets of the pins in each
    die_box = block.getDieArea()
    die = (die_box.xMin(), die_box.yMin(), die_box.xMax(), die_box.yMax())
    index, windows = {}, {}
    for layer in LAYERS:
        index[layer] = Index(TILE_UM * units)
        for box in blocked.get(layer, []):
            index[layer].add(box)
        layer_pins = []
        for bterm in block.getBTerms():
            net = bterm.getNet()
            for box in pins.get((bterm.getName(), layer), []):
                layer_pins.append((net.getName() if net else None, box))
        windows[layer] = Windows(die, blocked.get(layer, []), layer_pins)
        shared = sum(1 for nets in windows[layer].nets.values() if len(nets) > 1)
        print(f"abstract: {layer} {len(layer_pins)} pins, {len(windows[layer].nets)} windows, "
              f"{shared} of them shared by several nets", flush=True)

    # Check every shape of the partition
    faults, counts = [], {}

    def judge(kind, net_name, layer, box):
        counts[kind] = counts.get(kind, 0) + 1
        open_area, strangers = 0, set()
        for piece in uncovered(box, list(index[layer].near(box))):
            nets = windows[layer].nets_at((piece[0] + piece[2]) / 2, (piece[1] + piece[3]) / 2)
            if nets != {net_name}:
                open_area += (piece[2] - piece[0]) * (piece[3] - piece[1])
                strangers |= nets - {net_name}
        if open_area:
            faults.append((open_area, kind, net_name, layer, box, strangers))

    nets = block.getNets()
    for number, net in enumerate(nets, 1):
        for kind, layer, box in net_shapes(net):
            judge(kind, net.getName(), layer, box)
        if number % 20000 == 0:
            print(f"abstract: {number} of {len(nets)} nets", flush=True)
    for net, layer, box in cell_shapes(block):
        judge("cell", net.getName() if net else None, layer, box)
    print("abstract: checked " + ", ".join(f"{count} {kind} shapes" for kind, count in sorted(counts.items())))

    # Report the shapes that a top-level wire of another net could touch
    if faults:
        by_layer = {}
        for fault in faults:
            by_layer[fault[3]] = by_layer.get(fault[3], 0) + 1
        print(f"abstract: {len(faults)} shapes lie partly open to other nets: "
              + ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items())))
        for area, kind, net_name, layer, box, strangers in sorted(faults, key=lambda item: (item[3], item[4]))[:LISTED]:
            x0, y0, x1, y1 = (value / units for value in box)
            reach = f"in a window of {len(strangers)} other pins" if strangers else "outside every pin window"
            print(f"abstract:   {layer} {kind} of {net_name} at ({x0:.3f}, {y0:.3f}) ({x1:.3f}, {y1:.3f}), "
                  f"{area / units / units:.4f} um2 {reach}")
        print("ABSTRACT FAIL")
        sys.exit(1)
    print("ABSTRACT PASS")


if __name__ == "__main__":
    main()
