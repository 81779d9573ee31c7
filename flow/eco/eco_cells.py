#!/usr/bin/env python3
"""Count and area of an ECO's cells in a DEF, by cell type, fill left out."""

import argparse
import collections
import re
import sys


def cell_areas(lef_paths):
    areas = {}
    for path in lef_paths:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"\nMACRO (\S+)\n(.*?)\nEND \1", text, re.S):
            size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
            if size:
                areas[name] = float(size.group(1)) * float(size.group(2))
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--fill", default="sg13g2_fill_")
    args = parser.parse_args()

    areas = cell_areas(args.lef)
    with open(args.def_path) as def_file:
        text = def_file.read()
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"eco_cells: no COMPONENTS section in {args.def_path}")
    counts = collections.Counter()
    for name, master in re.findall(r"\n\s*- (\S+) (\S+)", text[start:end]):
        if name.startswith(args.prefix) and not master.startswith(args.fill):
            if master not in areas:
                sys.exit(f"eco_cells: no LEF size for {master} of {name}")
            counts[master] += 1
    if not counts:
        sys.exit(f"eco_cells: no cell named {args.prefix}* in {args.def_path}")
    total = sum(counts.values())
    area = sum(areas[master] * count for master, count in counts.items())
    for master, count in sorted(counts.items()):
        print(f"{master:20s} {count:4d} {areas[master] * count:9.1f}")
    print(f"{'total':20s} {total:4d} {area:9.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
