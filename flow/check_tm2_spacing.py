#!/usr/bin/env python3
# TopMetal2 wide-line spacing (the kit's recommended rule TM2.bR) on a GDS or DEF

import argparse
import json
import os
import re
import sys

import klayout.db as db

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
KIT_RULES = os.path.join(KIT, "libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")
KIT_LAYERS = os.path.join(KIT, "libs.tech/klayout/tech/sg13g2.lyp")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
PLATFORM_MAP = os.path.join(PLATFORM, "sg13g2.map")


class CheckError(Exception):
    pass


def kit_rule():
    if not os.path.isfile(KIT_RULES):
        raise CheckError(f"no rule table {KIT_RULES}")
    with open(KIT_RULES) as handle:
        table = json.load(handle)
    found = {}

    def search(node):
        if isinstance(node, dict):
            for key, value in node.items():
                if key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"):
                    found[key] = float(value)
                else:
                    search(value)
        elif isinstance(node, list):
            for value in node:
                search(value)

    search(table)
    missing = {"TM2_bR", "TM2_bR_w", "TM2_bR_cr"} - set(found)
    if missing:
        raise CheckError(f"{KIT_RULES} lacks {', '.join(sorted(missing))}")
    return found["TM2_bR"], found["TM2_bR_w"], found["TM2_bR_cr"]


def kit_layer(name):
    if not os.path.isfile(KIT_LAYERS):
        raise CheckError(f"no layer table {KIT_LAYERS}")
    text = open(KIT_LAYERS).read()
    match = re.search(r"<name>" + re.escape(name) + r"</name>\s*<source>(\d+)/(\d+)", text)
    if not match:
        raise CheckError(f"{KIT_LAYERS} has no layer {name}")
    return int(match.group(1)), int(match.group(2))


def read_gds(path, top_name):
    layout = db.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CheckError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            names = ", ".join(cell.name for cell in tops)
            raise CheckError(f"{path} has {len(tops)} top cells ({names}): name one with --top")
        top = tops[0]
    return layout, top


def read_def(path, lefs):
    # The platform's layer map gives routing, special routing, pins and vias
    # the GDS layers that the merged GDS uses, so both inputs read alike.
    for file in [PLATFORM_MAP] + lefs:
        if not os.path.isfile(file):
            raise CheckError(f"missing {file}")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = PLATFORM_MAP
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.produce_obstructions = False
    config.produce_blockages = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} read as {len(tops)} top cells")
    return layout, tops[0]


def layer_region(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def gap_regions(pairs):
    # Both edges of a pair of wide lines are reported, once from each side;
    # the markers of one gap overlap, so merging them counts each gap once.
    markers = db.Region()
    for pair in pairs.each():
        markers.insert(pair.polygon(0))
    return markers.merged()


def main():
    parser = argparse.ArgumentParser(description="TM2.bR on TopMetal2")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds", help="layout to check")
    source.add_argument("--def", dest="def_file", help="DEF to check, read with --lef")
    parser.add_argument("--lef", nargs="*", default=[], help="technology LEF first, then macro LEFs")
    parser.add_argument("--top", help="top cell of the GDS")
    parser.add_argument("--search", type=float, default=100.0,
                        help="distance in um within which neighbours are counted as checked pairs")
    parser.add_argument("--min-lines", type=int, default=1,
                        help="fewest TopMetal2 lines the layout must hold")
    args = parser.parse_args()

    space, wide_width, parallel_run = kit_rule()
    metal = kit_layer("TopMetal2.drawing")
    inductor = kit_layer("IND.drawing")
    print(f"TM2.bR: TopMetal2 lines at least {space:g} um apart where one is wider than "
          f"{wide_width:g} um and they run side by side for more than {parallel_run:g} um")

    if args.gds:
        layout, top = read_gds(args.gds, args.top)
        name = args.gds
    else:
        if not args.lef:
            raise CheckError("--def needs --lef")
        layout, top = read_def(args.def_file, args.lef)
        name = args.def_file
    dbu = layout.dbu

    lines = layer_region(layout, top, *metal).merged()
    marked = layer_region(layout, top, *inductor)
    # Wide parts: an opening by half the width keeps every part wider than
    # the rule's width. Inductor windows are left out, as the kit does.
    half = int(round(wide_width / 2 / dbu))
    wide = (lines - marked).sized(-half).sized(half)
    print(f"{name}: top cell {top.name}, TopMetal2 {metal[0]}/{metal[1]}: "
          f"{lines.count()} lines, {wide.count()} wider than {wide_width:g} um")
    if lines.count() < args.min_lines:
        raise CheckError(f"{lines.count()} TopMetal2 lines, at least {args.min_lines} expected")

    run_limit = int(round(parallel_run / dbu)) + 1

    # Neighbours: every gap between two lines that run side by side for
    # more than the rule's length within the search distance, where one
    # side is a wide part
    neighbours = lines.space_check(
        int(round(args.search / dbu)),
        metrics=db.Region.Projection,
        min_projection=run_limit,
        shielded=True)
    checked = gap_regions(neighbours).interacting(wide)
    closest = min((min(box.width(), box.height()) * dbu
                   for box in (gap.bbox() for gap in checked.each())), default=None)

    # Violations: the kit's form, a separation of all lines from the wide
    # parts, but without shielding. With shielding, the wide part of a line
    # is hidden behind the line's own coincident edge, and a gap between two
    # wide lines is never reported (seen with KLayout 0.30). A third line
    # needs 6 um between two others (2 um width, 2 um space each side), so
    # below 5 um shielding changes nothing else.
    violations = lines.separation_check(
        wide, int(round(space / dbu)),
        metrics=db.Region.Projection,
        min_projection=run_limit,
        shielded=False)
    failing = gap_regions(violations)
    for marker in failing.each():
        box = marker.bbox()
        gap = min(box.width(), box.height()) * dbu
        run = max(box.width(), box.height()) * dbu
        print(f"violation at ({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f}) um: "
              f"space {gap:.3f} um over {run:.3f} um, box ({box.left * dbu:.3f} {box.bottom * dbu:.3f}) "
              f"({box.right * dbu:.3f} {box.top * dbu:.3f})")

    if closest is not None:
        print(f"closest neighbour of a wide line over more than {parallel_run:g} um: {closest:.3f} um")
    print(f"TM2 pairs checked {checked.count()}, violations {failing.count()}")
    return 0 if failing.count() == 0 else 1


if __name__ == "__main__":
    try:
        status = main()
    except CheckError as error:
        print(f"error: {error}")
        status = 1
    except Exception as error:
        print(f"error: {type(error).__name__}: {error}")
        status = 1
    print("CHECK PASS" if status == 0 else "CHECK FAIL")
    sys.exit(status)
