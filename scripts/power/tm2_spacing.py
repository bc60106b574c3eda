# TopMetal2 spacing of wide lines
import argparse
import bisect
import os
import sys

import klayout.db as kdb

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def fail(text):
    print(f"tm2: {text}")
    print("TM2 FAIL")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(prog="tm2_spacing.py")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="layout as DEF, read with --lef")
    source.add_argument("--gds", help="layout as GDS, read by --layers")
    source.add_argument("--self-test", action="store_true", help="judge small drawn cases of the rule")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--layers", default="134/0,134/2", help="GDS layers of TopMetal2, drawing and pin")
    parser.add_argument("--top", help="top cell of the GDS (default: the only top cell)")
    return parser.parse_args()


def region_from_def(def_file, lefs):
    """Every TopMetal2 shape of the DEF: special and regular wiring, vias, pins and the macros' pins and obstructions."""
    for path in [def_file] + lefs:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    options = kdb.LoadLayoutOptions()
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
    options.lefdef_config.read_lef_with_def = False
    layout = kdb.Layout()
    layout.read(def_file, options)
    layers = [index for index in layout.layer_indexes()
              if layout.get_info(index).name.split(".")[0] == "TopMetal2"
              and layout.get_info(index).name != "TopMetal2.LABEL"]
    return layout, layers


def region_from_gds(gds_file, layer_text, top_name):
    if not os.path.isfile(gds_file):
        fail(f"no file {gds_file}")
    layout = kdb.Layout()
    layout.read(gds_file)
    layers = []
    for entry in layer_text.split(","):
        number, datatype = (int(word) for word in entry.split("/"))
        layers.append(layout.layer(number, datatype))
    return layout, layers, top_name


def top_cell(layout, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            fail(f"no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells: name one with --top")
    return tops[0]


def intervals_union(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def violations(region, dbu, space_um=SPACE_UM):
    """Facing edge pairs closer than space_um whose wide part runs side by side for more than RUN_UM."""
    half = round(WIDE_UM / 2 / dbu)
    space = round(space_um / dbu)
    run = round(RUN_UM / dbu)
    merged = region.merged()

    # Lines wider than WIDE_UM: what survives an opening by half that width
    wide = merged.sized(-half).sized(half)
    wide_edges = wide.edges()

    # Sort boundary edges by the side that the metal lies on
    sides = {"top": [], "bottom": [], "left": [], "right": []}
    for edge in merged.edges().each():
        if edge.y1 == edge.y2:
            sides["top" if edge.x2 > edge.x1 else "bottom"].append(edge)
        elif edge.x1 == edge.x2:
            sides["right" if edge.y2 < edge.y1 else "left"].append(edge)
        else:
            fail(f"edge {edge} is neither horizontal nor vertical")

    def wide_part(edge, along):
        parts = kdb.Edges([edge]) & wide_edges
        return [tuple(sorted((part.x1, part.x2) if along == "x" else (part.y1, part.y2))) for part in parts.each()]

    found = []
    for lower_side, upper_side, along in (("top", "bottom", "x"), ("right", "left", "y")):
        position = (lambda edge: edge.y1) if along == "x" else (lambda edge: edge.x1)
        span = (lambda edge: tuple(sorted((edge.x1, edge.x2)))) if along == "x" else \
               (lambda edge: tuple(sorted((edge.y1, edge.y2))))
        uppers = sorted(sides[upper_side], key=position)
        keys = [position(edge) for edge in uppers]
        for lower in sides[lower_side]:
            start = bisect.bisect_right(keys, position(lower))
            stop = bisect.bisect_left(keys, position(lower) + space)
            for upper in uppers[start:stop]:
                gap = position(upper) - position(lower)
                low = max(span(lower)[0], span(upper)[0])
                high = min(span(lower)[1], span(upper)[1])
                if high <= low:
                    continue
                pieces = [(max(a, low), min(b, high)) for a, b in wide_part(lower, along) + wide_part(upper, along)]
                pieces = intervals_union([piece for piece in pieces if piece[1] > piece[0]])
                longest = max((b - a for a, b in pieces), default=0)
                if longest > run:
                    found.append((gap * dbu, longest * dbu, along, position(lower) * dbu, position(upper) * dbu,
                                  low * dbu, high * dbu))
    return found


def judge(region, dbu, name):
    merged = region.merged()
    print(f"tm2: {name}: {region.count()} shapes, {merged.count()} merged polygons")
    found = violations(region, dbu)

    # Report the closest pair that the rule applies to, within four times the space
    near = violations(region, dbu, 4 * SPACE_UM)
    if near:
        gap, run = min((entry[0], entry[1]) for entry in near)
        print(f"tm2: closest wide lines side by side: {gap:.3f} um apart over {run:.1f} um")
    else:
        print(f"tm2: no wide lines side by side within {4 * SPACE_UM:g} um")
    for gap, run, along, lower, upper, low, high in sorted(found)[:20]:
        across, other = ("y", "x") if along == "x" else ("x", "y")
        print(f"  {gap:.3f} um apart over {run:.1f} um: edges at {across} = {lower:.3f} and {upper:.3f}, "
              f"facing from {other} = {low:.3f} to {high:.3f}")
    return found


def self_test():
    """Each case is drawn in um and must give the stated number of violations."""
    def boxes(*rectangles):
        region = kdb.Region()
        for x0, y0, x1, y1 in rectangles:
            region.insert(kdb.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000)))
        return region

    cases = [
        ("two 6 um lines 4 um apart over 60 um", boxes((0, 0, 60, 6), (0, 10, 60, 16)), 1),
        ("two 5 um lines, none wider than 5 um", boxes((0, 0, 60, 5), (0, 9, 60, 14)), 0),
        ("a 6 um line beside a 2 um line", boxes((0, 0, 60, 6), (0, 10, 60, 12)), 1),
        ("a run of exactly 50 um", boxes((0, 0, 50, 6), (0, 10, 50, 16)), 0),
        ("a run of 51 um", boxes((0, 0, 51, 6), (0, 10, 51, 16)), 1),
        ("a space of exactly 5 um", boxes((0, 0, 60, 6), (0, 11, 60, 17)), 0),
        ("upright lines 4 um apart", boxes((0, 0, 6, 60), (10, 0, 16, 60)), 1),
        ("a notch between two arms of one shape", boxes((0, 0, 6, 60), (10, 0, 16, 60), (0, -6, 16, 0)), 1),
        ("a wide part of only 30 um", boxes((0, 0, 60, 2), (10, 2, 40, 6), (0, 10, 60, 12)), 0),
        ("lines that overlap in 30 um only", boxes((0, 0, 60, 6), (30, 10, 90, 16)), 0),
        ("straps of the top level's grid, 15 um wide at 30 um", boxes((0, 0, 400, 15), (0, 30, 400, 45)), 0),
    ]
    failures = 0
    for name, region, expected in cases:
        found = violations(region, 0.001)
        verdict = "pass" if len(found) == expected else "FAIL"
        failures += verdict == "FAIL"
        print(f"tm2: case {name}: {len(found)} violations, expected {expected}: {verdict}")
    return failures


def main():
    arguments = parse_arguments()
    print(f"tm2: TopMetal2 lines wider than {WIDE_UM:g} um need {SPACE_UM:g} um where they run side by side "
          f"for more than {RUN_UM:g} um")
    if arguments.self_test:
        failures = self_test()
        if failures:
            fail(f"{failures} cases judged wrongly")
        print("TM2 PASS")
        return

    if arguments.def_file:
        if not arguments.lef:
            fail("a DEF needs --lef")
        layout, layers = region_from_def(arguments.def_file, arguments.lef)
        cell, name = top_cell(layout, None), arguments.def_file
    else:
        layout, layers, top_name = region_from_gds(arguments.gds, arguments.layers, arguments.top)
        cell, name = top_cell(layout, top_name), arguments.gds
    region = kdb.Region()
    for layer in layers:
        region.insert(kdb.Region(cell.begin_shapes_rec(layer)))
    if region.is_empty():
        fail(f"no TopMetal2 shape in {name}")

    found = judge(region, layout.dbu, name)
    if found:
        fail(f"{len(found)} pairs of TopMetal2 edges closer than {SPACE_UM:g} um")
    print("TM2 PASS")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        fail(f"crashed: {error!r}")
