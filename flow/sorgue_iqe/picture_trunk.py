# Clock trunk picture
#
# Draws the top level's outline, its partitions and the routed wires of the
# planned clock distribution's nets (named clock_*) from the final DEF, and
# saves a PNG. Run with the Python that has the klayout module.

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--partition-size", nargs=2, type=float, required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Read the outline, the partitions' places and the trunk's wires
with open(arguments.def_file) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
outline = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                   re.search(r"DIEAREA(.*?);", text).group(1))]
partitions = re.findall(r"- (u_channel\d) iqe_channel \+ \w+ \( (\d+) (\d+) \) (\w+)", text)
nets_section = text[text.index("\nNETS "):text.index("END NETS")]
wires = []
for block in re.split(r"\n\s*- ", nets_section):
    name = block.split(None, 1)[0] if block.strip() else ""
    if not re.match(r"clock_\w+_net$", name):
        continue
    for layer, points in re.findall(r"(?:ROUTED|NEW) (Metal5|TopMetal1) ((?:\( [^)]* \) ?)+)", block):
        last = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                wires.append((layer, last, (x, y)))
            last = (x, y)
print(f"picture: {len(partitions)} partitions, {len(wires)} trunk wire segments on Metal5 and TopMetal1")

# Draw them in a layout of their own
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("trunk")
outline_layer = layout.layer(1, 0)
partition_layer = layout.layer(2, 0)
layers = {"Metal5": layout.layer(3, 0), "TopMetal1": layout.layer(4, 0)}
top.shapes(outline_layer).insert(db.Polygon([db.Point(x, y) for x, y in outline]))
width, height = (round(size * units) for size in arguments.partition_size)
for name, x, y, orientation in partitions:
    top.shapes(partition_layer).insert(db.Box(int(x), int(y), int(x) + width, int(y) + height))
    top.shapes(partition_layer).insert(db.Text(name, db.Trans(int(x) + width // 2, int(y) + height // 2)))
for layer, start, end in wires:
    path = db.Path([db.Point(*start), db.Point(*end)], 6 * units)
    top.shapes(layers[layer]).insert(path)

# Render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
index = view.show_layout(layout, False)
view.max_hier()
colors = {outline_layer: 0x000000, partition_layer: 0x9090a0, layers["Metal5"]: 0xd02020, layers["TopMetal1"]: 0x2040d0}
for layer_index, color in colors.items():
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer_index
    properties.source_cellview = index
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if layer_index in (outline_layer, partition_layer) else 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(arguments.out, 900, 480)
print(f"picture: wrote {arguments.out}")
