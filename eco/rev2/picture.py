# Revision 2 picture
#
# Draws, from revision 2's final DEF, the placed cells around the register port's read data in grey, the used spare
# cells and the rewired gates in black, and the wires of the touched nets by layer, and saves a PNG. Run with the
# Python that has the klayout module.

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--touched", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
touched = set(open(arguments.touched).read().split())

# Read the cells' places and the touched nets' wires
with open(arguments.def_file) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
places = {name: (int(x), int(y)) for name, x, y in
          re.findall(r"- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components)}
nets_section = text[text.index("\nNETS "):text.index("END NETS")]
wires = []
for block in re.split(r"\n\s*- ", nets_section):
    name = block.split(None, 1)[0] if block.strip() else ""
    if name not in touched:
        continue
    for layer, points in re.findall(r"(?:ROUTED|NEW) (Metal\d|TopMetal1) ((?:\( [^)]* \) ?)+)", block):
        last = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None and (x, y) != last:
                wires.append((layer, last, (x, y)))
            last = (x, y)
marked = [places[name] for name in arguments.cells]
print(f"picture: {len(wires)} wire segments of {len(touched)} touched nets, {len(marked)} cells marked")

# Frame the wires and the marked cells
xs = [point[0] for _, start, end in wires for point in (start, end)] + [x for x, _ in marked]
ys = [point[1] for _, start, end in wires for point in (start, end)] + [y for _, y in marked]
margin = 20 * units
frame = db.Box(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)

# Draw them in a layout of their own
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("revision_2")
cell_layer = layout.layer(1, 0)
marked_layer = layout.layer(2, 0)
layer_names = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
layers = {name: layout.layer(10 + index, 0) for index, name in enumerate(layer_names)}
for name, (x, y) in places.items():
    if frame.contains(db.Point(x, y)):
        top.shapes(cell_layer).insert(db.Box(x, y, x + 960, y + 3780))
for name in arguments.cells:
    x, y = places[name]
    top.shapes(marked_layer).insert(db.Box(x - 1500, y - 1500, x + 3000, y + 5300))
for layer, start, end in wires:
    if layer in layers:
        top.shapes(layers[layer]).insert(db.Path([db.Point(*start), db.Point(*end)], 1500))

# Render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
colors = {cell_layer: 0xd8d8d8, marked_layer: 0x000000, layers["Metal2"]: 0x20a020, layers["Metal3"]: 0xd07000,
          layers["Metal4"]: 0x8020c0, layers["Metal5"]: 0xd02020, layers["TopMetal1"]: 0x2040d0}
for layer_index, color in colors.items():
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer_index
    properties.source_cellview = index
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if layer_index == cell_layer else 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(db.DBox(frame.left / units, frame.bottom / units, frame.right / units, frame.top / units))
view.save_image(arguments.out, 900, 500)
print(f"picture: wrote {arguments.out}")
