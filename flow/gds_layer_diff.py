#!/usr/bin/env python3
"""GDS layers that differ between two layouts of one top, and whether a metal-only change may touch them."""

import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers that a metal-only change may cut again: the metal and via layers
# of the layer map, in their drawing, pin and label datatypes
METAL_NAME = re.compile(r"^(Metal\d|TopMetal\d|Via\d|TopVia\d)$")
METAL_DATATYPES = {0, 2, 25}


def layer_names(map_path, properties_path):
    """Kit names of layer/datatype pairs, the LEF/DEF map's name of each, and the pairs that are metal or via."""
    map_names = {}
    metal = set()
    with open(map_path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
                sys.exit(f"gds_layer_diff: unparsed line {number} of {map_path}: {line.strip()}")
            name, purposes, layer, datatype = words[0], words[1], int(words[2]), int(words[3])
            key = (layer, datatype)
            if name == "NAME":
                name = purposes
            map_names.setdefault(key, name)
            if METAL_NAME.match(name.split("/")[0]) and datatype in METAL_DATATYPES:
                metal.add(key)
    if not metal:
        sys.exit(f"gds_layer_diff: no metal or via layer in {map_path}")
    names = {}
    for properties in ElementTree.parse(properties_path).getroot().iter("properties"):
        found = re.match(r"^\s*(\d+)/(\d+)", properties.findtext("source") or "")
        name = properties.findtext("name")
        if found and name:
            names.setdefault((int(found.group(1)), int(found.group(2))), name)
    if not names:
        sys.exit(f"gds_layer_diff: no layer names in {properties_path}")
    return names, map_names, metal


def read_layout(path, top_name):
    layout = db.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            sys.exit(f"gds_layer_diff: no cell {top_name} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"gds_layer_diff: {path} has {len(tops)} top cells, give --top")
        top = tops[0]
    return layout, top


def layers_of(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def own_shapes(cell, index):
    """The cell's own polygons as a region, and its texts, on one layer."""
    if index is None:
        return db.Region(), collections.Counter()
    shapes = cell.shapes(index)
    texts = collections.Counter((shape.text_string, str(shape.text_trans)) for shape in shapes.each() if shape.is_text())
    return db.Region(shapes), texts


def instances(layout, cell):
    found = collections.Counter()
    for instance in cell.each_inst():
        found[(layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.na, instance.nb,
               str(instance.a), str(instance.b))] += 1
    return found


def master_layers(cell, layers):
    """Layers on which the cell or anything below it has shapes."""
    return {key for key, index in layers.items() if not cell.bbox_per_layer(index).empty()}


def below(layout, top):
    return {layout.cell(index).name for index in top.called_cells()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="GDS before the change")
    parser.add_argument("--new", required=True, help="GDS after the change")
    parser.add_argument("--top", help="top cell, if either file has several")
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties, for the other names")
    args = parser.parse_args()

    names, map_names, metal = layer_names(args.map, args.layers)
    old_layout, old_top = read_layout(args.old, args.top)
    new_layout, new_top = read_layout(args.new, args.top)
    if old_top.name != new_top.name:
        sys.exit(f"gds_layer_diff: top cells {old_top.name} and {new_top.name} differ")
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        sys.exit(f"gds_layer_diff: database units {old_layout.dbu} and {new_layout.dbu} differ")
    old_layers = layers_of(old_layout)
    new_layers = layers_of(new_layout)
    all_layers = sorted(old_layers.keys() | new_layers.keys())

    # Every cell from the top down, its own shapes layer by layer and its
    # instances. A cell of one side only is caught as instances that differ.
    shapes_differ = collections.defaultdict(dict)
    instances_differ = collections.defaultdict(collections.Counter)
    carried = {}
    cells = sorted(({old_top.name} | below(old_layout, old_top)) & ({new_top.name} | below(new_layout, new_top)))
    for name in cells:
        old_cell = old_layout.cell(name)
        new_cell = new_layout.cell(name)
        for key in all_layers:
            old_region, old_texts = own_shapes(old_cell, old_layers.get(key))
            new_region, new_texts = own_shapes(new_cell, new_layers.get(key))
            xor = old_region ^ new_region
            text_changes = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
            if not xor.is_empty() or text_changes:
                shapes_differ[key][name] = (xor.count(), text_changes)
        old_instances = instances(old_layout, old_cell)
        new_instances = instances(new_layout, new_cell)
        changed = (old_instances - new_instances) + (new_instances - old_instances)
        by_master = collections.Counter()
        for (master, *_), count in changed.items():
            by_master[master] += count
        for master, count in by_master.items():
            if master not in carried:
                side, side_layers = (old_layout, old_layers) if old_layout.cell(master) else (new_layout, new_layers)
                carried[master] = master_layers(side.cell(master), side_layers)
            for key in carried[master]:
                instances_differ[key][f"{master} in {name}"] += count

    differing = sorted(shapes_differ.keys() | instances_differ.keys())
    print(f"GDS layers of {new_top.name}, {args.old} against {args.new}")
    print()
    print(f"{'layer':9} {'name':22} {'in the map':14} {'kind':6} {'cells whose own shapes differ':44} instances that differ")
    for key in differing:
        cells_text = ", ".join(f"{name} ({polygons} polygons, {texts} texts)"
                               for name, (polygons, texts) in sorted(shapes_differ[key].items())) or "-"
        masters = instances_differ[key]
        instances_text = (f"{sum(masters.values())}, of "
                          + ", ".join(f"{master} {count}" for master, count in masters.most_common(3))
                          + (f" and {len(masters) - 3} more" if len(masters) > 3 else "")) if masters else "-"
        print(f"{f'{key[0]}/{key[1]}':9} {names.get(key, 'unnamed'):22} {map_names.get(key, '-'):14} "
              f"{'metal' if key in metal else 'base':6} {cells_text:44} {instances_text}")
    print()

    masters = sorted({name for key in shapes_differ for name in shapes_differ[key]} - {new_top.name})
    print("Masters whose own content differs: " + (", ".join(masters) if masters else "none"))
    print()

    base = [key for key in differing if key not in metal]
    if not differing:
        print("LAYERS FAIL: no layer differs, so the two files hold the same layout")
        return 1
    if base:
        print(f"LAYERS FAIL: {len(base)} layers other than metal and via differ: "
              + ", ".join(f"{names.get(key, 'unnamed')} {key[0]}/{key[1]}" for key in base))
        return 1
    print(f"LAYERS PASS: {len(differing)} layers differ, all of them metal or via: "
          + ", ".join(f"{names.get(key, 'unnamed')} {key[0]}/{key[1]}" for key in differing))
    return 0


if __name__ == "__main__":
    sys.exit(main())
