"""Picture of the supply taps on the bottom edge"""
import argparse

import klayout.db as kdb
import klayout.lay as klay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

# Read the stream and find the tap point at W/6
view = klay.LayoutView()
view.load_layout(args.gds, False)
view.max_hier()
layout = view.active_cellview().layout()
die = layout.top_cell().dbbox()
point = die.left + die.width() / 6
print(f"taps: stream {die.width():.2f} x {die.height():.2f} um, window centred at x = {point:.2f} um")

# Keep the TopMetal1 straps of the window, without the signal wires
# An opening by 1 um takes away every shape narrower than 2 um, and the
# narrowest strap is 2.2 um wide.
window = kdb.DBox(point - 160.0, die.bottom - 5.0, point + 160.0, die.bottom + 125.0)
top = layout.top_cell()
tm1 = layout.find_layer(126, 0)
straps = kdb.Region(top.begin_shapes_rec_touching(tm1, window.to_itype(layout.dbu)))
opening = int(round(1.0 / layout.dbu))
straps = straps.sized(-opening).sized(opening) & kdb.Region(window.to_itype(layout.dbu))
strap_layer = layout.layer(1126, 0)
top.shapes(strap_layer).insert(straps)

# Show TopMetal1's straps, TopVia2 and TopMetal2 alone
view.clear_layers()
for name, (layer, datatype), colour, dither in (
        ("TopMetal1 straps", (1126, 0), 0x2060ff, 5),
        ("TopMetal2", (134, 0), 0xff3030, 9),
        ("TopVia2", (133, 0), 0x000000, 0),
        ("TopMetal2 pins", (134, 2), 0xffc000, 0)):
    properties = klay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# Draw the window around the tap pair, from the bottom edge up into the partition
view.zoom_box(window)
view.save_image(args.out, args.width, int(args.width * 130 / 320))
print(f"taps: wrote {args.out}")
