"""Layout stream of a routed block"""
import argparse
import os
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--map", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the routed DEF, with every cell left empty for its GDS
options = kdb.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = args.map
# Give the LEFs as absolute paths, because the reader takes a relative one from the DEF's folder
config.lef_files = [os.path.abspath(lef) for lef in args.lef]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
layout = kdb.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")
print(f"gds: read {args.def_file}, {layout.cells()} cells")

# Fill the cells from the kit's cell and memory streams
merge = kdb.LoadLayoutOptions()
merge.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.AddToCell
for stream in args.gds:
    layout.read(stream, merge)
    print(f"gds: merged {stream}")

# Drop the streams' cells that the block does not use
# prune_cell keeps a child that the block still uses.
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.prune_cell(index, -1)
placed = list(top.each_child_cell())

# Stop on a placed cell that no stream filled
empty = [layout.cell(index).name for index in placed if layout.cell(index).is_empty()]
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, first {sorted(empty)[:5]}")

layout.write(args.out)
print(f"gds: wrote {args.out}, {len(placed)} kinds of cell placed in {args.top}")
