"""Routed DEF to GDS, with the layouts of the cells, SRAMs and partitions merged in."""

import argparse
import re
import sys

import klayout.db as db


def fingerprint(layout, cell):
    """Shapes by layer, their extent, and the cells placed, of one cell."""
    shapes = []
    for layer_index in layout.layer_indexes():
        found = cell.shapes(layer_index)
        if found.size():
            info = layout.get_info(layer_index)
            box = cell.bbox_per_layer(layer_index)
            shapes.append((info.layer, info.datatype, found.size(),
                           box.left, box.bottom, box.right, box.top))
    children = sorted(layout.cell(instance.cell_index).name for instance in cell.each_inst())
    return sorted(shapes), children


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts, in order of precedence")
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Design from the DEF. Every cell becomes an empty placeholder, filled
    # from the GDS files below, so no LEF abstract ends up in the layout.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    config.lef_files = args.lef
    config.map_file = args.map
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        sys.exit(f"gds_merge: expected one top cell in {args.def_file}, found {len(top_cells)}")
    top = top_cells[0]
    top_name = top.name

    # Cell layouts. A placeholder takes the first layout of its name, and a
    # cell that is already filled keeps its content, so the partition's own
    # copies of the kit cells are not merged twice.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        incoming = db.Layout()
        incoming.read(path)
        for cell in incoming.each_cell():
            if not layout.has_cell(cell.name):
                continue
            existing = layout.cell(cell.name)
            if existing.is_empty() and existing.child_cells() == 0:
                continue
            if fingerprint(layout, existing) != fingerprint(incoming, cell):
                sys.exit(f"gds_merge: {cell.name} in {path} differs from the cell of that name already read")
        layout.read(path, options)

    # Cells of the GDS files that the design does not use
    for cell in list(layout.top_cells()):
        if cell.name != top_name:
            cell.prune_cell()

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_cells() == 0:
            if allowed is None or not allowed.fullmatch(cell.name):
                missing.append(cell.name)
    if missing:
        sys.exit(f"gds_merge: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

    # Pins and labels on the kit's pin layers
    pin_shapes = 0
    labels = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        shapes = top.shapes(layer_index)
        if info.datatype == 2:
            pin_shapes += shapes.size()
        if info.datatype == 25:
            labels += sum(1 for shape in shapes.each() if shape.is_text())
    if pin_shapes == 0 or labels == 0:
        sys.exit(f"gds_merge: {pin_shapes} pin shapes and {labels} pin labels at the top of {top_name}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    # No dates in the library and cell headers, so that the same database
    # gives the same file and the hand-off's checksums repeat
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds_merge: {top_name}, {len(list(top.called_cells()))} cells, "
          f"{pin_shapes} pin shapes, {labels} pin labels, written to {args.out}")


if __name__ == "__main__":
    main()
